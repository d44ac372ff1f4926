# Clock arrival and skew

# usage: DATABASE=build/flow/6_final.odb [SPEF_SLOW=slow.spef SPEF_FAST=fast.spef] openroad -no_init -exit scripts/check_clock_tree.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
if {![file exists $database]} {
  puts "FAIL check_clock_tree: no database at $database"
  exit 1
}

# Arrival statistics of a list of {name arrival} pairs
proc summary {items} {
  set values {}
  foreach item $items { lappend values [lindex $item 1] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $high $mean]
}

if {![info exists ::env(CHECK_CORNER)]} {
  puts "check_clock_tree: reading $database"
  read_db $database
  set block [ord::get_db_block]

  # Measure the utilization
  # Cells and macros count against the core, as the floorplan was sized. Fill,
  # tap, decap and end cells are left out.
  set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
  set cell_area 0.0
  set macro_area 0.0
  set trees 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    if {[string match clkbuf_* [$inst getName]]} { incr trees }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "check_clock_tree: core %.1f um2, cells %.1f um2, macros %.1f um2" \
    [expr {$core_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]
  puts [format "check_clock_tree: utilization %.2f%% of the core with macros, %.2f%% of the core outside them" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

  # Measure each corner in a session of its own
  # With both corners loaded, OpenSTA reports an arrival per pin that mixes
  # them, so each corner reads its own Liberty.
  if {$trees == 0} {
    puts "FAIL check_clock_tree: no clock tree buffers (clkbuf_*) in $database"
    exit 1
  }
  set failed 0
  foreach corner {slow fast} {
    set ::env(CHECK_CORNER) $corner
    set status [catch {exec openroad -no_init -exit [info script] 2>@1} output]
    puts [regsub {\nchild process exited abnormally$} $output ""]
    if {$status} { incr failed }
  }
  if {$failed} {
    puts "FAIL check_clock_tree: macro clock pins off the register arrival at $failed of 2 corners"
    exit 1
  }
  puts "PASS check_clock_tree: macro clock pins within bound of the mean register arrival at both corners"
  exit 0
}

# Read one corner
set corner $::env(CHECK_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
  }
  read_liberty {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Read or estimate parasitics
set key SPEF_[string toupper $corner]
if {[info exists ::env($key)]} {
  # Sign-off's parasitics name flat cells with a divider of their own.
  if {![catch {exec grep -m1 DIVIDER $::env($key)} line]} { sta::set_path_divider [lindex $line 1] }
  read_spef $::env($key)
  set source "SPEF $::env($key)"
} else {
  estimate_parasitics -placement
  set source "placement estimates"
}
puts "check_clock_tree: $corner corner ($tag Liberty), $source"

# Collect arrivals
# The arrival at a pin is taken midway between the early and late arrival of
# the rising edge, with the constraints' derates.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}
set failures 0
puts [format "%-6s %-8s %-10s %6s %8s %8s %8s %8s" corner clock sinks count min max mean skew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set bound [expr {max(30.0, 0.05 * $period)}]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set item [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      lappend macros $item
    } else {
      lappend registers $item
    }
  }
  if {![llength $registers]} {
    puts "check_clock_tree: $name reaches no register"
    incr failures
    continue
  }
  lassign [summary $registers] count low high mean
  puts [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $name registers $count $low $high $mean [expr {$high - $low}]]
  if {![llength $macros]} continue
  lassign [summary $macros] macro_count macro_low macro_high macro_mean
  puts [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $name macros $macro_count $macro_low $macro_high $macro_mean [expr {$macro_high - $macro_low}]]
  lassign [summary [concat $registers $macros]] all_count all_low all_high
  puts [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8s %8.1f" $corner $name both $all_count $all_low $all_high "" [expr {$all_high - $all_low}]]

  # Judge the macro clock pins
  # The bound is 30 ps or 5% of the period, whichever is larger, from the mean
  # register arrival, as signoff holds port registers with macros on ASAP7.
  foreach item [lsort -real -index 1 $macros] {
    lassign $item pin arrival
    set offset [expr {$arrival - $mean}]
    set verdict [expr {abs($offset) <= $bound ? "within" : "OUTSIDE"}]
    puts [format "check_clock_tree: %-6s %-45s %7.1f ps, %+6.1f from the mean, %s %.1f" $corner $pin $arrival $offset $verdict $bound]
    if {abs($offset) > $bound} { incr failures }
  }
}
if {$failures} {
  puts "FAIL check_clock_tree: $corner corner, $failures macro clock pins outside the bound"
  exit 1
}
puts "check_clock_tree: $corner corner, every macro clock pin within the bound"
