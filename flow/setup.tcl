# Libraries and corners

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
# Runs repeat exactly only at a fixed thread count: 8, unless TD_THREADS is set
# for a side experiment.
set_thread_count [expr {[info exists ::env(TD_THREADS)] ? $::env(TD_THREADS) : 8}]
source $platform/liberty_suppressions.tcl

# Quiet the spare cells in global_connect
# The spare gates are marked do-not-touch once their supplies are joined, and
# each global_connect would name every one of them (ODB-0383). Supply pins are
# checked on their own.
suppress_message ODB 383

# Read Liberty by corner
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
  }
  # The SRAM has one typical view, used at both corners under its derate.
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# Keep the mapping rules of synthesis
# Thin and fractional cells crowd pin access, and SDFL, ICG and DFFHQx4 are placed
# only by the scan stage and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# Repair hold with the kit's hold cells
# The hold cells (HB1xp67 to HB4xp67) fall under the fractional-drive rule
# above, so they are freed for hold repair alone. Plain buffers gave chains of
# BUFx2 where one hold cell serves.
proc repair_hold {margin} {
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin $margin
  set_dont_use {HB*xp67_ASAP7_75t_*}
}

# Wire parasitics
source $platform/setRC.tcl

# Stage figures
proc report_figures {stage} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set hold_cells [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match hold* [$inst getName]]} { dict incr hold_cells $name }
    if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
  foreach corner {slow fast} side {max min} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts [format "%s: worst %s slack at %s %s ps" $stage [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst]
  }
  report_tns
  report_design_area
  puts [format "%s: %d cells, %d SLVT (%.1f%%), %d s into the stage" $stage $cells $slvt \
    [expr {100.0 * $slvt / $cells}] [expr {[clock seconds] - $::stage_start}]]
  puts "$stage: [tcl::mathop::+ 0 {*}[dict values $hold_cells]] hold buffers, by cell: $hold_cells"
}
