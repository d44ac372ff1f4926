# Tile decoder timing ECO

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set script_dir [file dirname [info script]]
set ::stage_start [clock seconds]
set eco_dir $build/eco
file mkdir $eco_dir
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/7_route.odb
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set block [ord::get_db_block]

# Set the targets
# Each mode is timed with its own constraints at SS, FF and TT, one corner and
# mode a session, because a port budget counts from the register nearest the
# mean clock arrival, and with several corners loaded that register differs
# from sign-off's (px_tready read 2.2 ps apart at FF). On release 1.0's final
# database these sessions gave sign-off's worst setup and hold in both modes at
# all three corners to within 0.001 ps, so the targets are the margins that
# the block keeps at sign-off. Hold keeps 6 ps, because flat timing of a chip
# reads hold inside a block 4 to 6 ps worse than the block alone, and setup
# keeps 5 ps. With targets of 1 ps the derivative's first pass was left at
# +2.0 ps of setup and +2.2 ps of shift hold, and these targets took it to
# +10.7 ps and +6.4 ps with 11 Vt swaps.
set setup_target 5.0
set hold_target 6.0

# Write the clock-gate views
# The clock gates' test enables are tied to scan_en. With scan_en held at 1,
# OpenSTA passes no clock through an ICG whose gated-clock arc keeps its Liberty
# condition, so the gated registers would go untimed in shift. The stage reads
# copies of the sequential libraries without that condition.
set liberty_dir $eco_dir/liberty
file mkdir $liberty_dir
foreach path [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_{SS,TT,FF}_nldm_2*.lib] {
  set in [open $path]
  set text [read $in]
  close $in
  regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text
  set out [open $liberty_dir/[file tail $path] w]
  puts -nonewline $out $text
  close $out
}

# Extract a database
# The extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the database that this session writes. The file is
# made from the database named here in the same call, so it never belongs to
# another run.
proc extract {database spef} {
  set ::env(EXTRACT_SOURCE) $database
  set ::env(EXTRACT_OUTPUT) $spef
  set log [file rootname $spef]_extract.log
  exec openroad -no_init -threads 8 -exit [file join $::script_dir extract.tcl] > $log 2>@1
  puts "eco: parasitics of $database written to $spef"
}

# Keep the swaps between sessions
# Each swap keeps the side it was made for and the cell's master before the
# stage. The slacks near a target are kept by session.
set swapped {}
set forbidden {}
set near {}
set figures {}

proc write_state {file session} {
  set out [open $file w]
  dict for {name swap} $::swapped {
    lassign $swap master side original
    puts $out [list swap $name $master $side $original]
  }
  dict for {key _} $::forbidden { puts $out [list forbid {*}$key] }
  set bounds {}
  dict for {other slacks} $::near {
    if {$other eq $session} continue
    dict for {key slack} $slacks {
      if {![dict exists $bounds $key] || $slack < [dict get $bounds $key]} { dict set bounds $key $slack }
    }
  }
  dict for {key slack} $bounds { puts $out [list slack {*}$key $slack] }
  close $out
}

# Time one corner and mode in a session of its own
# OpenSTA's scenes can hold both modes in one session, but there the
# functional scene timed no path and shift showed a -4.3 ns setup path that
# sign-off does not have. A session returns the number of swaps that it made or
# took back.
proc time_session {database spef corner mode repair} {
  set session $corner/$mode
  set state $::eco_dir/state_${corner}_$mode.txt
  set result $::eco_dir/result_${corner}_$mode.txt
  write_state $state $session
  file delete $result
  set ::env(ECO_DATABASE) $database
  set ::env(ECO_PARASITICS) $spef
  set ::env(ECO_CORNER) $corner
  set ::env(ECO_MODE) $mode
  set ::env(ECO_LIBERTY) $::liberty_dir
  set ::env(ECO_STATE) $state
  set ::env(ECO_RESULT) $result
  set ::env(ECO_REPAIR) $repair
  set ::env(ECO_SETUP_TARGET) $::setup_target
  set ::env(ECO_HOLD_TARGET) $::hold_target
  set log $::eco_dir/session_${corner}_$mode.log
  exec openroad -no_init -threads 8 -exit [file join $::script_dir eco_timing.tcl] > $log 2>@1
  set in [open $log]
  while {[gets $in line] >= 0} {
    if {[regexp {^(eco:|tns )} $line]} { puts $line }
  }
  close $in
  set changes 0
  set slacks {}
  set in [open $result]
  while {[gets $in line] >= 0} {
    switch [lindex $line 0] {
      figures { dict set ::figures [lindex $line 1] $session [lrange $line 4 end] }
      swap {
        lassign $line - name from to side original
        dict set ::swapped $name [list $to $side $original]
        incr changes
      }
      undo {
        lassign $line - name from to side
        dict unset ::swapped $name
        dict set ::forbidden [list $name $side] 1
        incr changes
      }
      slack { dict set slacks [lrange $line 1 2] [lindex $line 3] }
      default { error "eco: unknown line in $result: $line" }
    }
  }
  close $in
  if {![dict exists $::figures before $session]} { error "eco: $session gave no figures" }
  if {$repair} { dict set ::near $session $slacks }
  return $changes
}

