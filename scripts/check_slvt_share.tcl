# SLVT share of cells

# usage: DATABASE=build/flow/6_final.odb openroad -no_init -exit scripts/check_slvt_share.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set limit 25.0
if {![file exists $database]} {
  puts "FAIL check_slvt_share: no database at $database"
  exit 1
}
puts "check_slvt_share: reading $database"
read_db $database
set block [ord::get_db_block]

# Count the cells by threshold voltage
# Fill, tap, decap and end cells are left out with the macros, so that only
# cells with a function are counted. Tie cells and clock buffers count.
set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set counted 0
set slvt 0
set skipped 0
set macros 0
set by_flavor {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in $physical || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  incr counted
  set flavor [lindex [split $name _] end]
  dict incr by_flavor $flavor
  if {$flavor eq "SL"} { incr slvt }
}
dict for {flavor count} $by_flavor {
  puts [format "check_slvt_share: %-3s %7d cells" $flavor $count]
}
puts "check_slvt_share: $skipped fill, tap and decap cells and $macros macros not counted"

# Judge
if {$counted == 0} {
  puts "FAIL check_slvt_share: no cells in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $counted}]
set line [format "%d of %d cells SLVT, %.2f%% against %.0f%%" $slvt $counted $share $limit]
if {$share > $limit} {
  puts "FAIL check_slvt_share: $line"
  exit 1
}
puts "PASS check_slvt_share: $line"
