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

# Take the arrival measure from the flow settings
# TD_CTS_ARRIVAL is midpoint, as sign-off measures, or late, on which releases
# 1.0 to 1.2 were built.
if {![info exists ::env(TD_CTS_ARRIVAL)] || $::env(TD_CTS_ARRIVAL) ni {late midpoint}} {
  error "cts: TD_CTS_ARRIVAL must be late or midpoint"
}
set ::arrival_measure $::env(TD_CTS_ARRIVAL)
puts "cts: trees balanced on the $::arrival_measure arrival"

# Take a clock arrival as sign-off does
# Sign-off times one corner at a time and takes the midpoint of the early and
# late arrival of the rising edge, under the same derates. With both corners
# loaded, a pin's minimum arrival is the fast corner's, so the slow corner's
# paths are read from the timing graph one by one. The late arrival is asked
# for first, because it brings the arrivals up to date.
proc clock_arrival {pin} {
  if {$::arrival_measure eq "late"} { return [get_property $pin arrival_max_rise] }
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set found [dict create min {} max {}]
  foreach side {min max} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp {^\d+ slow } [$path tag]]} { dict lappend found $side [sta::time_sta_ui [$path arrival]] }
    }
    $iterator finish
  }
  if {![llength [dict get $found min]] || ![llength [dict get $found max]]} {
    error "cts: no early and late arrival at [get_full_name $pin] at the slow corner"
  }
  set early [tcl::mathfunc::min {*}[dict get $found min]]
  set late [tcl::mathfunc::max {*}[dict get $found max]]
  return [expr {($early + $late) / 2.0}]
}

# Take the late arrival alone
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Mean arrival at the core clock's registers
proc mean_register_arrival {{measure clock_arrival}} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
    lappend arrivals [$measure $pin]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# List the ungated tree's nets above the leaves
# Each entry holds the net, the arrival at its driver's output and the
# driver's place.
proc trunk_nets {{measure clock_arrival}} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [regexp {^clkbuf_(leaf|macro)_} $name]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [buffered_from $input] ne "clk"} continue
    lassign [$inst getLocation] x y
    lappend nets [list [[$inst findITerm Y] getNet] [$measure [get_pins $name/Y]] $x $y]
  }
  return $nets
}

