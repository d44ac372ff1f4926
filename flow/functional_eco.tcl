# CTRL reset ECO in metal

set base [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/flow"}]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/eco"}]
file mkdir $build
set script_dir [file dirname [info script]]

# Refresh the pin access points
# The router runs below without its own pin access step, which crashed while
# writing the points back to this database. The points are made in a session
# of their own, since a session that made them routes the whole block again.
set ::env(PIN_ACCESS_SOURCE) $base/6_final.odb
set ::env(PIN_ACCESS_OUTPUT) $build/7_eco_access.odb
set threads [expr {[info exists ::env(TD_THREADS)] ? $::env(TD_THREADS) : 8}]
exec openroad -no_init -threads $threads -exit [file join $script_dir pin_access.tcl] > $build/7_eco_access.log 2>@1
read_db $build/7_eco_access.odb
source [file join $script_dir setup.tcl]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set block [ord::get_db_block]
set stage_start [clock seconds]

# Find the flop that holds ENABLE
set flops {}
foreach inst [$block getInsts] {
  if {[string match {u_core_registers.control\\\[0\\\]*} [$inst getName]]} { lappend flops $inst }
}
if {[llength $flops] != 1} { error "eco: expected one ENABLE flop, found [llength $flops]" }
set flop [lindex $flops 0]
set next_state [[$flop findITerm D] getNet]
puts "eco: ENABLE is held by [$flop getName] ([[$flop getMaster] getName]), next state on [$next_state getName]"

# Find the reset input of its next-state gate
# The frozen logic forces the next state high in reset through a NAND2 whose
# other input is the core reset, low in reset. Gating that next state with the
# same reset net in an AND2 gives a reset value of 0 and leaves the rest as is.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}
proc from_core_reset {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return 0 }
  if {[string match {u_core_reset.rst*} [$driver getName]]} { return 1 }
  if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
  return [from_core_reset [[$driver findITerm A] getNet]]
}
set gate [driver_of $next_state]
if {$gate eq "NULL" || ![string match NAND2* [[$gate getMaster] getName]]} {
  error "eco: the next state of ENABLE is not driven by a NAND2, so the plan does not apply"
}
set reset ""
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [from_core_reset [$iterm getNet]]} { set reset [$iterm getNet] }
}
if {$reset eq ""} { error "eco: no input of [$gate getName] comes from the core reset synchronizer" }
puts "eco: next-state gate [$gate getName] ([[$gate getMaster] getName]), core reset on [$reset getName]"

# Take the free AND2 spare nearest the gate and the flop
# The spare sits between them, so the wire from the gate through the spare to
# the flop is counted.
lassign [$flop getLocation] flop_x flop_y
lassign [$gate getLocation] gate_x gate_y
set spare ""
set nearest 1e12
foreach inst [$block getInsts] {
  if {![string match {spare_*_AND2x2} [$inst getName]]} continue
  if {[[$inst findITerm Y] getNet] ne "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y) + abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set spare $inst
  }
}
if {$spare eq ""} { error "eco: no free AND2 spare" }
set tie [[$spare findITerm A] getNet]
puts [format "eco: spare %s, %.1f um from the gate and the flop together, tied to %s" [$spare getName] [expr {$nearest / [$block getDbUnitsPerMicron]}] [$tie getName]]

set_routing_layers -signal M2-M7 -clock M4-M7
# Connect the spare
# Global routing is opened before the edit, so that it reroutes only the nets
# whose wires are destroyed below.
global_route -start_incremental
$spare setDoNotTouch 0
$tie setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm B] disconnect
[$flop findITerm D] disconnect
set gated [odb::dbNet_create $block eco_enable_next_state]
[$spare findITerm A] connect $reset
[$spare findITerm B] connect $next_state
[$spare findITerm Y] connect $gated
[$flop findITerm D] connect $gated
$spare setDoNotTouch 1
$tie setDoNotTouch 1
puts "eco: [$spare getName] A on [$reset getName], B on [$next_state getName], Y drives [$gated getName] to [$flop getName]/D"

# Destroy the wires of the touched nets
set touched [list $next_state $reset $gated $tie]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $touched] nets to reroute: [join [lmap net $touched {$net getName}] {, }]"

# Hold every other net's wiring
# The detailed router reroutes the regular nets it meets, neighbours and clock
# trunks included, and given the base's guides it routes the whole block
# again. For the run, each other routed net is made special, with its shapes
# as special wires, and its own wire is set aside. Afterwards the special
# wires are removed and each net takes its own wire back unchanged.
global_route -end_incremental
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
# The nets on the flop's other pins stay regular, with their guides, so that
# the router keeps the spacing between them and the new wire into the D pin.
# Held as special, the flop's clock leaf ended 0.04 um from the new wire on M3,
# a corner spacing that the router did not see.
set neighbours {}
foreach iterm [$flop getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || $net in $touched || $net in $neighbours} continue
  lappend neighbours $net
}
puts "eco: [llength $neighbours] nets on the flop's other pins left to the router: [join [lmap net $neighbours {$net getName}] {, }]"
set held {}
set shapes 0
foreach net [$block getNets] {
  if {$net in $touched || $net in $neighbours || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  lappend held [list $net $wire $swire]
}
foreach net $touched {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && ![llength [$net getGuides]]} { error "eco: global routing left [$net getName] without guides" }
}
puts "eco: [llength $held] nets held as special wiring ($shapes shapes)"

# Route the touched nets
detailed_route -output_drc $build/7_eco_drc.rpt -verbose 1 -no_pin_access

# Give the held nets their own wires back
foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
puts "eco: [llength $held] nets given their own wires back"
set markers 0
if {[file exists $build/7_eco_drc.rpt]} {
  set report [open $build/7_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $markers router markers left"
if {$markers} { error "eco: the router left $markers markers, see $build/7_eco_drc.rpt" }

# Record the spares taken
set file [open $build/spares_used.txt w]
puts $file [$spare getName]
close $file

puts "eco: [expr {[clock seconds] - $stage_start}] s"
write_db $build/7_eco.odb
