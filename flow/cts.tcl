# Tile decoder clock tree

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/5_place.odb
source [file join [file dirname [info script]] setup.tcl]
set ::stage_start [clock seconds]
read_sdc constraints/flow.sdc
read_sdc constraints/flow_repair.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_tree {} {
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}

# Mean arrival at the core clock's registers
proc mean_register_arrival {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# List the ungated tree's nets above the leaves
# Each entry holds the net, the arrival at its driver's output and the
# driver's place.
proc trunk_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [regexp {^clkbuf_(leaf|macro)_} $name]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [buffered_from $input] ne "clk"} continue
    lassign [$inst getLocation] x y
    lappend nets [list [[$inst findITerm Y] getNet] [get_property [get_pins $name/Y] arrival_max_rise] $x $y]
  }
  return $nets
}

# Find the nearest trunk net with an arrival inside a window
proc nearest_net {nets x y low high} {
  set best ""
  set best_distance 1e18
  foreach item $nets {
    lassign $item net arrival net_x net_y
    if {$arrival < $low || $arrival > $high} continue
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Balance the macros to the flops
# Each macro's buffer is moved to the nearest trunk net whose arrival brings
# the macro pin to the flops' mean at the slow corner. A move loads the new
# net, so each pass is timed afresh.
proc balance_macros {macros} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 6} {incr pass} {
    set mean [mean_register_arrival]
    set nets [trunk_nets]
    set moved 0
    for {set index 0} {$index < [llength $macros]} {incr index} {
      set macro_buffer [$block findInst "clkbuf_macro_$index"]
      set pin "[[lindex $macros $index] getName]/clk"
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      puts [format "cts: pass %d, %s at %.1f ps, %+.1f from the mean of %.1f" $pass $pin $arrival [expr {$arrival - $mean}] $mean]
      if {abs($arrival - $mean) <= 15 || $pass == 6} continue
      set input [[$macro_buffer findITerm A] getNet]
      set target [expr {[get_property [get_pins [$macro_buffer getName]/A] arrival_max_rise] - ($arrival - $mean)}]
      lassign [$macro_buffer getLocation] x y
      set net [nearest_net $nets $x $y [expr {$target - 12}] [expr {$target + 12}]]
      if {$net eq "" || $net eq $input} continue
      [$macro_buffer findITerm A] disconnect
      [$macro_buffer findITerm A] connect $net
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
# arrives well before the flops. They are hung on the register tree once it is
# built.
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
# balances without them. Leaf clusters are kept to 16 flops within 30 um,
# because the tool's own choice of 50 um let single leaves reach across the
# macro row. Branch buffers are placed over the macros too, where the
# obstruction-aware default pushed them south of the row and left the sinks in
# the east rows 200 um of wire away.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -sink_clustering_levels 2 -distance_between_buffers 40 -no_obstruction_aware \
  -repair_clock_nets -dont_use_dummy_load

# Time the built tree
# Port budgets count from the mean register arrival, which exists only once
# the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_sdc constraints/flow_repair.sdc

detailed_placement
estimate_parasitics -placement

# Hang each macro on a buffer of its own
# The buffer stands in the channel beside the macro's clock pin, at the top of
# the channel edge, and is first fed from the nearest trunk net that arrives 60
# to 110 ps before the flops' mean. Below the macro row, 85 um from the pin, the
# pin's wire gave a slew of 166 ps at SS.
set mean [mean_register_arrival]
set nets [trunk_nets]
puts [format "cts: mean flop arrival on clk %.1f ps, %d trunk nets" $mean [llength $nets]]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set index 0
foreach inst $macros {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$x + int(3.0 * $dbu)}]
  } else {
    set x [expr {$x - int(3.0 * $dbu) - [$master getWidth]}]
  }
  set y [expr {$y - int(1.5 * $dbu)}]
  set source [nearest_net $nets $x $y [expr {$mean - 110}] [expr {$mean - 60}]]
  if {$source eq ""} {
    error "cts: no trunk net arrives 60 to 110 ps before the mean for [$inst getName]"
  }
  set macro_buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  [$macro_buffer findITerm A] connect $source
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$macro_buffer findITerm Y] connect $net
  $pin connect $net
  $macro_buffer setLocation [expr {int($x)}] $y
  $macro_buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] hung on clkbuf_macro_$index, fed from [[[$macro_buffer findITerm A] getNet] getName]"
  incr index
}
detailed_placement
global_connect
estimate_parasitics -placement

balance_macros $macros

report_figures "clock tree"
report_tree

# Widen the hold margin at the macros
# Extracted, the macro clock branches arrive later and the register leaves
# earlier than estimated, and write data pins lost up to 15.6 ps of hold
# against 11.3 ps elsewhere. Their hold uncertainty is raised by 10 ps in the
# flow only.
set macro_clock_pins {}
foreach inst $macros { lappend macro_clock_pins "[$inst getName]/clk" }
set_clock_uncertainty -hold 18 [get_pins $macro_clock_pins]

# Repair slew, load, setup and hold at both corners
repair_design -slew_margin 25 -cap_margin 10
detailed_placement
estimate_parasitics -placement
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
