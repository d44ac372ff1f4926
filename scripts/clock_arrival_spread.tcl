# Register clock arrival by clock gate

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "clock_arrival_spread: $::env(DATABASE) at $corner"

# Find the clock gate ahead of a clock net
proc gate_of {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "ungated" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "ungated" }
    set net [$input getNet]
  }
  return "ungated"
}

# Group the registers by gate
set groups [dict create]
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  dict lappend groups [gate_of [[$inst findITerm CLK] getNet]] [get_property $pin arrival_max_rise]
}
set all {}
dict for {gate arrivals} $groups {
  lappend all {*}$arrivals
  puts [format "  %-58s %5d registers, mean %6.1f, %6.1f to %6.1f ps" $gate [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex [lsort -real $arrivals] 0] [lindex [lsort -real $arrivals] end]]
}
puts [format "clock_arrival_spread: %d registers, mean %.1f, %.1f to %.1f ps" [llength $all] \
  [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [lindex [lsort -real $all] 0] [lindex [lsort -real $all] end]]