# Find the nearest trunk net with an arrival inside a window
proc nearest_net {nets x y low high {skip {}}} {
  set best ""
  set best_distance 1e18
  foreach item $nets {
    lassign $item net arrival net_x net_y
    if {$arrival < $low || $arrival > $high || $net in $skip} continue
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Time a macro pair against the flops
proc pair_error {feed mean pass} {
  set arrivals {}
  foreach {inst gate} [lrange $feed 1 end] {
    set pin [get_pins "[$inst getName]/clk"]
    set arrival [clock_arrival $pin]
    lappend arrivals $arrival
    puts [format "cts: pass %s, %s/clk at %.1f ps, %+.1f from the mean of %.1f, slew %.1f ps" $pass [$inst getName] \
      $arrival [expr {$arrival - $mean}] $mean [get_property $pin slew_max_rise]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
}

# Balance the macro pairs to the flops
# Each pair's feed buffer is moved to the nearest trunk net whose arrival brings
# the pair's macro pins to the flops' mean at the slow corner. A net is tried
# once for each pair, because the wire to a far net can overshoot and the moves
# then cycle. Each pair returns to the best net it met, and its feed buffer is
# then sized to close the rest. Every move is timed afresh.
# The target is taken from the arrival at the driver of the pair's present
# net, not at the feed buffer's input, because the feed stands about 100 um
# from the trunk and that wire would count twice. Taken at the input, the
# chunk pair stayed 41 ps early with no net in reach.
proc balance_macros {feeds} {
  set best [dict create]
  set tried [dict create]
  for {set pass 1} {$pass <= 6} {incr pass} {
    set mean [mean_register_arrival]
    set nets [trunk_nets]
    set moved 0
    foreach feed $feeds {
      set buffer [lindex $feed 0]
      set name [$buffer getName]
      set input [[$buffer findITerm A] getNet]
      set error [pair_error $feed $mean $pass]
      dict lappend tried $name $input
      if {![dict exists $best $name] || abs($error) < abs([lindex [dict get $best $name] 0])} {
        dict set best $name [list $error $input]
      }
      if {abs($error) <= 10 || $pass == 6} continue
      set present [lsearch -inline -index 0 $nets $input]
      set source [expr {[llength $present] && $::arrival_measure ne "late" ? [lindex $present 1] : [clock_arrival [get_pins $name/A]]}]
      set target [expr {$source - $error}]
      lassign [$buffer getLocation] x y
      set net [nearest_net $nets $x $y [expr {$target - 12}] [expr {$target + 12}] [dict get $tried $name]]
      if {$net eq ""} continue
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
  }

  # Return to the best nets
  foreach feed $feeds {
    set buffer [lindex $feed 0]
    set net [lindex [dict get $best [$buffer getName]] 1]
    if {[[$buffer findITerm A] getNet] ne $net} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
    }
  }
  estimate_parasitics -placement

  # Size the feed buffers
  foreach feed $feeds {
    set buffer [lindex $feed 0]
    set mean [mean_register_arrival]
    set best_master [$buffer getMaster]
    set best_error [pair_error $feed $mean "sizing"]
    if {abs($best_error) <= 5} continue
    foreach size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
      set master [[ord::get_db] findMaster $size]
      if {$master eq $best_master} continue
      $buffer swapMaster $master
      estimate_parasitics -placement
      set error [pair_error $feed $mean "sizing"]
      if {abs($error) < abs($best_error)} {
        set best_error $error
        set best_master $master
      }
    }
    $buffer swapMaster $best_master
    estimate_parasitics -placement
    puts [format "cts: %s is %s, the pair %+.1f ps from the mean" [$buffer getName] [$best_master getName] $best_error]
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

# Take the macro clock gates off the tree
# Each macro is clocked through a clock gate of its own. The tree builder would
# give those gates a macro branch, which arrives well before the flops, so they
# are hung on the register tree once it is built.
set macros {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [buffered_from $net] ne "clk"} {
    error "cts: the clock gate of [$inst getName] is not on the core clock"
  }
  $pin disconnect
  lappend macros $inst
  lappend macro_gates $gate
}
puts "cts: [llength $macros] macro clock gates taken off the core clock"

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

# Find the clock gate or port at the root of a clock net
proc clock_root {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Tell whether a clock net drives clock buffers
proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

# Move stray registers onto leaves
# In release 1.1 the tree builder left a few registers on trunk nets, up to
# 65 um from the driver, and their clock pins saw 77 ps of slew at TT against
# the clock check's 60 ps. Each is moved to the nearest leaf of its own root.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[drives_buffers $net]} continue
  lassign [$inst getLocation] x y
  dict lappend leaves [clock_root $net] [list $net $x $y]
}
set moved 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set net [$pin getNet]
  if {![drives_buffers $net]} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach item [dict get $leaves [clock_root $net]] {
    lassign $item candidate leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$length < $best_distance} {
      set best $candidate
      set best_distance $length
    }
  }
  if {$best eq ""} { error "cts: no leaf of the root of [$net getName] for [$inst getName]" }
  $pin disconnect
  $pin connect $best
  puts [format "cts: %s moved from %s to leaf %s, %.1f um away" [$inst getName] [$net getName] [$best getName] [expr {$best_distance / $dbu}]]
  incr moved
}
puts "cts: $moved registers moved from trunk nets to leaves"
estimate_parasitics -placement


# Find the side of a macro on which a point stands
proc macro_side {box x y} {
  lassign $box left bottom right top
  if {$y > $bottom && $y < $top} {
    if {$x <= $left} { return west }
    if {$x >= $right} { return east }
  }
  if {$x > $left && $x < $right} {
    if {$y <= $bottom} { return south }
    if {$y >= $top} { return north }
  }
  return ""
}

# Tell whether a macro stands between two points
proc across_macro {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    set sides [list [macro_side $box $x1 $y1] [macro_side $box $x2 $y2]]
    if {$sides in {{west east} {east west} {south north} {north south}}} { return 1 }
  }
  return 0
}

# Split leaves that reach across a macro
# The tree builder clusters sinks without regard to the macros. In release 1.2
# one leaf of the color converter held four flops in the channel west of bank 5
# and eight east of it. Its buffer, put at their middle over the macro, was
# legalized 9 um south of the row, and the routed leaf reached the channel
# flops over the macro through 62 um of wire, for a clock-pin slew of 42.9 ps
# at TT. The sinks on one side of such a macro, the side away from the buffer
# or else the smaller group, are moved to the nearest leaf of their own root
# that no macro separates from them, if it is nearer than their own buffer.
# The buffer is then put back at the middle of the sinks it keeps.
set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set split_leaves 0
set moved 0
dict for {root items} $leaves {
  foreach item $items {
    lassign $item net own_x own_y
    set buffer ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        set sinks {}
        break
      }
    }
    if {$buffer eq "" || [llength $sinks] < 2} continue
    lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y

    # Find the sinks to move
    set leaving {}
    foreach box $macro_boxes {
      set buffer_side [macro_side $box $buffer_x $buffer_y]
      set sides [dict create]
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set side [macro_side $box $x $y]
        if {$side ne ""} { dict lappend sides $side $iterm }
      }
      foreach {first second} {west east south north} {
        if {![dict exists $sides $first] || ![dict exists $sides $second]} continue
        set first_sinks [dict get $sides $first]
        set second_sinks [dict get $sides $second]
        if {$buffer_side eq $first} {
          set group $second_sinks
        } elseif {$buffer_side eq $second} {
          set group $first_sinks
        } else {
          set group [expr {[llength $first_sinks] <= [llength $second_sinks] ? $first_sinks : $second_sinks}]
        }
        foreach iterm $group {
          if {$iterm ni $leaving} { lappend leaving $iterm }
        }
      }
    }
    if {![llength $leaving]} continue

    # Move each to a nearer leaf on its own side
    set leaf_moved 0
    foreach iterm $leaving {
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance [expr {abs($own_x - $x) + abs($own_y - $y)}]
      foreach other $items {
        lassign $other candidate leaf_x leaf_y
        if {$candidate eq $net || [llength [$candidate getITerms]] > 24 || [across_macro $leaf_x $leaf_y $x $y]} continue
        set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$length < $best_distance} {
          set best $candidate
          set best_distance $length
        }
      }
      set name [[$iterm getInst] getName]
      if {$best eq ""} {
        puts "cts: $name stays on [$net getName], since no leaf of its root on its side of the macro is nearer"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "cts: %s moved from %s across a macro to leaf %s, %.1f um away" $name [$net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
      incr leaf_moved
    }
    if {!$leaf_moved} continue
    incr moved $leaf_moved

    # Put the buffer back at the middle of its sinks
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$count} continue
    set master [$buffer getMaster]
    set x [expr {$sum_x / $count - [$master getWidth] / 2}]
    set y [expr {$sum_y / $count - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s put at (%.1f, %.1f) for its %d sinks" [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]
    incr split_leaves
  }
}
puts "cts: $moved registers moved off $split_leaves leaves that reached across a macro"
detailed_placement
estimate_parasitics -placement

