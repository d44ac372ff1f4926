# Tile decoder final layout

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "$build/8_eco.odb"}]
puts "finish: reading $source"
read_db $source
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rvt.tcl]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# Bound scan_en as in shift
# scan_en changes only in shift, at 100 MHz, so its setup is bounded here to
# half the shift period, as in the shift constraints. Its hold check stays.
set_max_delay 5000 -from [get_ports scan_en]

set block [ord::get_db_block]

# Fill the rows
# The placer fills a gap with cells of its neighbours' threshold voltage, so
# every flavour is given (DPL-0050 otherwise).
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

# Check the layout
set faults {}
if {![design_is_routed]} { lappend faults "nets without routes" }
if {[check_antennas -report_file $build/6_final_antenna.rpt]} { lappend faults "antenna violations" }
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} { incr loose }
  }
}
if {$loose} { lappend faults "$loose supply pins off their nets" }
if {[llength $faults]} { error "finish: [join $faults {, }]" }
puts "finish: placement, routes, antennas and supply pins checked"

# Write the database, the DEF and the netlist
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/6_final.v
puts "finish: wrote 6_final.odb, 6_final.def and 6_final.v"

# Stream the GDS
# The layer map is the one in the platform's KLayout technology file.
# KLayout finds the technology's LEF files relative to the DEF's folder, and a
# DEF read from any other folder loses its signal vias with a warning only. The
# DEF is therefore named by its real path, the one the .lyt was written for.
set platform $::env(FLOW_HOME)/platforms/asap7
set def [file normalize $build/6_final.def]
set lyt [file dirname $def]/objects/klayout.lyt
file mkdir [file dirname $lyt]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $lyt --reference-dir [file dirname $def] \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef
# The SRAM has no layout in the kit, so its cell stays an empty instance.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set gds_files "$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds \
  $platform/gds/asap7sc7p5t_28_R_220121a.gds"
exec klayout -zz -rd design_name=tile_decoder -rd in_def=$def -rd in_files=$gds_files -rd seal_file= \
  -rd out_file=[file normalize $build/6_final.gds] -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote 6_final.gds"

# Analyse the static drop at the slow corner
# The platform gives M8 and M9 no resistance, so the grid is given the
# extraction rules' values before the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
estimate_parasitics -placement
foreach net {VDD VSS} voltage {0.63 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner slow -error_file $build/6_final_ir_$net.rpt
}
