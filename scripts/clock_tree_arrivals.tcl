# Register clock arrival by clock tree

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib

# Time the database on extracted or estimated parasitics
# Without SPEF the wires are estimated as the clock tree stage estimates them.
read_db $::env(DATABASE)
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  puts "clock_tree_arrivals: $::env(DATABASE) with $::env(SPEF) at $corner"
  read_spef $::env(SPEF)
  read_sdc constraints/func.sdc
  report_parasitic_annotation
} else {
  puts "clock_tree_arrivals: $::env(DATABASE) with placement estimates at $corner"
  read_sdc constraints/func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layers {M4 M5}
  estimate_parasitics -placement
}

# Find the clock gate or port at the root of a clock net
proc root_of {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "undriven" }
    set input [$driver findITerm A]
    if {[string match ICG* [[$driver getMaster] getName]] || $input eq "NULL"} { return [$driver getName] }
    set net [$input getNet]
  }
  return "too deep"
}

# Take each register's latency midway between early and late
# Sign-off averages this midpoint for its port budgets. The late arrival alone
# carries the 5% late derate and the larger late pin loads, and its mean reads
# about 27 ps higher at SS.
if {[llength [all_registers -fall_clock clk -clock_pins]]} {
  error "clock_tree_arrivals: registers on the falling edge of clk are not handled"
}
set trees [dict create]
set all {}
set macro_pins {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  if {[$master isBlock]} { lappend macro_pins [list [get_full_name $pin] $latency] }
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set root [root_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  dict lappend trees [string map {\\ {}} $root] $latency
  lappend all $latency
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "clock_tree_arrivals: %d registers on clk, mean %.2f ps at %s" [llength $all] $mean $corner]

# Print each tree against the mean of all
puts [format "%-44s %9s %8s %7s %7s %7s" tree registers mean offset min max]
foreach tree [lsort [dict keys $trees]] {
  set latencies [lsort -real [dict get $trees $tree]]
  set tree_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "%-44s %9d %8.1f %+7.1f %+7.1f %+7.1f" $tree [llength $latencies] $tree_mean \
    [expr {$tree_mean - $mean}] [expr {[lindex $latencies 0] - $mean}] [expr {[lindex $latencies end] - $mean}]]
}

# Print each macro clock pin against the mean
foreach item [lsort -index 0 $macro_pins] {
  lassign $item pin latency
  puts [format "%-44s %9s %8.1f %+7.1f" $pin macro $latency [expr {$latency - $mean}]]
}