# Find the registers on port paths
# Sign-off holds the clock arrival at every register on a port path to within
# 5% of the period of the register mean, at each corner. It counts the flops
# that capture a check from any input other than a clock, and every flop in the
# fan-in of an output that has an output delay. The scan ports count as well, so
# the chain ends are port registers. An end bounded only by set_max_delay (from
# scan_en or a reset) is no port path.
proc port_registers {} {
  set found {}

  # Take the capturing flops of the inputs
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      lappend found [[$end target_clk_path] pin]
    }
  }

  # Take every launching flop of the outputs
  set outputs {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} { lappend outputs [$end pin] }
  }
  if {[llength $outputs]} { lappend found {*}[get_fanin -to $outputs -flat -startpoints_only] }

  # Keep the core clock's flops
  set registers [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { dict set registers $pin 1 }
  }
  return [lsort -unique [lmap pin $found { if {![dict exists $registers $pin]} continue; set pin }]]
}

# List the nets of the core clock's top tree
# These are the nets between the clock port and the clock gates or the
# register tree's root, driven by clock or delay buffers. Each entry holds the
# net, the arrival at its driver's output and the places of its pins.
proc top_tree_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|delaybuf)_} $name] || [regexp {^clkbuf_(macro|regs)_} $name]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [buffered_from $input] ne "clk"} continue
    set net [[$inst findITerm Y] getNet]
    if {[regexp {_clk_regs$|^clk_regs$} [$net getName]]} continue
    set places {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend places [list $x $y] }
    }
    lappend nets [list $net [clock_arrival [get_pins $name/Y]] $places]
  }
  return $nets
}

