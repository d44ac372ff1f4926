# Tile decoder placement repair

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/5_1_global_place.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc constraints/flow.sdc
read_sdc constraints/flow_repair.sdc

set stage_start [clock seconds]

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
estimate_parasitics -placement
# The slew margin covers the gap to extraction: nets at 302 ps on global-route
# estimates read 360 to 366 ps extracted.
repair_design -slew_margin 25 -cap_margin 10
# Widen the legalizer's search, as in global placement, for repair buffers that
# land in the channels without rows.
set search {60 30}
detailed_placement -max_displacement $search
estimate_parasitics -placement
report_figures "repair design"

# Repair timing at both corners
# Setup is repaired to a margin, because the clock tree and routing take some
# of the slack back.
repair_timing -setup -setup_margin 10 -skip_last_gasp
detailed_placement -max_displacement $search
estimate_parasitics -placement
repair_hold 10
detailed_placement -max_displacement $search
check_placement -verbose
global_connect
estimate_parasitics -placement
report_figures "placement"
write_db $build/5_place.odb

# Keep the worst paths
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $build/5_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/5_place_hold.rpt

# Keep the lane loop and the accumulator cycle
set lane_window [get_cells -quiet {*g_lane*u_lane.window*}]
set coef_macros [get_cells -quiet {*g_bank*u_macro}]
set write_pins [get_pins -quiet {*g_bank*u_macro/wd_in*}]
if {![llength $lane_window] || ![llength $write_pins]} {
  error "place: no lane window registers or macro write pins found"
}
report_checks -path_delay max -scenes slow -to $lane_window \
  -fields {fanout capacitance slew} -digits 1 > $build/5_place_lane_loop.rpt
report_checks -path_delay max -scenes slow -from $coef_macros -to $write_pins \
  -fields {fanout capacitance slew} -digits 1 > $build/5_place_accumulator.rpt

# Keep the product leg of the accumulator cycle
# The products leave their registers in the same cycle as the macro read, so a
# product that crosses the band to a far adder row can set the cycle.
set products [get_cells -quiet {*g_lane*u_dequantizer.product*}]
if {![llength $products]} { error "place: no product registers found" }
report_checks -path_delay max -scenes slow -from $products -to $write_pins \
  -fields {fanout capacitance slew} -digits 1 > $build/5_place_products.rpt
