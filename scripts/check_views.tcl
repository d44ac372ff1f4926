# Hand-off views read back

# usage: BUILD_DIR=build/flow VIEWS_DIR=build/flow/views FIGURES_DIR=DIR [FLAT_CORNER=SS] openroad -no_init -exit scripts/check_views.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set work $::env(FIGURES_DIR)
set order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "views/south_edge_pins.txt"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS FF}
set failed 0

# Time the arcs flat with the derates
# Run with FLAT_CORNER set, this session times the arcs of the flat figures
# again on the final database, with the constraints' derates kept: setup as
# late data against the early clock, hold as the reverse, and each output's
# late and early arrival at the figures' load.
if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
  foreach file [list $build/6_final.odb $views/tile_decoder_$corner.spef $views/func_model.sdc $work/figures_$corner.txt] {
    if {![file exists $file]} {
      puts "FAIL check_views: no file $file"
      exit 1
    }
  }
  set file [open $work/figures_$corner.txt]
  set arcs {}
  set load ""
  foreach line [split [string trim [read $file]] "\n"] {
    set rest [lassign $line key]
    if {$key eq "arc"} { lappend arcs [lrange $rest 0 3] }
    if {$key eq "load"} { set load [lindex $rest 0] }
  }
  close $file
  if {![llength $arcs] || $load eq ""} {
    puts "FAIL check_views: figures_$corner.txt has no arcs or no load"
    exit 1
  }

  # Read the corner
  puts "check_views: reading $build/6_final.odb at $corner"
  read_db $build/6_final.odb
  set lib_dir $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_spef $views/tile_decoder_$corner.spef
  set ::clock_tree_built 1
  read_sdc $views/func_model.sdc
  foreach arc $arcs {
    if {[lindex $arc 1] eq "delay"} { set_load $load [get_ports [lindex $arc 0]] }
  }

  # Time each arc
  set figures [open $work/derated_$corner.txt w]
  foreach arc $arcs {
    lassign $arc port check edge clock
    if {$check eq "delay"} {
      foreach {arrival side} {late max early min} {
        set end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side] 0]
        if {$end eq "" || ![$end is_output_delay] || [get_name [$end target_clk]] ne $clock} {
          puts "FAIL check_views: no $arrival path to $port on $clock at $corner"
          exit 1
        }
        set value [expr {1e12 * [[$end path] arrival]}]
        puts $figures [list arc $port $arrival $edge $clock [format %.3f $value]]
        puts [format "check_views: %s %s %s %s %.3f ps with the derates" $corner $port $arrival $edge $value]
      }
      continue
    }
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
      set path [$end path]
      set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
      set latency [$end target_clk_delay]
      set value [expr {1e12 * ($side eq "max" ? $delay - $latency + [$end margin] : $latency - $delay + [$end margin])}]
      if {$worst eq "" || $value > $worst} { set worst $value }
    }
    if {$worst eq ""} {
      puts "FAIL check_views: no $check check from $port on $clock at $corner"
      exit 1
    }
    puts $figures [list arc $port $check $edge $clock [format %.3f $worst]]
    puts [format "check_views: %s %s %s %s %.3f ps with the derates" $corner $port $check $edge $worst]
  }
  close $figures
  exit
}

proc verdict {name pass text} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] check_views $name: $text"
  if {!$pass} { set ::failed 1 }
}

foreach file [list $views/tile_decoder.v $views/tile_decoder.lef $views/tile_decoder_SS.lib $views/tile_decoder_FF.lib \
  $views/tile_decoder_SS_early.lib $views/tile_decoder_FF_early.lib $work/figures_SS.txt $work/figures_FF.txt \
  $work/derated_SS.txt $work/derated_FF.txt $order_file] {
  if {![file exists $file]} {
    puts "FAIL check_views: no file $file"
    exit 1
  }
}