# Balance the register trees
# The tree builder balances the gated trees against the register tree
# coarsely. In release 1.1 the color converter's tree arrived 29 ps after the
# register mean at SS, and its port registers up to 58 ps, against sign-off's
# port skew bound of 47.2 ps. Each tree with port registers is moved as a
# whole, so that the middle of its port registers' arrivals meets the mean: a
# clock gate's clock pin, or the register tree's root buffer, is fed from the
# net of the top tree within 60 um whose arrival brings it there, nearest
# first, and is then sized. A net is tried once for each tree, and each tree
# returns to the best net it met. The other trees stay as built, since moving
# them too put long wires on the top tree's nets, which moved every tree on
# them and drove the mean up by 39 ps in three passes.
proc tree_error {root ports mean} {
  set arrivals {}
  set port_arrivals {}
  foreach pin [dict get $::tree_pins $root] {
    set arrival [clock_arrival $pin]
    lappend arrivals $arrival
    if {[dict exists $ports [get_full_name $pin]]} { lappend port_arrivals $arrival }
  }
  if {[llength $port_arrivals]} {
    set low [tcl::mathfunc::min {*}$port_arrivals]
    set high [tcl::mathfunc::max {*}$port_arrivals]
    return [list [expr {($low + $high) / 2 - $mean}] [expr {$low - $mean}] [expr {$high - $mean}] [llength $port_arrivals]]
  }
  set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [expr {$average - $mean}] 0 0 0]
}

proc balance_trees {} {
  set block [ord::get_db_block]
  set ports [dict create]
  set ::port_pin_list [port_registers]
  foreach pin $::port_pin_list { dict set ports [get_full_name $pin] 1 }
  if {![dict size $ports]} { error "cts: no register of the core clock on a port path" }
  puts "cts: [dict size $ports] port registers"
  set ::port_pins $ports

  # Group the registers by tree
  # A tree is a clock gate's, or the register tree's below clkbuf_regs_0_clk.
  set ::tree_pins [dict create]
  set inputs [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "clk"} {
      set root [$block findInst clkbuf_regs_0_clk]
      if {$root eq "NULL"} { error "cts: the register tree has no root buffer clkbuf_regs_0_clk" }
      dict set inputs $root A
    } elseif {$root ne "" && [string match ICG* [[$root getMaster] getName]]} {
      dict set inputs $root CLK
    } else {
      error "cts: [get_full_name $pin] has no clock gate or register tree at its root"
    }
    dict lappend ::tree_pins $root $pin
  }

  set best [dict create]
  set tried [dict create]
  for {set pass 1} {$pass <= 6} {incr pass} {
    set mean [mean_register_arrival]
    set nets [top_tree_nets]
    set moved 0
    dict for {root pins} $::tree_pins {
      set name [$root getName]
      set term [$root findITerm [dict get $inputs $root]]
      set input [$term getNet]
      lassign [tree_error $root $ports $mean] error low high count
      puts [format "cts: pass %d, tree of %s (%d registers, %d on ports) %+.1f ps from the mean of %.1f, ports %+.1f to %+.1f, fed from %s" \
        $pass $name [llength $pins] $count $error $mean $low $high [$input getName]]
      dict lappend tried $name $input
      if {![dict exists $best $name] || abs($error) < abs([lindex [dict get $best $name] 0])} {
        dict set best $name [list $error $input]
      }
      if {!$count || abs($error) <= 8 || $pass == 6} continue
      set target [expr {[clock_arrival [get_pins "$name/[dict get $inputs $root]"]] - $error}]
      lassign [$term getAvgXY] found x y
      set choice ""
      set choice_distance 1e18
      foreach item $nets {
        lassign $item net arrival places
        if {$net in [dict get $tried $name] || $arrival < $target - 15 || $arrival > $target + 5} continue
        foreach place $places {
          lassign $place net_x net_y
          set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
          if {$distance < $choice_distance && $distance <= 60 * [$block getDbUnitsPerMicron]} {
            set choice $net
            set choice_distance $distance
          }
        }
      }
      if {$choice eq ""} continue
      $term disconnect
      $term connect $choice
      puts [format "cts: tree of %s moved to %s, %.1f um away" $name [$choice getName] [expr {$choice_distance / [$block getDbUnitsPerMicron]}]]
      incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
  }

  # Return to the best nets, and size the roots
  dict for {root pins} $::tree_pins {
    set term [$root findITerm [dict get $inputs $root]]
    set net [lindex [dict get $best [$root getName]] 1]
    if {[$term getNet] ne $net} {
      $term disconnect
      $term connect $net
    }
  }
  estimate_parasitics -placement
  dict for {root pins} $::tree_pins {
    set mean [mean_register_arrival]
    set best_master [$root getMaster]
    set best_error [lindex [tree_error $root $ports $mean] 0]
    if {[lindex [tree_error $root $ports $mean] 3] && abs($best_error) > 4} {
      if {[dict get $inputs $root] eq "CLK"} {
        set sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
      } else {
        set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
      }
      foreach size $sizes {
        set master [[ord::get_db] findMaster $size]
        if {$master eq "NULL"} { error "cts: no master $size" }
        if {$master eq $best_master} continue
        $root swapMaster $master
        estimate_parasitics -placement
        set error [lindex [tree_error $root $ports $mean] 0]
        if {abs($error) < abs($best_error)} {
          set best_error $error
          set best_master $master
        }
      }
      $root swapMaster $best_master
      estimate_parasitics -placement
    }
    lassign [tree_error $root $ports [mean_register_arrival]] error low high count
    puts [format "cts: tree of %s is %s on %s, %+.1f ps from the mean, ports %+.1f to %+.1f" [$root getName] \
      [$best_master getName] [[[$root findITerm [dict get $inputs $root]] getNet] getName] $error $low $high]
  }
}
balance_trees
# Remove clock buffers left without loads
# A tree moved off a net of the top tree can leave its old buffers idle.
proc remove_idle_clock_buffers {} {
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      set removed 1
      incr count
    }
  }
  puts "cts: $count idle clock buffers removed"
}
remove_idle_clock_buffers
detailed_placement
estimate_parasitics -placement

