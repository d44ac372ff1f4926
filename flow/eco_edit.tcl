# CTRL reset ECO in metal: the edit
# Run by functional_eco.tcl in a session of its own. It connects the spare,
# destroys the wires of the touched nets, opens their routing guides and
# writes the edited database with the lists that the routing rounds read.

set build $::env(BUILD_DIR)
set script_dir [file dirname [info script]]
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
global_route -end_incremental
foreach net $touched {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && ![llength [$net getGuides]]} { error "eco: global routing left [$net getName] without guides" }
}

# Leave the flop's other nets to the router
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

# Write the edit
# The box that the rule checks read covers the touched nets' guides and one
# micron round them, in database units.
set box {}
foreach net $touched {
  foreach guide [$net getGuides] {
    set area [$guide getBox]
    lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] x1 y1 x2 y2
    if {![llength $box]} {
      set box [list $x1 $y1 $x2 $y2]
    } else {
      lassign $box bx1 by1 bx2 by2
      set box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
    }
  }
}
set margin [$block getDbUnitsPerMicron]
lassign $box x1 y1 x2 y2
set file [open $build/eco_box.txt w]
puts $file [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
close $file
set file [open $build/eco_touched.txt w]
puts $file [join [lmap net $touched {$net getName}] "\n"]
close $file
set file [open $build/eco_released.txt w]
puts $file [join [lmap net $neighbours {$net getName}] "\n"]
close $file
set file [open $build/spares_used.txt w]
puts $file [$spare getName]
close $file
puts "eco: edit took [expr {[clock seconds] - $stage_start}] s"
write_db $build/7_eco_edit.odb
