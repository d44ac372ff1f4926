# Tile decoder timing ECO

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set script_dir [file dirname [info script]]
read_db $build/7_route.odb
source [file join $script_dir setup.tcl]
source [file join $script_dir rvt.tcl]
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

# Set the targets
# Sign-off times each corner in a session of its own, and this stage reads
# both. A port's budget counts from the register nearest the mean clock
# arrival at every corner loaded, so the two pick different registers. On
# px_tready into px_tvalid, sign-off's register at FF is clocked 2.2 ps earlier
# than this stage's, and shift has 2 ps more hold uncertainty than the
# functional constraints read here. A target of 4 ps therefore left 1.3 ps in
# shift at FF (runs/release_build.rst). Hold is repaired to 8 ps, which leaves
# about 4 ps in shift on that port path. The fanout bound is the flow's own and
# stricter than sign-off's, so it is reported only.
set setup_target 5.0
set hold_target 8.0

# Stop here when nothing fails
if {$setup >= $setup_target && $hold >= $hold_target && $slew + $load == 0} {
  puts "eco: nothing to repair, the routed database is written unchanged"
  write_db $build/8_eco.odb
  exit 0
}

# Swap threshold voltages only
# A cell and its twins of the other flavours share footprint and pins, so a
# swap moves no wire and the extracted parasitics stay exact. Buffering
# instead needs detailed routing again, which on this block took longer than
# the routing stage and ran out of memory (runs/release_build.rst).
proc twin {inst side} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavor]} { return "" }
  set next [dict get [expr {$side eq "max" ? {R L L SL SL {}} : {SL L L R R {}}}] $flavor]
  if {$next eq "" || ![llength [get_lib_cells -quiet */$base$next]]} { return "" }
  return $base$next
}

proc swap {inst cell} {
  replace_cell $inst [lindex [get_lib_cells */$cell] 0]
}

proc worst {side args} {
  set scene [expr {$side eq "max" ? "slow" : "fast"}]
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack {*}$args]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}

# List the cells of a path, longest delay first
# The clock tree does not count, and ports and macros have no twin. The path
# begins at the launch register's output, so its clock-to-output is not known
# here, and the register is tried first.
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
      set delay [expr {$previous eq "" ? 1e6 : $arrival - $previous}]
      lappend cells [list [get_cells -of_objects $pin] $delay]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

# Repair the endpoints of one side
# Each endpoint takes swaps on its worst path, longest cell first. A swap that
# takes the other side of any path through the cell under its target is undone.
proc repair {side target other_target} {
  set scene [expr {$side eq "max" ? "slow" : "fast"}]
  set other [expr {$side eq "max" ? "min" : "max"}]
  set swaps 0
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max $target -sort_by_slack]
  set ends [lmap path $paths { get_property $path endpoint }]
  foreach end $ends {
    set tried {}
    while {1} {
      set path [lindex [find_timing_paths -to $end -path_delay $side -scenes $scene -group_path_count 1] 0]
      set slack [get_property $path slack]
      if {$slack >= $target} break
      set chosen ""
      foreach cell [path_cells $path] {
        set inst [lindex $cell 0]
        set name [get_full_name $inst]
        if {$name in $tried || [twin $inst $side] eq ""} continue
        set chosen $inst
        break
      }
      if {$chosen eq ""} {
        puts [format "eco: %s %s left at %.1f ps, no cell on its path to swap" [expr {$side eq "max" ? "setup" : "hold"}] [get_full_name $end] $slack]
        break
      }
      set name [get_full_name $chosen]
      lappend tried $name
      set outputs [get_pins -of_objects $chosen -filter "direction == output"]
      set other_before [worst $other -through $outputs]
      set master [get_property $chosen ref_name]
      set cell [twin $chosen $side]
      swap $chosen $cell
      set other_after [worst $other -through $outputs]
      set after [get_property [lindex [find_timing_paths -to $end -path_delay $side -scenes $scene -group_path_count 1] 0] slack]
      if {$after <= $slack || ($other_after < $other_target && $other_after < $other_before)} {
        swap $chosen $master
        puts [format "eco: %s to %s undone (%.1f to %.1f ps here, %.1f to %.1f ps on the other side)" $name $cell $slack $after $other_before $other_after]
        continue
      }
      incr swaps
      puts [format "eco: %s from %s to %s, %.1f to %.1f ps at %s" $name $master $cell $slack $after [get_full_name $end]]
    }
  }
  return $swaps
}

# Repair setup, then hold
set setup_swaps [repair max $setup_target $hold_target]
set hold_swaps [repair min $hold_target $setup_target]
puts "eco: $setup_swaps swaps for setup and $hold_swaps for hold"
global_connect
write_db $build/8_eco.odb

# Time the repaired database
# The extraction is run again on the written database, so that the figures
# after the repair come from what the next stage reads.
read_extracted $build/8_eco.odb $build/eco/8_eco.spef
report_figures "eco end"
report_check_types -max_slew -max_capacitance -max_fanout
lassign [eco_figures] setup_after hold_after slew_after load_after fanout_after
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew, %d load and %d fanout misses" {*}$before_figures]
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d slew, %d load and %d fanout misses" $setup_after $hold_after $slew_after $load_after $fanout_after]
if {$setup_after < 0 || $hold_after < 2} { puts "eco: timing is still open after the swaps" }
puts "eco: [expr {[clock seconds] - $::stage_start}] s in the stage"