# Hang each macro on a buffer at its clock pin
# The gate drives a buffer beside the pin, because the pin's 25 fF on the gate
# alone gives a transition of about 300 ps at SS. The buffer stands in the
# channel at the top of the channel edge, and the gate beside it.
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set pairs [dict create]
set index 0
foreach inst $macros gate $macro_gates {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$x + int(3.0 * $dbu)}]
  } else {
    set x [expr {$x - int(3.0 * $dbu) - [$master getWidth]}]
  }
  set y [expr {$y - int(1.5 * $dbu)}]
  set gated_net [$pin getNet]
  $gated_net setSigType CLOCK
  $pin disconnect
  set macro_buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  [$macro_buffer findITerm A] connect $gated_net
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$macro_buffer findITerm Y] connect $net
  $pin connect $net
  $macro_buffer setLocation [expr {int($x)}] $y
  $macro_buffer setPlacementStatus PLACED
  $gate setLocation [expr {int($x)}] [expr {$y - [$master getHeight]}]
  $gate setPlacementStatus PLACED
  set pair [expr {[regexp {g_bank\\?\[(\d+)} [$inst getName] -> bank] ? "bank pair [expr {$bank / 2}]" : "chunk pair"}]
  dict lappend pairs $pair $inst $gate
  incr index
}

# Feed each pair through a buffer of its own
# The pair's two gates hang on one buffer between them, so that the twins keep
# a common clock path. The first feed is the nearest trunk net that arrives 130
# to 190 ps before the flops' mean, since the feed buffer, the gate and the pin
# buffer take about 90 ps at SS. Below the macro row, 85 um from the pin, a
# macro pin's wire gave a slew of 166 ps at SS, so the feed reaches only the
# pair's buffer.
# The window is read on late arrivals, on which it was set. Read on the
# midpoint, it took the register tree's root nets, whose added load left that
# tree 24 ps late after it had been balanced, or a top tree net from which the
# pair could not be balanced (41 ps early).
set mean [mean_register_arrival late_arrival]
set nets [trunk_nets late_arrival]
puts [format "cts: mean flop arrival on clk %.1f ps (late), %d trunk nets" $mean [llength $nets]]
set feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set feeds {}
set index 0
dict for {pair members} $pairs {
  lassign [[lindex $members 1] getLocation] x1 y1
  lassign [[lindex $members 3] getLocation] x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2 - [$feed_master getHeight]}]
  set source [nearest_net $nets $x $y [expr {$mean - 190}] [expr {$mean - 130}]]
  if {$source eq ""} {
    error "cts: no trunk net arrives 130 to 190 ps before the mean for the $pair"
  }
  set feed_buffer [odb::dbInst_create $block $feed_master "clkbuf_macro_pair_$index"]
  [$feed_buffer findITerm A] connect $source
  set net [odb::dbNet_create $block "clknet_macro_pair_$index"]
  $net setSigType CLOCK
  [$feed_buffer findITerm Y] connect $net
  foreach {inst gate} $members {
    [$gate findITerm CLK] connect $net
  }
  $feed_buffer setLocation $x $y
  $feed_buffer setPlacementStatus PLACED
  set arrival [lindex [lsearch -inline -index 0 $nets $source] 1]
  puts [format "cts: %s on clkbuf_macro_pair_%d, fed from %s at %.1f ps (late)" $pair $index [$source getName] $arrival]
  lappend feeds [list $feed_buffer {*}$members]
  incr index
}
detailed_placement
global_connect
estimate_parasitics -placement

