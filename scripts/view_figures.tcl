# Flat figures for the view check

# usage: BUILD_DIR=build/flow VIEWS_DIR=build/flow/views VIEW_CORNER=SS FIGURES=figures_SS.txt openroad -no_init -exit scripts/view_figures.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set corner $::env(VIEW_CORNER)
set database $build/6_final.odb
set spef $views/tile_decoder_$corner.spef
set constraints $views/func_model.sdc
foreach file [list $database $spef $constraints] {
  if {![file exists $file]} {
    puts "FAIL check_views: no file $file"
    exit 1
  }
}

# Ports and loads compared
# The outputs take the 4 fF load of the functional constraints, which the
# model constraints leave out.
set inputs {bs_tdata[64] csr_addr[0]}
set outputs {px_tdata[64] irq}
set load 4.0

puts "view_figures: reading $database at $corner"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [open $::env(FIGURES) w]
puts $figures [list database [file normalize $database] [file mtime $database]]
puts $figures [list corner $corner]
puts $figures [list load $load]

# Record the die, the ports and the straps
set die [$block getDieArea]
puts $figures [list die {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [expr {double($value) / $dbu}] }]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $figures [list port [$bterm getName] [string tolower [$bterm getIoType]]]
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      puts $figures [list strap $net {*}[lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] { format %.3f [expr {double($value) / $dbu}] }]]
    }
  }
}

# Read the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
puts "view_figures: reading $spef"
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints

# Time as the model does
# write_timing_model sets the derates, port delays and loads aside, so the
# derates are unset here and each arc is measured from the port itself.
unset_timing_derate
set_load $load [get_ports $outputs]

# Measure the input checks
# Each check is the worst over the port's endpoints of the data delay from the
# port against the capture clock's latency, plus the register's setup or hold.
foreach port $inputs {
  foreach edge {rise fall} {
    foreach {check side} {setup max hold min} {
      set worst ""
      set clock ""
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        if {![$end is_check]} continue
        set path [$end path]
        set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [$end target_clk_delay]
        set value [expr {1e12 * ($side eq "max" ? $delay - $latency + [$end margin] : $latency - $delay + [$end margin])}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
          set clock [get_name [$end target_clk]]
        }
      }
      if {$worst eq ""} {
        puts "FAIL check_views: no $check check from $port at $corner"
        exit 1
      }
      puts $figures [list arc $port $check $edge $clock [format %.3f $worst]]
      puts [format "view_figures: %s %s %s %s %.3f ps on %s" $corner $port $check $edge $worst $clock]
    }
  }
}

# Measure the output delays
foreach port $outputs {
  foreach edge {rise fall} {
    set end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
    if {$end eq "" || ![$end is_output_delay]} {
      puts "FAIL check_views: no path to $port at $corner"
      exit 1
    }
    set value [expr {1e12 * [[$end path] arrival]}]
    puts $figures [list arc $port delay $edge [get_name [$end target_clk]] [format %.3f $value]]
    puts [format "view_figures: %s %s delay %s %.3f ps" $corner $port $edge $value]
  }
}

# Read the mode constraints back
# They are read last, over the model constraints, only to show that they read
# without an error or a warning and give both clocks.
if {$corner eq "SS"} {
  foreach mode {func shift} {
    set file $views/tile_decoder_$mode.sdc
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::teeStringEnd]
    set warnings [regexp -all {\[(WARNING|ERROR)} $text]
    set clocks {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
      lappend clocks $clock [format %.1f [get_property [get_clocks $clock] period]]
    }
    puts $figures [list sdc $mode [expr {$failed ? "error" : "read"}] $warnings $clocks]
    puts "view_figures: [file tail $file] [expr {$failed ? "failed: $message" : "read"}], $warnings warnings, clocks $clocks"
  }
}
close $figures
puts "view_figures: wrote $::env(FIGURES)"