# Load the flat figures
# The arcs are taken with the derates, and the rest as timed without them.
set figures {}
set arcs {}
set sdcs {}
set straps {VDD {} VSS {}}
set database_ports {}
foreach corner $corners {
  set file [open $work/figures_$corner.txt]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines {
    set rest [lassign $line key]
    switch -- $key {
      arc {}
      port { if {$corner eq "SS"} { dict set database_ports {*}$rest } }
      strap { if {$corner eq "SS"} { dict lappend straps [lindex $rest 0] [lrange $rest 1 end] } }
      sdc { dict lappend sdcs $corner $rest }
      default { dict set figures $corner $key $rest }
    }
  }
  set file [open $work/derated_$corner.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[lindex $line 0] eq "arc"} { dict lappend arcs $corner [lrange $line 1 end] }
  }
  close $file
}
foreach corner $corners {
  foreach key {database die load} {
    if {![dict exists $figures $corner $key] || ![dict exists $arcs $corner]} {
      puts "FAIL check_views: figures_$corner.txt is incomplete"
      exit 1
    }
  }
}
lassign [dict get $figures SS database] database stamp
puts "check_views: flat figures from $database, written [clock format $stamp -format {%Y-%m-%d %H:%M}]"
lassign [dict get $figures SS die] die_x0 die_y0 die_x1 die_y1

# Read the netlist's ports
# Only the header is read, up to the first instance, and every scan flop is
# counted.
puts "check_views: reading $views/tile_decoder.v"
set file [open $views/tile_decoder.v]
set port_list {}
set netlist_ports {}
set scan_flops 0
set header 1
while {[gets $file line] >= 0} {
  if {$header && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
    lappend port_list [list $name $direction $msb $lsb]
    if {$msb eq ""} {
      dict set netlist_ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { dict set netlist_ports "$name\[$bit\]" $direction }
    }
  } elseif {[regexp {^\s*(\w+)\s+\S+\s+\(\.} $line -> cell]} {
    set header 0
    if {[string match SDFH* $cell]} { incr scan_flops }
  }
}
close $file
if {![llength $port_list]} {
  puts "FAIL check_views: no port declarations in $views/tile_decoder.v"
  exit 1
}
puts "check_views: [dict size $netlist_ports] signal ports and $scan_flops scan flops in the netlist"

# Compare two port lists
proc port_faults {label ports reference} {
  set faults {}
  dict for {name direction} $reference {
    if {![dict exists $ports $name]} {
      lappend faults "$label lacks $name"
    } elseif {[dict get $ports $name] ne $direction} {
      lappend faults "$label gives $name as [dict get $ports $name], not $direction"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $reference $name]} { lappend faults "$label has $name, which the netlist lacks" }
  }
  return $faults
}
set faults [port_faults "the final database" $database_ports $netlist_ports]

# Read the abstract
puts "check_views: reading $views/tile_decoder.lef"
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $views/tile_decoder.lef} message]} {
  puts "FAIL check_views: the LEF does not read: $message"
  exit 1
}
set master [[ord::get_db] findMaster tile_decoder]
if {$master eq "NULL"} {
  puts "FAIL check_views: the LEF has no macro tile_decoder"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {values} { lmap value $values { format %.3f [expr {double($value) / $::dbu}] } }
set width [lindex [microns [$master getWidth]] 0]
set height [lindex [microns [$master getHeight]] 0]

# List the pins by edge
set lef_ports {}
set lef_supplies {}
set supplies {}
set edges {}
set south {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lassign [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] x0 y0 x1 y1
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict lappend supplies $name [list $layer $x0 $y0 $x1 $y1]
        continue
      }
      if {$y0 == 0} {
        dict set edges $name south
        lappend south [list [expr {($x0 + $x1) / 2}] $name]
      } elseif {$x0 == 0} {
        dict set edges $name west
      } elseif {$x1 == $width} {
        dict set edges $name east
      } elseif {$y1 == $height} {
        dict set edges $name north
      } else {
        dict set edges $name inside
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies $name [string tolower [$mterm getSigType]]
  } else {
    dict set lef_ports $name [string tolower [$mterm getIoType]]
  }
}
if {[lsort -stride 2 $lef_supplies] ne {VDD power VSS ground}} { lappend faults "the LEF gives the supplies as {$lef_supplies}" }
lappend faults {*}[port_faults "the LEF" $lef_ports $netlist_ports]

