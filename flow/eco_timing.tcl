# Tile decoder ECO timing session

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count 8
source $platform/liberty_suppressions.tcl
# Both clocks of the functional mode warn of no common period on every search.
suppress_message STA 1010

# Read the corner's Liberty
# The sequential libraries come from the stage's own copies, whose clock-gate
# arcs have no condition.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
  read_liberty [glob $::env(ECO_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib

# Read the routed database
read_db $::env(ECO_DATABASE)
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

# Apply the swaps so far
set swapped {}
set forbidden {}
set bounds {}
set state [open $::env(ECO_STATE)]
while {[gets $state line] >= 0} {
  switch [lindex $line 0] {
    swap {
      lassign $line - name master side original
      set inst [get_cells $name]
      if {[llength $inst] != 1} { error "eco: no single instance $name" }
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict set swapped $name [list $side $original]
    }
    forbid { dict set forbidden [lrange $line 1 2] 1 }
    slack { dict set bounds [lrange $line 1 2] [lindex $line 3] }
    default { error "eco: unknown line in $::env(ECO_STATE): $line" }
  }
}
close $state
puts "eco: $corner $mode, [dict size $swapped] swaps applied"

# Read the parasitics and the mode's constraints
# The port budgets are measured on the clock tree, so the parasitics go first.
read_spef $::env(ECO_PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "eco: $corner $mode port budgets count from $name"
}

set result [open $::env(ECO_RESULT) w]

# Report the figures
# The mode constraints set no fanout bound, and the timer's fanout count
# crashes without one, so fanout is left to the flow's own stages. Slew and
# load are given as the worst slack against the Liberty limits, in ps and fF,
# the kit's Liberty units: the timer's count of load misses read 0 on the
# derivative's validation database, where the worst slack and sign-off read
# _103049_/Y 0.12 fF over its limit. report_check_types prints no pin in
# these sessions (tried at the top level too), so the pins are left to
# sign-off's electrical check.
proc figures {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slew [sta::max_slew_check_slack]
  set load [sta::max_capacitance_check_slack]
  puts [format "eco: %s %s %s, setup %.1f ps, hold %.1f ps, slew slack %.1f ps, load slack %.2f fF" \
    $::corner $::mode $label $setup $hold $slew $load]
  if {$load < 0 || $slew < 0} {
    puts "eco: $::corner $::mode $label has slew or load misses, which the swaps do not repair"
  }
  report_tns
  puts $::result [list figures $label $::corner $::mode $setup $hold $slew $load]
}

figures before
if {!$::env(ECO_REPAIR)} {
  close $result
  exit
}

# Find the twin of the next flavour
# A cell and its twins of the other flavours share footprint and pins, so a
# swap moves no wire and the extracted parasitics stay exact. Setup takes the
# faster flavour and hold the slower.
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

proc target {side} {
  return [expr {$side eq "max" ? $::setup_target : $::hold_target}]
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}

proc missing {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max [target $side] -sort_by_slack]
  return [lmap path $paths { get_property $path endpoint }]
}

# List the cells of a path, longest delay first
# The clock tree does not count, and ports and macros have no twin. The launch
# register's clock-to-output is not known here, so it is tried first.
proc path_cells {end side} {
  set path [lindex [find_timing_paths -to $end -path_delay $side -group_path_count 1] 0]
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

# Take back swaps that fail this corner and mode
# A swap made for the other side in another session is undone where it leaves
# a path here under its target, and that cell is not swapped for the other
# side again.
proc take_back {side} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set undone 0
  foreach end [missing $side] {
    foreach cell [path_cells $end $side] {
      set slack [worst $side -to $end]
      if {$slack >= [target $side]} break
      set inst [lindex $cell 0]
      set name [get_full_name $inst]
      if {![dict exists $::swapped $name] || [lindex [dict get $::swapped $name] 0] ne $other} continue
      set master [get_property $inst ref_name]
      set original [lindex [dict get $::swapped $name] 1]
      swap $inst $original
      dict unset ::swapped $name
      dict set ::forbidden [list $name $other] 1
      puts $::result [list undo $name $master $original $other]
      puts [format "eco: %s back from %s to %s, %.1f to %.1f ps at %s" $name $master $original $slack [worst $side -to $end] [get_full_name $end]]
      incr undone
    }
  }
  return $undone
}

# Repair the endpoints of one side
# Each endpoint takes swaps on its worst path, longest cell first. A swap is
# undone when it takes the other side of any path through the cell under its
# target here, or under the slack that another session reported for the cell
# less the change seen here. That change counts three times for a hold swap,
# because cell delays at SS are two to three times those at FF.
proc repair {side} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  set swaps 0
  foreach end [missing $side] {
    set tried {}
    while {1} {
      set slack [worst $side -to $end]
      if {$slack >= [target $side]} break
      set chosen ""
      foreach cell [path_cells $end $side] {
        set inst [lindex $cell 0]
        set name [get_full_name $inst]
        if {$name in $tried || [dict exists $::forbidden [list $name $side]] || [twin $inst $side] eq ""} continue
        if {[dict exists $::swapped $name] && [lindex [dict get $::swapped $name] 0] ne $side} continue
        set chosen $inst
        break
      }
      if {$chosen eq ""} {
        puts [format "eco: %s %s left at %.1f ps, no cell on its path to swap" $label [get_full_name $end] $slack]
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
      set after [worst $side -to $end]
      set elsewhere 1e6
      if {[dict exists $::bounds [list $other $name]]} {
        set change [expr {($after - $slack) * ($side eq "min" ? 3 : 1)}]
        set elsewhere [expr {[dict get $::bounds [list $other $name]] - $change}]
      }
      if {$after <= $slack || ($other_after < [target $other] && $other_after < $other_before) || $elsewhere < [target $other]} {
        swap $chosen $master
        puts [format "eco: %s to %s undone (%.1f to %.1f ps here, %.1f to %.1f ps on the other side, %.1f ps in other sessions)" \
          $name $cell $slack $after $other_before $other_after $elsewhere]
        continue
      }
      set original [expr {[dict exists $::swapped $name] ? [lindex [dict get $::swapped $name] 1] : $master}]
      dict set ::swapped $name [list $side $original]
      puts $::result [list swap $name $master $cell $side $original]
      puts [format "eco: %s from %s to %s, %.1f to %.1f ps at %s" $name $master $cell $slack $after [get_full_name $end]]
      incr swaps
    }
  }
  return $swaps
}

# Repair setup, then hold
set changes 0
foreach side {max min} {
  incr changes [take_back $side]
}
foreach side {max min} {
  incr changes [repair $side]
}
puts "eco: $corner $mode, $changes changes"
if {$changes} { figures after }

# Report the cells near a target
# The other sessions bound their swaps by these slacks.
set near {}
foreach pin [get_pins -filter "direction == output" */*] {
  set inst [get_cells -of_objects $pin]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name]]} continue
  set name [get_full_name $inst]
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack >= 50} continue
    if {![dict exists $near [list $side $name]] || $slack < [dict get $near [list $side $name]]} {
      dict set near [list $side $name] $slack
    }
  }
}
dict for {key slack} $near { puts $result [list slack {*}$key $slack] }
close $result
