# Tile decoder floorplan

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/1_synth.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized area
# The synthesis buffers are removed below, so they are left out of the area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match BUF* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Fix the outline
# Each outline is the core that 54% utilization of cells and macros gave at
# 1.6 : 1 on its lane count's first netlist, rounded to whole rows and sites:
# the base's frozen netlist (8,828.4 um2 of cells and 11,235.8 um2 of macros),
# and the eight-lane derivative's patched netlist (11,302.1 and 11,235.8 um2).
# The stage stops if the netlist no longer fills it to between 52% and 56%.
set site_width 0.054
set lanes [expr {[info exists ::env(TD_LANES)] ? $::env(TD_LANES) : 4}]
switch -- $lanes {
  4 { lassign {243.648 152.280} core_width core_height }
  8 { lassign {258.336 161.460} core_width core_height }
  default { error "floorplan: no outline for $lanes lanes" }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]
if {$utilization < 0.52 || $utilization > 0.56} {
  error [format "floorplan: the netlist fills the frozen outline to %.1f%%, outside 52%% to 56%%" [expr {100.0 * $utilization}]]
}

# Make die, rows and tracks
set margin 1.080
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Give every tie load its own tie cell
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Remove the synthesis buffers
# ABC sizes its fanout trees without wires and leaves chains of small buffers on
# the wide selects, so they are removed and repair_design buffers the nets again
# from the placement. The ties come first, because one tie can drive buffers to
# several ports.
remove_buffers

# Find the macros by master and name
set chunk {}
set coef {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {[string match *chunk* $name]} {
    lappend chunk $name
  } elseif {[string match *coef* $name]} {
    lappend coef $name
  }
}
if {[llength $chunk] != 2 || [llength $coef] != 6} {
  error "floorplan: expected 2 chunk and 6 coefficient macros, found [llength $chunk] and [llength $coef]"
}

# Order west to east: chunk RAM 0 and 1, then component 0 to 2, bank 0 and 1.
# Dictionary order sorts the component index ahead of the bank index.
set row [concat [lsort -dictionary $chunk] [lsort -dictionary $coef]]

# Place the macro row along the north edge
# Each pair faces across a channel with its pins in it, so the west macro of a
# pair is mirrored (MY) and the pairs stand back to back.
set macro_width 16.720
set macro_height 84.000
set channel 16.000
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {4 * $pair_width}]
if {$row_width > $core_width} {
  error "floorplan: the macro row ($row_width um) is wider than the core ($core_width um)"
}
set row_west [expr {$margin + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
# The tap rule leaves rows under 14 um without taps, so the rows beside the
# macro row must be wider than that once the 2 um halo is cut away.
if {$row_west - $margin < 16.0} {
  error [format "floorplan: %.2f um beside the macro row leaves rows too short for taps" [expr {$row_west - $margin}]]
}
# Start one M4 pitch low, because place_macro snaps the pins up onto the tracks.
set macro_y [expr {$margin + $core_height - $macro_height - 0.048}]
set channels {}
foreach {west east} $row pair {0 1 2 3} {
  set x [expr {$row_west + $pair * $pair_width}]
  place_macro -macro_name $west -location [list $x $macro_y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $macro_width + $channel}] $macro_y] -orientation R0
  lappend channels [list [expr {$x + $macro_width}] $macro_y [expr {$x + $macro_width + $channel}] [expr {$macro_y + $macro_height}]]
  puts [format "floorplan: pair %d at x %.3f um: %s (MY), %s (R0)" $pair $x $west $east]
}

# Keep cells off the macro pins
# Rows are cut 2 um around every macro, which keeps the pin edges free. Each
# channel keeps its rows under a partial blockage. A coefficient pair's adder
# row belongs there, level with the read and write pins that it serves: with
# rows in the middle channel only, the component 0 and 2 adder rows stood south
# of the macro row, and their write data crossed up to 84 um of channel. Every
# macro's clock pin is at the top of its channel edge, and its clock buffer
# stands beside it in the channel, since from below the row the pin's wire gave
# a clock slew of 166 ps at SS.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach box $channels {
  create_blockage -region $box -max_density 50
}
puts "floorplan: every channel keeps its rows under a 50% blockage"

# Place the south pins in the order of the display-path switch
suppress_message PPL 70
set south {}
for {set i 0} {$i < 128} {incr i} { lappend south "bs_tdata\[$i\]" }
lappend south bs_tvalid bs_tlast bs_tready
set bs_count [llength $south]
for {set i 0} {$i < 128} {incr i} { lappend south "px_tdata\[$i\]" }
lappend south px_tvalid px_tlast {px_tuser[0]} {px_tuser[1]} px_tready
set px_count [expr {[llength $south] - $bs_count}]

# Pack each group at a pitch of 15 M5 tracks, bs_ from the south-west corner and
# px_ up to the south-east corner.
set pitch 0.720
set track 0.048
set start [expr {0.012 + ceil(($margin + 2.0) / $track) * $track}]
set east_start [expr {0.012 + floor(($margin + $core_width - 2.0 - ($px_count - 1) * $pitch) / $track) * $track}]
if {$east_start <= $start + ($bs_count - 1) * $pitch} {
  error "floorplan: the south edge is too short for [llength $south] pins"
}
set index 0
foreach name $south {
  set x [expr {$index < $bs_count ? $start + $index * $pitch : $east_start + ($index - $bs_count) * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  incr index
}

# Write the south pin order as a hand-off view
set view [open $build/south_edge_pins.txt w]
puts $view "# South-edge pin order, west to east, written by flow/floorplan.tcl"
puts $view [join $south "\n"]
close $view

# Place the west pins
# The register port, scan and interrupt pins sit either side of the clocks and
# resets, so that clk enters near the middle of the edge.
set west {}
for {set i 11} {$i >= 0} {incr i -1} { lappend west "scan_in\[$i\]" }
lappend west scan_en csr_req csr_we
for {set i 5} {$i >= 0} {incr i -1} { lappend west "csr_addr\[$i\]" }
for {set i 31} {$i >= 0} {incr i -1} { lappend west "csr_wdata\[$i\]" }
lappend west reg_clk reg_rst_n clk rst_n csr_ack
for {set i 31} {$i >= 0} {incr i -1} { lappend west "csr_rdata\[$i\]" }
lappend west irq
for {set i 11} {$i >= 0} {incr i -1} { lappend west "scan_out\[$i\]" }
set top [expr {$margin + $core_height - 2.0}]
set step [expr {floor(($core_height - 4.0) / ([llength $west] - 1) / $track) * $track}]
set index 0
foreach name $west {
  set y [expr {0.012 + floor(($top - $index * $step) / $track) * $track}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  incr index
}

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place on the edge"
  }
}

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Report
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: utilization %.1f%% (cells and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]
puts "floorplan: [llength [$block getInsts]] instances, [llength $south] south pins, [llength $west] west pins"

write_db $build/2_floorplan.odb
