# Tile decoder timing ECO

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "build/signoff/tile_decoder/parasitics"}]
read_db $build/6_final.odb
source [file join [file dirname [info script]] setup.tcl]
set ::stage_start [clock seconds]
set block [ord::get_db_block]

# Read the parasitics of each corner
# The sign-off extraction is used when it was made from this database, else
# the layout is extracted here with the same rules and cut resistances.
set spefs {}
foreach corner {slow fast} name {SS FF} {
  set spef $parasitics/$name.spef
  if {[file exists $spef] && [file mtime $spef] >= [file mtime $build/6_final.odb]} { dict set spefs $corner $spef }
}
if {[dict size $spefs] != 2} {
  # The extraction runs in a session of its own, because extract_parasitics
  # drops the router's patches from the database that is written here.
  exec openroad -no_init -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
  set spefs [dict create slow $build/eco/6_final.spef fast $build/eco/6_final.spef]
}
dict for {corner spef} $spefs {
  # The sign-off files name flat cells with a divider of their own.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
  puts "eco: $corner corner from $spef"
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# Bound scan_en as in shift
# scan_en changes only in shift, at 100 MHz, so its setup is bounded here to
# half the shift period, as in the shift constraints. Its hold check stays.
set_max_delay 5000 -from [get_ports scan_en]

set_wire_rc -clock -layers {M4 M5}
report_figures "eco start"
report_check_types -max_slew -max_capacitance -max_fanout

# Stop here when nothing fails
# Each search frees the paths of the one before, so a slack is read at once.
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]
set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack]
set hold [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "eco: nothing to repair, the database is left as it is"
  exit 0
}
puts [format "eco: repairing setup %.1f ps, hold %.1f ps, %d slew, load and fanout misses" $setup $hold $electrical]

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
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin 4
# Keep a site free on each side of a new cell
# A new cell that abuts a placed one can leave that cell's pins without an
# access point: twice the router stopped (DRT-1231) on the SE pin of a scan
# flop beside the repair's cells, with its nets cleared.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend new_cells [$inst getName] }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}

# New buffers on wires across the macro row can land up to 90 um from a row.
detailed_placement -max_displacement {120 120}
foreach inst $locked {
  if {![catch {$inst getName}]} { $inst setPlacementStatus PLACED }
}

# Find the nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
dict for {name record} $before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net [lindex $record 2] { dict set touched $net 1 }
}

# Add the neighbours of new and moved cells
# A cell beside a new or moved one can lose its pin access, and the router then
# stops on a net that was not touched (DRT-1231). The nets of every cell within
# a micron of a changed one are routed again too.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  set box [$inst getBBox]
  lappend changed [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach area $changed {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set touched [$net getName] 1 }
    }
    incr neighbours
    break
  }
}
puts "eco: [llength $changed] cells new or moved, $neighbours cells beside them"

# Clear their wires and route them again
set cleared 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco: [dict size $touched] nets touched, $cleared wires cleared"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# Route in detail
# If the router stops on a pin without an access point (DRT-1231), the wires
# of that pin's instance are cleared and the routing is run again. The error
# names the pin only in the router's messages, which tee keeps in a file.
for {set attempt 1} {1} {incr attempt} {
  set messages $build/eco_route_$attempt.log
  set failed [catch {tee -file $messages [list detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]} message]
  if {!$failed} break
  set channel [open $messages]
  set pins [lsort -unique [regexp -all -inline -line {Pin (\S+) does not have access point} [read $channel]]]
  close $channel
  set pins [lsearch -all -inline -not -glob $pins Pin*]
  if {$attempt == 3 || ![llength $pins]} { error "eco: detailed routing failed ($message)" }
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for $pin ($message)" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: no access to $pin, its instance's wires cleared"
  }
  puts "eco: routing again, attempt [expr {$attempt + 1}]"
}
check_antennas -report_file $build/eco_antenna.rpt

# Fill the rows again
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Report on the new routes
estimate_parasitics -placement
report_figures "eco end, estimated"
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build/8_eco.odb
