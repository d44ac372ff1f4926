# Tile decoder global placement

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/4_1_spares.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc constraints/flow.sdc

# Bound scan_en as in shift
# scan_en changes only in shift, at 100 MHz, so its setup is bounded here to
# half the shift period, as in the shift constraints. Its hold check stays.
set_max_delay 5000 -from [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# Place globally, driven by timing
# The nets are reweighted at two overflows only, because each reweight runs a
# repair_design of a few minutes at this size. The placer keeps that repair.
global_placement -timing_driven -timing_driven_net_reweight_overflow {64 29} \
  -density 0.65 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_figures "global placement"

# Drop the middle channel's partial blockage
# The legalizer takes a blockage with a density limit as a full one and cannot
# place the adder cells that global placement put there under the limit.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} { odb::dbBlockage_destroy $blockage }
}

# Find the clock port behind a clock net
proc clock_root {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_root [$input getNet]] }
  }
  return ""
}

# Find the registers in the fan-in of a pin, a few gates deep
proc fanin_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} { return {} }
  set found {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend found {*}[fanin_registers $input [expr {$depth - 1}]] }
    }
  }
  return $found
}

# Order the scan flops by place
# The core is swept in strips 10 um tall, alternately west to east and east to
# west. Register-clock flops come first, so that the chains change domain once.
set strip [expr {10.0 * $dbu}]
set ordered {}
foreach domain {reg_clk clk} {
  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $domain} continue
    lassign [$inst getLocation] x y
    set band [expr {int($y / $strip)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [list $domain [lindex $item 2]]
  }
}
# Split into twelve chains within one flop of each other
set chains 12
set total [llength $ordered]
set chain_lists {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  lappend chain_lists [lrange $ordered $start [expr {$start + $size - 1}]]
  incr start $size
}

# Stitch the chains
# SDFHx1 has only QN, so every hop inverts. A chain never ends on the first
# stage of a synchronizer, which would leave the crossing with a second load.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_lists $chain]
  set last [llength $members]
  for {set end [expr {$last - 1}]} {$end > 0} {incr end -1} {
    lassign [lindex $members $end] domain inst
    set foreign 0
    foreach register [fanin_registers [$inst findITerm D] 3] {
      if {[clock_root [[$register findITerm CLK] getNet]] ne $domain} { set foreign 1 }
    }
    if {!$foreign} break
  }
  if {$end != $last - 1} {
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
    puts "scan: chain $chain ends on [[lindex $members end 1] getName] in place of a synchronizer stage"
  }

  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous_net
  }
  set previous_domain ""
  set previous_inst ""
  foreach item $members {
    lassign $item domain inst
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # Hold the bit for half a cycle where the chain changes clock
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $output connect $net
    }
    set previous_net [$output getNet]
    set previous_domain $domain
    set previous_inst $inst
  }
  # Move the port to the chain and remove its tie
  # The netlist would otherwise keep the tied net under the port's name, so the
  # port bit would have two drivers.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$port getNet]
  $port disconnect
  $port connect $previous_net
  if {$tied_net ne "NULL"} {
    foreach iterm [$tied_net getITerms] {
      set driver [$iterm getInst]
      if {![string match TIELO* [[$driver getMaster] getName]]} {
        error "scan: scan_out\[$chain\] was driven by [$driver getName] ([[$driver getMaster] getName]), not by a tie"
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied_net
  }
  puts "scan: chain $chain has [llength $members] flops"
}
puts "scan: $total flops in $chains chains, $lockups lockup latches, [expr {[clock seconds] - $stage_start}] s into the stage"

# Legalize and report
# Timing-driven placement leaves a few cells in the channels without rows, up
# to about 45 um from the nearest row, so the search is wider than the default
# of 27 um.
detailed_placement -max_displacement {60 30}
global_connect
estimate_parasitics -placement
report_figures "global placement, legalized"

write_db $build/5_1_global_place.odb