# Check the outline and the edges
set pin_faults {}
if {[$master getType] ne "BLOCK"} { lappend pin_faults "the macro is of class [$master getType], not BLOCK" }
if {$width != $die_x1 - $die_x0 || $height != $die_y1 - $die_y0} {
  lappend pin_faults "the macro is $width x $height um against a die of [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"
}
dict for {name direction} $lef_ports {
  if {![dict exists $edges $name]} { lappend pin_faults "$name has no pin shape" }
}
dict for {name edge} $edges {
  set wanted [expr {[regexp {^(bs|px)_} $name] ? "south" : "west"}]
  if {$edge ne $wanted} { lappend pin_faults "$name is on the $edge edge, not the $wanted" }
}

# Check the supply pins against the straps
# Every VDD and VSS pin shape must be one of the database's M9 straps, and no
# M9 obstruction may cover them.
foreach net {VDD VSS} {
  set shapes [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : {}}]
  set want [lsort [lmap strap [dict get $straps $net] { list M9 {*}$strap }]]
  if {[lsort $shapes] ne $want} {
    lappend pin_faults "$net has [llength $shapes] pin shapes against [llength $want] M9 straps in the database"
  }
}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M9"} { lappend pin_faults "an M9 obstruction covers the straps" }
}
foreach fault [lrange $pin_faults 0 9] { puts "  $fault" }
verdict pins [expr {![llength $pin_faults]}] [format "%d signal pins on the west and south edges, VDD and VSS on %d and %d M9 straps, macro %.3f x %.3f um" \
  [dict size $edges] [llength [dict get $straps VDD]] [llength [dict get $straps VSS]] $width $height]

# Compare the south edge with the committed order
set file [open $order_file]
set committed {}
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend committed $line }
}
close $file
set placed [lmap item [lsort -real -index 0 $south] { lindex $item 1 }]
set differences 0
for {set index 0} {$index < max([llength $placed], [llength $committed])} {incr index} {
  if {[lindex $placed $index] ne [lindex $committed $index]} {
    if {$differences < 5} { puts "  position $index holds '[lindex $placed $index]' in place of '[lindex $committed $index]'" }
    incr differences
  }
}
verdict south_order [expr {!$differences && [llength $placed]}] \
  "[llength $placed] south pins in the LEF, $differences positions differ from $order_file"

# Read the Liberty views
# As a chip reads them, the late view of each corner for the late paths and
# the early view for the early ones.
define_corners {*}$corners
foreach corner $corners {
  foreach {name side} [list tile_decoder_$corner max tile_decoder_${corner}_early min] {
    puts "check_views: reading $views/$name.lib with -$side"
    if {[catch {read_liberty -corner $corner -$side $views/$name.lib} message]} {
      puts "FAIL check_views: $name.lib does not read: $message"
      exit 1
    }
    set library [sta::find_liberty $name]
    if {$library eq "NULL" || [$library find_liberty_cell tile_decoder] eq "NULL"} {
      puts "FAIL check_views: $name.lib has no library $name with a cell tile_decoder"
      exit 1
    }
    set liberty_ports {}
    set liberty_supplies {}
    set iterator [[$library find_liberty_cell tile_decoder] liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      set direction [sta::liberty_port_direction $port]
      if {$direction in {power ground}} {
        dict set liberty_supplies [get_name $port] $direction
      } elseif {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} { dict set liberty_ports [get_name [$members next]] $direction }
        $members finish
      } else {
        dict set liberty_ports [get_name $port] $direction
      }
    }
    $iterator finish
    lappend faults {*}[port_faults "$name.lib" $liberty_ports $netlist_ports]
    if {[lsort -stride 2 $liberty_supplies] ne {VDD power VSS ground}} {
      lappend faults "$name.lib gives the supplies as {$liberty_supplies}"
    }
  }
}
foreach fault [lrange $faults 0 9] { puts "  $fault" }
verdict ports [expr {![llength $faults]}] \
  "[dict size $netlist_ports] netlist ports, with their directions, in the final database, the LEF and the four Liberty views, and VDD and VSS as supplies"

