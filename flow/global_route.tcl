# Tile decoder global routing

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/6_cts.odb
source [file join [file dirname [info script]] setup.tcl]
set ::stage_start [clock seconds]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_sdc constraints/flow_repair.sdc

set_wire_rc -clock -layers {M4 M5}

# Set the routing layers
# Signals use M2 to M7 and reach their pins on M1. The clock stays on M4 and
# above, the layers that the tree was estimated on. M8 and M9 carry only the
# grid. Both routers take the range from here, since this release refuses it
# as an argument of detailed_route (DRT-0509).
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve capacity by layer
# M2 loses tracks to pin access and the rails' vias, and M3 to the stacks that
# reach the pins. With 30% and 15% reserved there, the detailed router's first
# pass left 16,000 shorts on M3 while M7 stayed nearly empty, so the longer
# vertical wires are pushed up. M4 to M7 keep no reserve, because the read data
# that leaves the component 2 pair for the rows east of it crosses the east
# macro on M6 alone, and 5% there left the router overflowing.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.0

# Route globally
# An overflow left to the detailed router costs hours, so it stops the stage.
pin_access
set congestion $build/7_route_congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
  error "route: global routing overflowed ($message); see $congestion"
}
puts "route: global routing has no overflow"

# Repair at the global routes
estimate_parasitics -global_routing
report_figures "global route"

# Repair to the margins that extraction takes back
# Against the sign-off extraction of the third release build, slews on
# global-route estimates read up to 21% low, hold at register pins up to 11.3 ps
# high and at the SRAM write data pins up to 15.6 ps high. Shift adds 2 ps of
# hold uncertainty, so the macros keep 10 ps of extra hold uncertainty here.
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells -quiet {*u_macro}] -filter "name == clk"]
# The load margin covers routing that runs longer or lower than the global
# route. In the derivative's validation pass, an AOI21x1 driving one flop 92 um
# away was estimated at 17.9 fF here and extracted at 23.2 fF, over its 23.04 fF
# limit. A 30% margin buffers 16 more nets of that database.
repair_design -slew_margin 25 -cap_margin 30
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_hold 14
global_route -start_incremental
# A buffer that repair_design puts on a wire across the macro row can land
# over a macro or in a channel without rows, up to 90 um from the nearest row
# and beyond the legalizer's default reach of 27 um (DPL-0036).
detailed_placement -max_displacement {120 120}
global_route -end_incremental -congestion_report_file $build/7_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_figures "global route repair"

# Repair antennas
# The kit's LEF has no antenna rules and no diode cell, so the repair warns
# (GRT-0246) and the checks find nothing.
repair_antennas
check_antennas -report_file $build/7_route_antenna_global.rpt

write_db $build/7_1_global_route.odb
