# Tile decoder clock tree

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/5_place.odb
source [file join [file dirname [info script]] setup.tcl]
set ::stage_start [clock seconds]
read_sdc constraints/flow.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_tree {} {
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}

# Balance the macros to the flops
# A macro's pin lies 80 um or more from the nearest row, and that wire makes it
# later than the flops. Its buffer is fed one level up the tree while that
# brings it nearer the flops' mean arrival at the slow corner. Buffers that
# share a net load it, so each pass is timed afresh.
proc balance_macros {macros} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: mean flop arrival on clk %.1f ps" $mean]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set moved 0
    for {set index 0} {$index < [llength $macros]} {incr index} {
      set copy [$block findInst "clkbuf_macro_$index"]
      set macro_pin "[[lindex $macros $index] getName]/clk"
      set arrival [get_property [get_pins $macro_pin] arrival_max_rise]
      puts [format "cts: pass %d, %s at %.1f ps" $pass $macro_pin $arrival]
      set driver ""
      foreach iterm [[[$copy findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      set stage [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
      if {$arrival - $mean <= $stage / 2} continue
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
  }
}

# Find the clock port behind a clock net, through buffers only
proc buffered_from {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} { return "" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    return [buffered_from [$input getNet]]
  }
  return ""
}

# Take the macro clock pins off the tree
# The tree builder would give the SRAMs a macro branch of their own, which
# arrives well before the flops. They are hung on leaves of the register tree
# once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [buffered_from $net] ne "clk"} {
    error "cts: the clock pin of [$inst getName] is not on the core clock"
  }
  $pin disconnect
  lappend macros $inst
}
puts "cts: [llength $macros] macro clock pins taken off the core clock"

# Build the trees
# The clock is routed on M4 and above, so its wires are estimated with M4 and
# M5, at a third of the resistance of the platform's clock wire model.
set_wire_rc -clock -layers {M4 M5}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The tree builder finds no layout for its SLVT dummy loads (CTS-0118), so it
# balances without them.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Find the leaf buffers of the ungated core tree
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH|^DFFHQN} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]] && [buffered_from $net] eq "clk"} {
      dict set leaves [$driver getName] $driver
    }
  }
}
puts "cts: [dict size $leaves] leaf buffers on the ungated core clock"

# Hang each macro on its own copy of the nearest leaf buffer
# The copy shares the leaf's input net and master, so the macro sees the flops'
# arrival plus its own pin wire.
set index 0
foreach inst $macros {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set copy [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$index"]
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $pin connect $net
  # Start below the macro, in the column of its pin, and let legalization move it
  set macro_box [$inst getBBox]
  $copy setLocation [expr {int($x)}] [expr {[$macro_box yMin] - int(3.0 * $dbu)}]
  $copy setPlacementStatus PLACED
  puts [format "cts: %s hung on a copy of %s, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement
global_connect

# Time against the built tree
# Port budgets count from the mean register arrival, which exists only once
# the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

balance_macros $macros

report_figures "clock tree"
report_tree

# Repair setup and hold at both corners
repair_timing -setup -setup_margin 5 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 12
detailed_placement
estimate_parasitics -placement

# Balance the macros again after legalization, and repair the hold it moved
balance_macros $macros
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report
report_figures "clock tree repair"
report_tree
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $build/6_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/6_cts_hold.rpt

write_db $build/6_cts.odb
