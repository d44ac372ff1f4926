# Tile decoder scan flops

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/2_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Find the flops that a net drives, through buffers and inverters
proc driven_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[driven_flops [$output getNet]]
        }
      }
    }
  }
  return $flops
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Keep the reset synchronizers out of the chains
# Each starts on a flop with asynchronous clear, and its next two flops carry
# the reset into the domain.
set excluded {}
foreach inst [$block getInsts] {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
  set stage [list $inst]
  for {set depth 1} {$depth <= 2} {incr depth} {
    set next {}
    foreach flop $stage { lappend next {*}[driven_flops [output_net $flop]] }
    if {[llength $next] != 1} {
      error "scan: the reset synchronizer at [$inst getName] has [llength $next] flops at stage $depth"
    }
    set stage $next
    lappend excluded [[lindex $next 0] getName]
  }
  puts "scan: reset synchronizer [$inst getName] keeps [lrange $excluded end-1 end] out of the chains"
}

# Check the flop masters
# Synthesis maps every flop to DFFHQN, so any other register master means a
# change in the netlist that this stage does not handle.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DH|DL|SDF)} $master] && ![regexp {^(DFFHQN|DFFASRHQN)} $master]} {
    error "scan: [$inst getName] has the register master $master"
  }
}

# Swap every other flop for a scan flop
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFFHQN* [$master getName]] || [$inst getName] in $excluded} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Report
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { incr flops }
}
puts "scan: $swapped flops swapped to SDFHx1, [llength $excluded] synchronizer flops kept, $flops flops in all"
puts "scan: [llength [$block getInsts]] instances"

write_db $build/3_scan.odb