# Place the block in a chip
# A top with the block's ports, one instance of the abstract and the Liberty
# views, as a chip reads them.
set wrapper $work/views_top.v
set file [open $wrapper w]
puts $file "module views_top ([join [lmap port $port_list { lindex $port 0 }] {, }]);"
foreach port $port_list {
  lassign $port name direction msb lsb
  puts $file "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $file "  tile_decoder u_block ([join [lmap port $port_list { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
if {[catch {link_design views_top} message]} {
  puts "FAIL check_views: the top with the abstract does not link: $message"
  exit 1
}

# Time the port arcs
# The clocks are propagated, as in a chip after its tree. With ideal clocks
# the timer would take the views' clock tree paths off every arc. Each arc
# must come within 0.5 ps of flat timing with the derates. The clock-to-output
# tables read about 0.3 ps late where the chip interpolates them at the load.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set tolerance 0.5
set arc_faults 0
set arc_count 0
set worst 0.0
foreach corner $corners {
  set load [dict get $figures $corner load]
  foreach arc [dict get $arcs $corner] {
    lassign $arc port check edge clock flat
    if {$check in {late early}} {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $load [get_ports $port]
      set end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay [expr {$check eq "late" ? "max" : "min"}] -scenes $corner] 0]
      set value [expr {$end eq "" ? "" : 1e12 * [[$end path] arrival]}]
    } else {
      set_input_delay 0 -clock $clock [get_ports $port]
      set end [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay [expr {$check eq "setup" ? "max" : "min"}] -scenes $corner] 0]
      set value [expr {$end eq "" || ![$end is_check] ? "" : 1e12 * [$end margin]}]
    }
    incr arc_count
    if {$value eq "" || [get_name [$end target_clk]] ne $clock} {
      puts "  $corner $port $check $edge: no arc on $clock in the Liberty view"
      incr arc_faults
      continue
    }
    set difference [expr {$value - $flat}]
    set worst [expr {max($worst, abs($difference))}]
    set pass [expr {abs($difference) <= $tolerance}]
    if {!$pass} { incr arc_faults }
    puts [format "  %s %-12s %-5s %-4s on %-7s Liberty %9.3f ps, flat %9.3f ps%s" $corner $port $check $edge $clock $value $flat \
      [expr {$pass ? "" : ", off by [format %.3f $difference] ps"}]]
  }
}
verdict arcs [expr {$arc_count && !$arc_faults}] [format "%d of %d port arcs at SS and FF within %.1f ps of flat timing with the derates, worst %.3f ps off" \
  [expr {$arc_count - $arc_faults}] $arc_count $tolerance $worst]

# Judge the mode constraints
set sdc_faults {}
set sdc_text {}
foreach reading [expr {[dict exists $sdcs SS] ? [dict get $sdcs SS] : {}}] {
  lassign $reading mode state warnings clocks
  lappend sdc_text "$mode ([join $clocks { }] ps)"
  if {$state ne "read" || $warnings || ![dict exists $clocks clk] || ![dict exists $clocks reg_clk]} {
    lappend sdc_faults "tile_decoder_$mode.sdc: $state, $warnings warnings, clocks $clocks"
  }
}
foreach fault $sdc_faults { puts "  $fault" }
verdict sdc [expr {[llength $sdc_text] == 2 && ![llength $sdc_faults]}] \
  "[join $sdc_text {, }] read back on the final database without a warning"

exit $failed
