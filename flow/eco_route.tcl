# CTRL reset ECO in metal: one routing round
# Run by functional_eco.tcl in a session of its own. It routes the touched
# nets of the edited database with every other net held, except the nets that
# the round's list leaves to the router, and writes the routed database.

set build $::env(BUILD_DIR)
set round $::env(ECO_ROUND)
read_db $build/7_eco_edit.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

proc read_nets {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set nets {}
  foreach name $names {
    if {$name eq ""} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: round list names $name, which the database does not hold" }
    lappend nets $net
  }
  return $nets
}
set touched [read_nets $build/eco_touched.txt]
set released [read_nets $build/eco_released.txt]
puts "eco round $round: [llength $touched] touched nets, [llength $released] nets left to the router"

# Hold every other net's wiring
# The detailed router reroutes the regular nets it meets, neighbours and clock
# trunks included, and given the base's guides it routes the whole block
# again. For the run, each other routed net is made special, with its shapes
# as special wires, and its own wire is set aside. Afterwards the special
# wires are removed and each net takes its own wire back unchanged. The router
# does not check corner spacing against special wiring, so the nets that the
# check after a round finds at a corner of a rerouted wire are left to it in
# the next round (functional_eco.tcl).
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
set shapes 0
foreach net [$block getNets] {
  if {$net in $touched || $net in $released || [$net isSpecial]} continue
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
puts "eco round $round: [llength $held] nets held as special wiring ($shapes shapes)"

# Route the touched nets
file delete $build/7_eco_drc.rpt
detailed_route -output_drc $build/7_eco_drc.rpt -verbose 1 -no_pin_access

# Give the held nets their own wires back
foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
puts "eco round $round: [llength $held] nets given their own wires back"
set markers 0
if {[file exists $build/7_eco_drc.rpt]} {
  set report [open $build/7_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco round $round: $markers router markers left"
if {$markers} { error "eco: the router left $markers markers, see $build/7_eco_drc.rpt" }
write_db $build/7_eco_round.odb