balance_macros $feeds

# Find the tree that holds a clock net
# A tree is a clock gate's, or the register tree's below clkbuf_regs_0_clk.
proc tree_of {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] || [$driver getName] eq "clkbuf_regs_0_clk"} { return [$driver getName] }
    if {![string match BUF* $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Time a leaf's port registers against the mean
proc leaf_error {pins mean} {
  set arrivals [lmap pin $pins { clock_arrival $pin }]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list [expr {($low + $high) / 2 - $mean}] [expr {$low - $mean}] [expr {$high - $mean}]]
}

# Tell whether a clock net lies below a buffer
proc net_below {net inst} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {$driver eq $inst} { return 1 }
    if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Move late buffers to earlier nets
# Each buffer is fed from the branch net of its own tree within reach whose
# arrival brings the middle of the port registers below it to the mean,
# nearest first, one buffer to a net in each pass. A net is tried once for each
# buffer, and each returns to the best net it met.
proc move_late_buffers {units tree_nets reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best [dict create]
  set tried [dict create]
  for {set pass 1} {$pass <= 5} {incr pass} {
    # Time every buffer before any moves
    set mean [mean_register_arrival]
    set timed [dict create]
    dict for {name pins} $units {
      set input [[[$block findInst $name] findITerm A] getNet]
      lassign [leaf_error $pins $mean] error low high
      dict set timed $name [list $error $low $high [clock_arrival [get_pins $name/A]]]
      dict lappend tried $name $input
      if {![dict exists $best $name] || abs($error) < abs([lindex [dict get $best $name] 0])} {
        dict set best $name [list $error $input]
      }
    }

    set arrivals [dict create]
    dict for {tree items} $tree_nets {
      foreach item $items { dict set arrivals [lindex $item 1] [clock_arrival [get_pins [lindex $item 1]]] }
    }

    set taken {}
    set moved 0
    dict for {name pins} $units {
      set buffer [$block findInst $name]
      set term [$buffer findITerm A]
      set input [$term getNet]
      lassign [dict get $timed $name] error low high input_arrival
      if {$error <= 8 || $pass == 5} continue
      puts [format "cts: pass %d, %s (%d port registers) %+.1f ps from the mean of %.1f, %+.1f to %+.1f, fed from %s" \
        $pass $name [llength $pins] $error $mean $low $high [$input getName]]
      set tree [tree_of [[$buffer findITerm Y] getNet]]
      if {$tree eq "" || ![dict exists $tree_nets $tree]} continue
      set target [expr {$input_arrival - $error}]
      lassign [$term getAvgXY] found x y
      set choice ""
      set choice_distance [expr {$reach * $dbu}]
      foreach item [dict get $tree_nets $tree] {
        lassign $item net driver
        if {$net in [dict get $tried $name] || $net in $taken || [net_below $net $buffer]} continue
        set nearest 1e18
        foreach iterm [$net getITerms] {
          lassign [$iterm getAvgXY] found net_x net_y
          if {$found} { set nearest [expr {min($nearest, abs($net_x - $x) + abs($net_y - $y))}] }
        }
        if {$nearest >= $choice_distance} continue
        set arrival [dict get $arrivals $driver]
        if {$arrival < $target - 12 || $arrival > $target + 4} continue
        set choice $net
        set choice_distance $nearest
      }
      if {$choice eq ""} continue
      $term disconnect
      $term connect $choice
      lappend taken $choice
      puts [format "cts: %s moved to %s, %.1f um away" $name [$choice getName] [expr {double($choice_distance) / $dbu}]]
      incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
  }
  dict for {name pins} $units {
    set term [[$block findInst $name] findITerm A]
    set net [lindex [dict get $best $name] 1]
    if {[$term getNet] ne $net} {
      $term disconnect
      $term connect $net
    }
  }
  estimate_parasitics -placement
}

# Balance the port registers' branches and leaves
# The trees are balanced as wholes, so the port registers inside a tree keep
# the tree builder's spread, and the macro feeds hung on the register tree
# afterwards make part of it late. In the derivative's first pass the color
# converter's port registers ranged from -37.2 to +24.1 ps about the mean and
# the register tree's from -22.0 to +29.8 ps, and sign-off bounds each of them.
# A branch whose port registers are all late is moved first, as a whole, to a
# net within 60 um, and then each late leaf, to a net within 30 um. Leaf nets are never taken as feeds, since a first trial
# that hung twelve leaves on one leaf net put its port registers 60 ps late.
# An early leaf gets up to two delay buffers at its input, each sized to the
# mean, and keeps one only if it helps.
proc balance_port_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set branches [dict create]
  foreach pin $::port_pin_list {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match clkbuf_* [$buffer getName]]} continue
    dict lappend leaves [$buffer getName] $pin

    # Collect the branches above the leaf
    set net [[$buffer findITerm A] getNet]
    for {set depth 0} {$depth < 50} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [$driver getName] eq "clkbuf_regs_0_clk"} break
      dict lappend branches [$driver getName] $pin
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "cts: [dict size $leaves] leaves and [dict size $branches] branches clock port registers"

  # List the branch nets of each tree
  set tree_nets [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output GCLK
    } elseif {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_macro* [$inst getName]]} {
      set output Y
    } else {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || ![drives_buffers $net]} continue
    set branch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]} { set branch 0 }
    }
    if {!$branch} continue
    set tree [expr {[string match ICG* $master] || [$inst getName] eq "clkbuf_regs_0_clk" ? [$inst getName] : [tree_of $net]}]
    if {$tree ne ""} { dict lappend tree_nets $tree [list $net "[$inst getName]/$output"] }
  }

  # Move the late branches, the highest first
  set mean [mean_register_arrival]
  set late [dict create]
  dict for {name pins} $branches {
    lassign [leaf_error $pins $mean] error low high
    if {$low > 8} { dict set late $name $pins }
  }
  set units [dict create]
  dict for {name pins} $late {
    set above 0
    set net [[[$block findInst $name] findITerm A] getNet]
    foreach other [dict keys $late] {
      if {$other ne $name && [net_below $net [$block findInst $other]]} { set above 1 }
    }
    if {!$above} { dict set units $name $pins }
  }
  puts "cts: [dict size $units] branches with every port register late"
  if {[dict size $units]} { move_late_buffers $units $tree_nets 60 }

  # Move the late leaves
  move_late_buffers $leaves $tree_nets 30

  # Delay the early leaves
  set masters [lmap size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    set master [[ord::get_db] findMaster $size]
    if {$master eq "NULL"} { error "cts: no master $size" }
    set master
  }]
  set index 0
  for {set stage 1} {$stage <= 2} {incr stage} {
    # Time every leaf before any buffer goes in
    set mean [mean_register_arrival]
    set early [dict create]
    dict for {name pins} $leaves {
      set error [lindex [leaf_error $pins $mean] 0]
      if {$error < -8} { dict set early $name $error }
    }
    set delayed [dict create]
    dict for {name error} $early {
      set buffer [$block findInst $name]
      set term [$buffer findITerm A]
      set input [$term getNet]
      set delay [odb::dbInst_create $block [lindex $masters 0] "clkbuf_port_$index"]
      set net [odb::dbNet_create $block "clknet_port_$index"]
      $net setSigType CLOCK
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $net
      $term disconnect
      $term connect $net
      lassign [$buffer getLocation] x y
      $delay setLocation $x [expr {$y + $stage * [[$buffer getMaster] getHeight]}]
      $delay setPlacementStatus PLACED
      dict set delayed $name [list $delay $error $input]
      incr index
    }
    if {![dict size $delayed]} break

    # Time every size on all the stage's buffers at once
    set errors [dict create]
    foreach master $masters {
      dict for {name item} $delayed { [lindex $item 0] swapMaster $master }
      estimate_parasitics -placement
      dict for {name item} $delayed {
        dict set errors $name [$master getName] [lindex [leaf_error [dict get $leaves $name] $mean] 0]
      }
    }

    # Keep each leaf's best size, or none
    set removed 0
    dict for {name item} $delayed {
      lassign $item delay before input
      set best_master ""
      set best_error $before
      dict for {master error} [dict get $errors $name] {
        if {abs($error) < abs($best_error)} {
          set best_error $error
          set best_master $master
        }
      }
      if {$best_master eq ""} {
        set net [[$delay findITerm Y] getNet]
        set term [[$block findInst $name] findITerm A]
        $term disconnect
        $term connect $input
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        incr removed
        continue
      }
      $delay swapMaster [[ord::get_db] findMaster $best_master]
      puts [format "cts: leaf %s delayed by %s, %+.1f ps from the mean before and %+.1f after" $name $best_master $before $best_error]
    }
    puts "cts: stage $stage, [expr {[dict size $delayed] - $removed}] early leaves delayed, $removed left as they were"
    estimate_parasitics -placement
  }

  # Report the leaves
  set mean [mean_register_arrival]
  dict for {name pins} $leaves {
    set buffer [$block findInst $name]
    lassign [leaf_error $pins $mean] error low high
    puts [format "cts: leaf %s on %s, %d port registers %+.1f to %+.1f about the mean" $name \
      [[[$buffer findITerm A] getNet] getName] [llength $pins] $low $high]
  }
}
balance_port_leaves
remove_idle_clock_buffers
detailed_placement
estimate_parasitics -placement