# Report the stage figures
# Each session's figures are read before its own swaps.
proc report_stage {stage figures} {
  set cells 0
  set slvt 0
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [$master isBlock]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set worst_setup 1e6
  set worst_hold 1e6
  dict for {session figure} $figures {
    lassign $figure setup hold slew load
    puts [format "%s: %s, setup %.1f ps, hold %.1f ps, slew slack %.1f ps, load slack %.2f fF" $stage $session $setup $hold $slew $load]
    if {$slew < 0 || $load < 0} { puts "$stage: $session has slew or load misses, which the swaps do not repair" }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  puts [format "%s: %d cells, %d SLVT (%.1f%%), %.1f um^2 of cells, %d s into the stage" $stage $cells $slvt \
    [expr {100.0 * $slvt / $cells}] [expr {double($area) / $unit / $unit}] [expr {[clock seconds] - $::stage_start}]]
  return [list $worst_setup $worst_hold]
}

extract $build/7_route.odb $eco_dir/7_route.spef

# Repair until every corner and mode holds
# Each session repairs both sides, SS first. A session runs again only if
# another one changed the swaps since its last run, and the stage stops after
# three passes.
set sessions {SS func SS shift FF func FF shift TT func TT shift}
set changes 0
set timed {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set ran 0
  foreach {corner mode} $sessions {
    if {[dict exists $timed $corner/$mode] && [dict get $timed $corner/$mode] == $changes} continue
    incr changes [time_session $build/7_route.odb $eco_dir/7_route.spef $corner $mode 1]
    dict set timed $corner/$mode $changes
    incr ran
  }
  puts "eco: pass $pass timed $ran sessions, [dict size $swapped] swaps and [dict size $forbidden] taken back so far"
  if {$pass == 1} { set before_figures [report_stage "eco start" [dict get $figures before]] }
  if {!$ran} break
}
set settled [expr {!$ran}]

# Stop here when nothing fails
if {!$changes} {
  puts "eco: nothing to repair, the routed database is written unchanged"
  write_db $build/8_eco.odb
  exit 0
}

# Apply the swaps
set setup_swaps 0
set hold_swaps 0
dict for {name swap} $swapped {
  lassign $swap master side
  # The database keeps the brackets of an instance name escaped.
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr [expr {$side eq "max" ? "setup_swaps" : "hold_swaps"}]
}
puts "eco: $setup_swaps swaps for setup and $hold_swaps for hold"
if {!$settled} { puts "eco: the sessions did not settle in three passes" }
global_connect
write_db $build/8_eco.odb

# Time the repaired database
# The extraction is run again on the written database, so that the figures
# after the repair come from what the next stage reads.
extract $build/8_eco.odb $eco_dir/8_eco.spef
set swapped {}
set forbidden {}
set figures {}
foreach {corner mode} $sessions {
  time_session $build/8_eco.odb $eco_dir/8_eco.spef $corner $mode 0
}
lassign [report_stage "eco end" [dict get $figures before]] setup_after hold_after
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps" {*}$before_figures]
puts [format "eco: after, worst setup %.1f ps, worst hold %.1f ps" $setup_after $hold_after]
if {$setup_after < 0 || $hold_after < 0} { puts "eco: timing is still open after the swaps" }
puts "eco: [expr {[clock seconds] - $::stage_start}] s in the stage"
