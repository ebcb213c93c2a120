# ------------------------------------------------------------------
# handoff_session.tcl: hand-off views read back in a timer
# ------------------------------------------------------------------

set mode          $::env(CHECK_MODE)
set stage_corners $::env(CHECK_CORNERS)
set output        $::env(CHECK_OUTPUT)
set view_dir      $::env(HANDOFF_DIR)
source flow/setup.tcl

read_verilog $view_dir/lre_top.v
link_design lre_top

set_mode $mode
foreach corner $stage_corners {
  read_spef -name $corner $view_dir/lre_top_$corner.spef
  define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner) -spef $corner
}

# The block's own constraints pick their port references on this
# netlist; the hand-off constraints name theirs
set ::clock_tree_built 1
read_sdc -mode $mode $::env(CHECK_SDC)
write_sdc -no_timestamp $output.sdc

# ------------------------------------------------------------------
# Worst slack of each scene, in ps
# ------------------------------------------------------------------

set report [open $output.slack w]
foreach corner $stage_corners {
  set scene ${mode}_$corner
  puts $report [format "%s %.3f %.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $report

# ------------------------------------------------------------------
# Port arcs in the terms of a timing model, in ps
# ------------------------------------------------------------------

# Each figure comes from the worst path of the port, with the clock
# counted from its pin. Setup and hold leave out clock uncertainty, and
# the output delays are arrivals after a launch at time 0.
proc worst_end {arguments test} {
  foreach path_end [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack] {
    if {[$path_end $test]} {
      return $path_end
    }
  }
  error "no path for $arguments"
}

proc clock_pin {path_end} {
  return [get_full_name [lindex [[$path_end target_clk] sources] 0]]
}

if {[info exists ::env(CHECK_PORTS)] && $::env(CHECK_PORTS) ne ""} {
  set report [open $output.arcs w]
  foreach name $::env(CHECK_PORTS) {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      foreach {kind side} {setup max hold min} {
        set path_end [worst_end [list -from $port -path_delay $side] is_check]
        set path [$path_end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set clock [$path_end target_clk_delay]
        set margin [$path_end margin]
        set value [expr {$kind eq "setup" ? $data - $clock + $margin : $clock + $margin - $data}]
        puts $report [format "%s %s %s %.3f %s" $name $kind [clock_pin $path_end] [expr {$value * 1e12}] \
          [get_full_name [$path pin]]]
      }
    } else {
      foreach {kind side} {late max early min} {
        set path_end [worst_end [list -to $port -path_delay $side] is_output_delay]
        set path [$path_end path]
        puts $report [format "%s %s %s %.3f %s" $name $kind [clock_pin $path_end] \
          [expr {[$path_end data_arrival_time] * 1e12}] [get_full_name [[$path start_path] pin]]]
      }
    }
  }
  close $report
}
