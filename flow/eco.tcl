# Tile decoder timing ECO

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set script_dir [file dirname [info script]]
read_db $build/7_route.odb
source [file join $script_dir setup.tcl]
set ::stage_start [clock seconds]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_sdc constraints/flow_repair.sdc
set_wire_rc -clock -layers {M4 M5}

# Extract a database and read its parasitics
# The extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the database that this session writes. The file is
# made from the database named here in the same call, so it never belongs to
# another run.
proc read_extracted {database spef} {
  set ::env(EXTRACT_SOURCE) $database
  set ::env(EXTRACT_OUTPUT) $spef
  exec openroad -no_init -exit [file join $::script_dir extract.tcl] >@ stdout 2>@ stderr
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  puts "eco: parasitics of $database read from $spef"
}

# Read the worst slacks and the electrical misses
# Each search frees the paths of the one before, so a slack is read at once.
proc eco_figures {} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack]
  set hold [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  return [list $setup $hold $slew $load $fanout]
}

read_extracted $build/7_route.odb $build/eco/7_route.spef
report_figures "eco start"
report_check_types -max_slew -max_capacitance -max_fanout
set before_figures [eco_figures]
lassign $before_figures setup hold slew load fanout
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew, %d load and %d fanout misses" $setup $hold $slew $load $fanout]

# Stop here when nothing fails
if {$setup >= 0 && $hold >= 2 && $slew + $load + $fanout == 0} {
  puts "eco: nothing to repair, the routed database is written unchanged"
  write_db $build/8_eco.odb
  exit 0
}

# Note every instance before the repair
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getNet] getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Lock the cells in place
# Only new and resized cells may move, so the routes of the others hold.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair
# Shift has 2 ps more hold uncertainty than the functional constraints read
# here. The detailed routing below starts again from the guides, which moved
# slack by up to 7 ps elsewhere, so setup is repaired to 5 ps and hold to 6 ps.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 6

# Keep a site free on each side of a new cell
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend new_cells [$inst getName] }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}

# Place the new cells
# New buffers on wires across the macro row can land up to 90 um from a row.
detailed_placement -max_displacement {120 120}
foreach inst $locked {
  if {![catch {$inst getName}]} { $inst setPlacementStatus PLACED }
}

# Find the nets whose pins changed or moved
set touched {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
set removed 0
dict for {name record} $before {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach net [lindex $record 2] { dict set touched $net 1 }
}
puts "eco: [llength $new_cells] cells added, $resized resized, $moved moved, $removed removed"

# Give the touched nets new guides
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
puts "eco: [dict size $touched] nets touched and routed again globally"

# Clear every signal wire and route in detail again from the guides
# Detailed routing over the routed database, with only the touched nets
# cleared, left 172 markers on clock nets against the rails at M1 and M2 that
# no pass removed, and stopped on a pin without an access point (DRT-1231) at
# a flop that no repair touched (fourth release build, runs/release_build.rst).
# From the guides alone, the same router reached 0 markers at the routing stage.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco: $cleared signal wires cleared, guides kept"

# The router can still stop on a pin without an access point (DRT-1231). The
# wires of that pin's net are then cleared and the routing is run again, three
# rounds at most. The error names the pin only in the router's messages, which
# tee keeps in a file. Names in the database keep their escapes.
set route_start [clock seconds]
for {set round 1} {1} {incr round} {
  set messages $build/eco_route_$round.log
  set failed [catch {tee -file $messages [list detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]} message]
  if {!$failed} break
  set channel [open $messages]
  set pins [lsort -unique [regexp -all -inline -line {Pin (\S+) does not have access point} [read $channel]]]
  close $channel
  set pins [lsearch -all -inline -not -glob $pins Pin*]
  if {![llength $pins]} { error "eco: detailed routing failed in round $round ($message)" }
  if {$round == 3} { error "eco: detailed routing failed in round 3 on [join $pins {, }] without an access point" }
  foreach pin $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for $pin ($message)" }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} { error "eco: no pin $pin ($message)" }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco: no access to $pin in round $round, its net's wires cleared"
  }
}
set markers 0
if {[file exists $build/eco_drc.rpt]} {
  set report [open $build/eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: routed in $round rounds, [expr {[clock seconds] - $route_start}] s, $markers router markers left"
if {$markers} { error "eco: $markers router markers left, see $build/eco_drc.rpt" }
check_antennas -report_file $build/eco_antenna.rpt
global_connect
write_db $build/8_eco.odb

# Time the repaired routing
read_extracted $build/8_eco.odb $build/eco/8_eco.spef
report_figures "eco end"
report_check_types -max_slew -max_capacitance -max_fanout
lassign [eco_figures] setup_after hold_after slew_after load_after fanout_after
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew, %d load and %d fanout misses" {*}$before_figures]
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d slew, %d load and %d fanout misses" $setup_after $hold_after $slew_after $load_after $fanout_after]
puts "eco: [expr {[clock seconds] - $::stage_start}] s in the stage"