# Report the port registers by tree
set mean [mean_register_arrival]
dict for {root pins} $::tree_pins {
  lassign [tree_error $root $::port_pins $mean] error low high count
  if {$count} { puts [format "cts: tree of %s, %d port registers %+.1f to %+.1f about the mean of %.1f" [$root getName] $count $low $high $mean] }
}

# Find the next element of a scan chain
# The search follows a chain net through buffers to the scan input of the next
# flop, the lockup latch, or the scan output port.
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return PORT }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} { return $inst }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
    }
  }
  return ""
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Reorder the scan chains leaf by leaf
# A scan hop between two clock leaves needs hold buffers wherever their
# arrivals differ, and a hop inside one leaf needs none. In release 1.0, 5,940
# hops between leaves took 5,723 hold buffers and 3,569 hops inside a leaf took
# 7. Each chain keeps its flops, its ends and its lockup latch. Its core-clock
# flops between the first and the last are ordered a leaf at a time, each leaf
# nearest to the one before and the last flop's leaf at the end.
set hops_before 0
set hops_after 0
for {set chain 0} {$chain < 12} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next [scan_successor $net]
    if {$next eq "PORT"} break
    if {$next eq ""} { error "cts: scan chain $chain breaks after [llength $members] elements" }
    lappend members $next
    set net [[$next findITerm [expr {[string match scan_lockup_* [$next getName]] ? "Q" : "QN"}]] getNet]
  }
  set first 0
  for {set index 0} {$index < [llength $members]} {incr index} {
    if {[string match scan_lockup_* [[lindex $members $index] getName]]} { set first [expr {$index + 1}] }
  }
  foreach previous [lrange $members $first end-1] inst [lrange $members [expr {$first + 1}] end] {
    if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr hops_before }
  }

  # Group the middle flops by leaf
  set head [lindex $members $first]
  set tail [lindex $members end]
  set leaves [dict create]
  foreach inst [lrange $members [expr {$first + 1}] end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set tail_leaf [[[$tail findITerm CLK] getNet] getName]
  set centres [dict create]
  dict for {leaf insts} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict set centres $leaf [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  }

  # Order the leaves and their flops nearest first
  set order {}
  set position [$head getLocation]
  set leaf [[[$head findITerm CLK] getNet] getName]
  while {[dict size $leaves]} {
    if {![dict exists $leaves $leaf] || ($leaf eq $tail_leaf && [dict size $leaves] > 1)} {
      set leaf ""
      set best 1e18
      dict for {candidate centre} $centres {
        if {![dict exists $leaves $candidate] || ($candidate eq $tail_leaf && [dict size $leaves] > 1)} continue
        set length [distance $position $centre]
        if {$length < $best} {
          set best $length
          set leaf $candidate
        }
      }
    }
    set left [dict get $leaves $leaf]
    dict unset leaves $leaf
    while {[llength $left]} {
      set best 1e18
      set chosen 0
      for {set index 0} {$index < [llength $left]} {incr index} {
        set length [distance $position [[lindex $left $index] getLocation]]
        if {$length < $best} {
          set best $length
          set chosen $index
        }
      }
      set inst [lindex $left $chosen]
      set left [lreplace $left $chosen $chosen]
      lappend order $inst
      set position [$inst getLocation]
    }
  }
  lappend order $tail

  # Stitch the new order
  # Only scan inputs move. A buffer left without loads is removed.
  set previous $head
  set old_nets {}
  foreach inst $order {
    set input [$inst findITerm SI]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect [[$previous findITerm QN] getNet]
    if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr hops_after }
    set previous $inst
  }
  foreach net $old_nets {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input_net
    }
  }
}
puts "cts: scan hops between core-clock leaves, $hops_before before reordering and $hops_after after"
estimate_parasitics -placement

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
repair_hold 12
detailed_placement
estimate_parasitics -placement

# Balance the macros again after legalization, and repair the hold it moved
balance_macros $feeds
repair_hold 12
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
