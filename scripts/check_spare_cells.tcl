# Spare cell check

# usage: DATABASE=build/flow/6_final.odb [SPARES_USED=FILE] openroad -no_init -exit scripts/check_spare_cells.tcl
# SPARES_USED names the spares that a functional ECO has taken, one a line.
# Those must still be placed and fixed, but are connected by the ECO.
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
source flow/spare_plan.tcl
set used {}
if {[info exists ::env(SPARES_USED)]} {
  if {![file exists $::env(SPARES_USED)]} {
    puts "FAIL check_spare_cells: no list of used spares at $::env(SPARES_USED)"
    exit 1
  }
  set file [open $::env(SPARES_USED)]
  set used [split [string trim [read $file]] "\n"]
  close $file
}
if {![file exists $database]} {
  puts "FAIL check_spare_cells: no database at $database"
  exit 1
}
puts "check_spare_cells: reading $database, [llength $used] spares taken by an ECO"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Index the spares by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_(\d+)_} [$inst getName] -> cluster number]} {
    dict set clusters $cluster [scan $number %d] $inst
  }
}
puts "check_spare_cells: [dict size $clusters] clusters found, plan $spare_clusters"
if {[dict size $clusters] != $spare_clusters} {
  lappend faults "[dict size $clusters] clusters, plan $spare_clusters"
}

# Check each cluster against the plan
set planned [concat {*}$spare_rows]
set centres {}
set checked 0
dict for {cluster cells} $clusters {
  set tie "${cluster}_tie"
  set box ""
  for {set number 0} {$number < [llength $planned]} {incr number} {
    set expected [lindex $planned $number]$spare_suffix
    if {![dict exists $cells $number]} {
      lappend faults "$cluster has no cell $number ($expected)"
      continue
    }
    set inst [dict get $cells $number]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    incr checked
    if {$master ne $expected} { lappend faults "$name is $master, plan $expected" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "$name is [$inst getPlacementStatus], not fixed" }
    if {$box eq ""} {
      set box [list {*}[$inst getLocation] {*}[$inst getLocation]]
    }
    set inst_box [$inst getBBox]
    set box [list [expr {min([lindex $box 0], [$inst_box xMin])}] [expr {min([lindex $box 1], [$inst_box yMin])}] \
      [expr {max([lindex $box 2], [$inst_box xMax])}] [expr {max([lindex $box 3], [$inst_box yMax])}]]
    if {$name in $used} continue

    # Check the tie and the open outputs
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || [$net getName] ne $tie} { lappend faults "$name/$pin is not on $tie" }
      } elseif {[$iterm isOutputSignal]} {
        if {[string match TIELO* $master]} {
          if {$net eq "NULL" || [$net getName] ne $tie} { lappend faults "$name/$pin does not drive $tie" }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          lappend faults "$name/$pin drives [$net getName]"
        }
      }
    }
  }
  if {[llength [dict keys $cells]] != [llength $planned]} {
    lappend faults "$cluster has [llength [dict keys $cells]] cells, plan [llength $planned]"
  }
  if {$box ne ""} {
    lappend centres [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
  }
}
foreach name $used {
  if {[$block findInst $name] eq "NULL"} { lappend faults "used spare $name is missing" }
}
puts "check_spare_cells: $checked cells checked against the plan"

# Check the distance from every row to the nearest cluster
# Row sites are sampled every micron along every fourth row.
set worst 0.0
set worst_at ""
set rows_seen 0
foreach row [$block getRows] {
  if {[incr rows_seen] % 4} continue
  set box [$row getBBox]
  set y [$box yMin]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $dbu} {
    set nearest 1e12
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
set worst [expr {$worst / $dbu}]
puts [format "check_spare_cells: farthest sampled row site %.1f um from a cluster centre, at %s um; plan %.1f um" $worst $worst_at $spare_distance]
if {$worst > $spare_distance} { lappend faults [format "a row site at %s um lies %.1f um from the nearest cluster" $worst_at $worst] }

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts "check_spare_cells: $fault" }
  puts "FAIL check_spare_cells: [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts "PASS check_spare_cells: [dict size $clusters] clusters of [llength $planned] cells, placed, fixed, tied and unloaded, farthest row site [format %.1f $worst] um"
