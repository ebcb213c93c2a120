# ------------------------------------------------------------------
# check_clock_tree.tcl: core clock insertion delay, skew and phases
# ------------------------------------------------------------------

# Run as: CLOCK_DEF=F [CLOCK_MODES="full derated shift"]
#   [CLOCK_CORNERS="slow fast"] [CLOCK_TABLES="tree balance phases"]
#   [CLOCK_SDC_DIR=D | CLOCK_SDC=F for a single mode]
#   [CLOCK_SPEF=F | CLOCK_PARASITICS=extract|placement]
#   [CLOCK_REPORT=F] openroad -exit scripts/check_clock_tree.tcl
# Exits 1 on a miss and 2 when the check cannot run. Only insertion
# delay and skew of the functional modes at the slow corner are judged.
# Seen to fail on the inputs in tests/cases/ named by the
# check-clock-tree-case target.

set insertion_limit 380.0
set skew_limit      60.0
set balance_bound   15.0
set phase_floor     417.0

proc give_up {message} {
  puts "check_clock_tree: ERROR: $message"
  if {[info exists ::report_file] && $::report_file ne "none"} {
    file delete $::report_file
  }
  exit 2
}

proc progress {text} {
  puts "clock tree check: $text [clock format [clock seconds] -format %T]"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    give_up "$name is not set"
  }
  return $default
}

set report_file [setting CLOCK_REPORT none]
set def_file    [setting CLOCK_DEF]
set modes       [setting CLOCK_MODES "full derated"]
set corners     [setting CLOCK_CORNERS slow]
set tables      [setting CLOCK_TABLES tree]
set sdc_dir     [setting CLOCK_SDC_DIR constraints]
set sdc_file    [setting CLOCK_SDC none]
set spef_file   [setting CLOCK_SPEF none]
set root_pin    [setting CLOCK_ROOT u_clk_mux.u_core_test_mux.u_mux/Y]
set out_port    [setting CLOCK_OUT_PORT core_clk_out]
set platform    [setting FLOW_HOME]/platforms/asap7
set rules       [setting CLOCK_RULES $platform/rcx_patterns.rules]
set threads     [setting CLOCK_THREADS 4]

set sources     {full clk_pll_a derated clk_pll_b shift scan_clk}
set judged      {full derated}
set corner_tags {slow SS fast FF}
foreach mode $modes {
  if {![dict exists $sources $mode]} {
    give_up "unknown mode $mode"
  }
}
foreach corner $corners {
  if {![dict exists $corner_tags $corner]} {
    give_up "unknown corner $corner"
  }
}
foreach table $tables {
  if {$table ni {tree balance phases}} {
    give_up "unknown table $table"
  }
}
if {$sdc_file ne "none" && [llength $modes] != 1} {
  give_up "CLOCK_SDC names the constraints of one mode, not of $modes"
}

# Extracted wires unless a SPEF is given. The placement estimate is
# only for unrouted test inputs and is named in the tables.
set parasitics [setting CLOCK_PARASITICS [expr {$spef_file ne "none" ? "spef" : "extract"}]]
if {$parasitics ni {spef extract placement}} {
  give_up "unknown parasitics $parasitics"
}
if {$parasitics eq "spef" && $spef_file eq "none"} {
  give_up "CLOCK_PARASITICS is spef but CLOCK_SPEF is not set"
}

set sdc_files {}
foreach mode $modes {
  dict set sdc_files $mode [expr {$sdc_file ne "none" ? $sdc_file : "$sdc_dir/lre_$mode.sdc"}]
}
set inputs [concat $def_file [dict values $sdc_files]]
if {$parasitics eq "spef"} {
  lappend inputs $spef_file
}
if {$parasitics eq "extract"} {
  lappend inputs $rules
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

set_thread_count $threads

if {[catch {

  # ------------------------------------------------------------------
  # Views
  # ------------------------------------------------------------------

  # Cell libraries go first, because the first one read sets the time
  # unit (ps) that the constraints are written in. The macros have a
  # typical view only, which serves both corners.
  set macros  {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}
  set lib_dir $platform/lib/NLDM
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    set corner_libs($corner) {}
    foreach vt {RVT LVT SLVT} {
      foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$group
        lappend corner_libs($corner) $lib_dir/asap7sc7p5t_$group
      }
    }
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
    foreach corner $corners {
      lappend corner_libs($corner) $lib_dir/$macro.lib
    }
  }

  # ------------------------------------------------------------------
  # Layout
  # ------------------------------------------------------------------

  read_def $def_file
  set block [ord::get_db_block]

  # ------------------------------------------------------------------
  # Sinks behind the mux
  # ------------------------------------------------------------------

  progress "sinks"

  # Walk the netlist from the mux output through repeaters and clock
  # gates. Every other input pin reached is a sink.
  lassign [split $root_pin /] root_inst_name root_term_name
  set root_inst [$block findInst $root_inst_name]
  if {$root_inst eq "NULL" || [$root_inst findITerm $root_term_name] eq "NULL"} {
    error "no root pin $root_pin"
  }
  set root_net [[$root_inst findITerm $root_term_name] getNet]
  if {$root_net eq "NULL"} {
    error "root pin $root_pin drives no net"
  }
  set tree_drivers [list $root_pin]
  set tree_nets {}
  set sink_pins {}
  set port_sinks {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach bterm [$net getBTerms] {
      lappend port_sinks [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output eq ""} {
        lappend sink_pins [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[$output getNet] ne "NULL"} {
        lappend tree_drivers [$inst getName]/[[$output getMTerm] getName]
        lappend pending [$output getNet]
      }
    }
  }

  # Each sink is a register clock pin, a macro clock pin or something
  # else. The database keeps the layout's escapes (g_slice\[0\]) and the
  # timer drops them, so sinks are compared by the timer's names.
  set registers {}
  set macro_pins {}
  set others {}
  set found {}
  set sink_of_cell {}
  foreach name $sink_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "sink $name is not known to the timer"
    }
    set full_name [get_full_name $pin]
    dict set found $full_name 1
    dict set sink_of_cell [get_full_name [get_cells -of_objects $pin]] $pin
    set inst [$block findInst [file dirname $name]]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $pin
    } elseif {[get_property $pin is_register_clock]} {
      lappend registers $pin
    } else {
      lappend others $pin
    }
  }

  # Every macro clock pin must hang on the core tree. Register clock
  # pins off the tree are judged per mode once the clocks are known.
  # The timer is asked once for each master which of its pins are
  # register clocks, because asking it for all registers takes a minute.
  set macro_clock_count 0
  set macros_off_tree {}
  set loose_registers {}
  set clock_terms {}
  set tree_sinks {}
  foreach name $sink_pins {
    dict set tree_sinks $name 1
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "is_clock == 1"] {
        incr macro_clock_count
        if {![dict exists $found [get_full_name $pin]]} {
          lappend macros_off_tree [get_full_name $pin]
        }
      }
      continue
    }
    set master_name [$master getName]
    if {![dict exists $clock_terms $master_name]} {
      set terms {}
      if {![$master isFiller]} {
        set pins [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "is_register_clock == 1"]
        set terms [lmap pin $pins {get_property $pin lib_pin_name}]
      }
      dict set clock_terms $master_name $terms
    }
    foreach term [dict get $clock_terms $master_name] {
      if {![dict exists $tree_sinks [$inst getName]/$term]} {
        lappend loose_registers [get_pins [$inst getName]/$term]
      }
    }
  }

  # ------------------------------------------------------------------
  # Port registers
  # ------------------------------------------------------------------

  progress "port registers"

  # Registers that the foreground and media inputs reach first, and
  # those that drive their outputs last. They are found before any mode
  # is read, so that no case analysis hides a path.
  set port_groups {}
  set port_cells_off_tree {}
  if {"balance" in $tables} {
    foreach {group pattern} {fg fg_* mem mem_*} {
      set inputs  [get_ports -quiet -filter "direction == input" $pattern]
      set outputs [get_ports -quiet -filter "direction == output" $pattern]
      if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        error "no $pattern input or output ports"
      }
      set ends [concat [get_fanout -flat -endpoints_only -from $inputs] \
                       [get_fanin -flat -startpoints_only -to $outputs]]
      set members {}
      foreach end $ends {
        set cell [get_cells -quiet -of_objects $end]
        if {[llength $cell] == 0} {
          continue
        }
        set cell_name [get_full_name $cell]
        if {[dict exists $sink_of_cell $cell_name]} {
          dict set members $cell_name [dict get $sink_of_cell $cell_name]
        } elseif {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
          dict set port_cells_off_tree $cell_name 1
        }
      }
      if {[dict size $members] == 0} {
        error "no register on the core tree serves the $pattern ports"
      }
      dict set port_groups $group [dict values $members]
    }
  }

  # ------------------------------------------------------------------
  # Modes and scenes
  # ------------------------------------------------------------------

  # One scene per mode and corner. Each mode takes its constraints right
  # after it is created, because the timer does not return to a mode
  # once another one has been made.
  # The constraints are read as before the clock tree and the clocks are
  # then propagated. The port delays so take no reference register, which
  # the port budget procedure would refuse in a second mode of the same
  # session, and no clock arrival depends on them.
  # The forwarded clock is removed again: at the port that defines it the
  # timer gives its source latency merged over the corners, and without
  # it the port shows the mode's clock itself.
  set scenes {}
  foreach mode $modes {
    progress "mode $mode"
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
      dict set scenes ${mode}_$corner [list $mode $corner]
    }
    read_sdc -mode $mode [dict get $sdc_files $mode]
    set forwarded [get_clocks -quiet $out_port]
    if {[llength $forwarded]} {
      delete_generated_clock $forwarded
    }
    set_propagated_clock [all_clocks]
  }

  # ------------------------------------------------------------------
  # Parasitics
  # ------------------------------------------------------------------

  progress "parasitics"

  # The clock nets are those of the tree and those behind the mux back to
  # the ports and registers that feed it
  set clock_nets $tree_nets
  set clock_drivers $tree_drivers
  set visited {}
  set pending [lmap iterm [$root_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    lappend clock_nets $net
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      lappend clock_drivers [$inst getName]/[[$driver getMTerm] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }

  # Keep the header and the clock nets of a SPEF file. No clock arrival
  # depends on a data net, and without their wires the timer spends its
  # time on the clocks alone.
  proc clock_spef {source_file target_file nets} {
    set handle [open $source_file]
    set text [read $handle]
    close $handle
    set first [string first "\n*D_NET " $text]
    if {$first < 0} {
      error "$source_file holds no nets"
    }
    set head [string range $text 0 $first]
    set wanted {}
    foreach net $nets {
      dict set wanted $net $net
    }
    set map_start [string first "*NAME_MAP" $head]
    if {$map_start >= 0} {
      foreach line [split [string range $head $map_start end] "\n"] {
        if {[scan $line "%s %s" index name] == 2 && [dict exists $wanted $name]} {
          dict set wanted $index $name
        }
      }
    }
    set handle [open $target_file w]
    puts -nonewline $handle $head
    set kept {}
    set position $first
    while {$position >= 0} {
      set next [string first "\n*D_NET " $text [expr {$position + 1}]]
      set last [expr {$next < 0 ? [string length $text] : $next}]
      set key ""
      scan [string range $text [expr {$position + 1}] [expr {$position + 200}]] "*D_NET %s" key
      if {[dict exists $wanted $key]} {
        puts -nonewline $handle [string range $text [expr {$position + 1}] $last]
        dict set kept [dict get $wanted $key] 1
      }
      set position $next
    }
    close $handle
    foreach net $nets {
      if {![dict exists $kept $net]} {
        error "clock net $net is not in $source_file"
      }
    }
  }

  source $platform/setRC.tcl
  set clock_net_names [lsort -unique [lmap net $clock_nets {$net getName}]]
  close [file tempfile clock_spef_file .spef]
  if {$parasitics eq "spef"} {
    clock_spef $spef_file $clock_spef_file $clock_net_names
    read_spef $clock_spef_file
    set parasitics_text "clock nets of SPEF [file tail $spef_file]"
  } elseif {$parasitics eq "extract"} {
    foreach net $clock_nets {
      if {[$net getWire] eq "NULL"} {
        error "clock net [$net getName] has no routing to extract"
      }
    }
    # A net named like an instance makes the SPEF reader take the net's
    # nodes for pins of that instance and drop the net, so such nets are
    # renamed in memory first. The extractor leaves the timer without
    # parasitics until they are read back from its SPEF.
    foreach net [$block getNets] {
      if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
      }
    }
    set clock_net_names [lsort -unique [lmap net $clock_nets {$net getName}]]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    close [file tempfile extracted_spef .spef]
    write_spef $extracted_spef
    clock_spef $extracted_spef $clock_spef_file $clock_net_names
    file delete $extracted_spef
    read_spef $clock_spef_file
    set parasitics_text "clock nets extracted with [file tail $rules]"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics_text "placement estimate, not for sign-off"
  }
  file delete $clock_spef_file

  # Every driver of a clock net must carry parasitics
  close [file tempfile annotation_file]
  report_parasitic_annotation -report_unannotated > $annotation_file
  set handle [open $annotation_file]
  set unannotated {}
  foreach line [split [read $handle] "\n"] {
    dict set unannotated [string trim $line] 1
  }
  close $handle
  file delete $annotation_file
  foreach driver $clock_drivers {
    set driver [get_full_name [get_pins $driver]]
    if {[dict exists $unannotated $driver]} {
      error "clock net driver $driver has no parasitics"
    }
  }

  # ------------------------------------------------------------------
  # Arrivals
  # ------------------------------------------------------------------

  progress "arrivals"

  # Arrivals of one pin in every scene, as {scene {clock {max_rise t
  # max_fall t min_rise t min_fall t}}}. A pin property holds only the
  # worst over all scenes, so each path at the pin is read instead. The
  # timer's text for a path tag starts with its index, scene, edge and
  # clock. The fall arrival includes the clock's falling edge at half
  # the period.
  proc scene_arrivals {pin} {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set arrivals {}
    foreach edge {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag  [$path tag]
          lassign $tag index scene transition clock
          if {![string is integer -strict $index] || ![dict exists $::scenes $scene]} {
            $paths finish
            error "path tag at [get_full_name $pin] not understood: $tag"
          }
          if {[string first "(clock" $tag] < 0} {
            continue
          }
          set time [sta::time_sta_ui [$path arrival]]
          set key  ${side}_$edge
          if {[dict exists $arrivals $scene $clock $key]} {
            set held [dict get $arrivals $scene $clock $key]
            set time [expr {$side eq "max" ? max($held, $time) : min($held, $time)}]
          }
          dict set arrivals $scene $clock $key $time
        }
        $paths finish
      }
    }
    return $arrivals
  }

  proc port_pin {name} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "no port $name"
    }
    return [sta::get_port_pin_error port $port]
  }

  # The clock latency report brings the clock arrivals of every scene up
  # to date, so that the paths above can be read
  report_clock_latency -scenes [get_scenes] > /dev/null
  progress "clock paths"
  set root_scenes [dict keys [scene_arrivals [get_pins $root_pin]]]
  foreach scene [dict keys $scenes] {
    if {$scene ni $root_scenes} {
      error "the timer gives no clock arrival at $root_pin in $scene"
    }
  }

  # The mode's own clock at each pin, in each scene. A pin that another
  # clock also reaches, or its own clock does not, is listed as foreign.
  set measured [concat $registers $macro_pins [get_pins $root_pin]]
  if {$out_port in $port_sinks} {
    lappend measured [port_pin $out_port]
  }

  # The input of the cell that drives the forwarded clock port
  set port_tap ""
  set port_driver ""
  if {$out_port in $port_sinks} {
    foreach iterm [[[$block findBTerm $out_port] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set port_driver [$iterm getInst]
      }
    }
    foreach iterm [$port_driver getITerms] {
      if {[$iterm isInputSignal]} {
        set port_tap [get_pins [$port_driver getName]/[[$iterm getMTerm] getName]]
      }
    }
    lappend measured $port_tap
  }
  set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
                   -filter "is_clock == 1"]
  set measured [concat $measured $loose_registers $gate_pins]
  set foreign {}
  foreach pin $measured {
    set name  [get_full_name $pin]
    set found_arrivals [scene_arrivals $pin]
    dict for {scene info} $scenes {
      set clocks {}
      if {[dict exists $found_arrivals $scene]} {
        set clocks [dict get $found_arrivals $scene]
      }
      dict for {clock times} $clocks {
        set arrival($scene,$name,$clock) $times
      }
      set pin_clocks($scene,$name) [dict keys $clocks]
      if {![dict exists $found $name]} {
        continue
      }
      set source [dict get $sources [lindex $info 0]]
      if {[dict keys $clocks] ne [list $source] || [dict size [dict get $clocks $source]] != 4} {
        dict lappend foreign $scene "$name ([join [dict keys $clocks] {, }])"
      }
    }
  }

  # A figure of one pin in one scene from the mode's clock, or another
  proc figure {scene pin key {source ""}} {
    if {$source eq ""} {
      set source [dict get $::sources [lindex [dict get $::scenes $scene] 0]]
    }
    set name [get_full_name $pin]
    if {![info exists ::arrival($scene,$name,$source)]} {
      return ""
    }
    set times $::arrival($scene,$name,$source)
    if {![dict exists $times $key]} {
      return ""
    }
    return [dict get $times $key]
  }

  # Latest and earliest of a set of pins, as {value pin}
  proc extremes {scene pins key} {
    set values {}
    foreach pin $pins {
      set time [figure $scene $pin $key]
      if {$time ne ""} {
        lappend values [list $time [get_full_name $pin]]
      }
    }
    set values [lsort -real -index 0 $values]
    return [list [lindex $values 0] [lindex $values end] [llength $values]]
  }

  # ------------------------------------------------------------------
  # Insertion delay and skew
  # ------------------------------------------------------------------

  progress "insertion"

  # Insertion delay is the latest rising arrival at a register or macro
  # clock pin, from the clock's edge at the PLL pin, with the derates of
  # the constraints on cells and wires. Skew is that latest arrival less the
  # earliest of the same late arrivals.
  set tree_figures {}
  set ahead_of_mux {}
  set off_tree {}
  dict for {scene info} $scenes {
    lassign $info mode corner
    set clock_period [get_property [get_clocks [dict get $sources $mode]] period]
    lassign [extremes $scene [concat $registers $macro_pins] max_rise] earliest latest count
    if {$count == 0} {
      continue
    }
    dict set tree_figures $scene latest       [lindex $latest 0]
    dict set tree_figures $scene latest_pin   [lindex $latest 1]
    dict set tree_figures $scene earliest     [lindex $earliest 0]
    dict set tree_figures $scene earliest_pin [lindex $earliest 1]
    dict set tree_figures $scene skew         [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    dict set tree_figures $scene mux          [figure $scene [get_pins $root_pin] max_rise]
    lassign [extremes $scene $macro_pins max_rise] earliest latest count
    if {$count} {
      dict set tree_figures $scene macro_latest   [lindex $latest 0]
      dict set tree_figures $scene macro_earliest [lindex $earliest 0]
    }
    lassign [extremes $scene [concat $registers $macro_pins] max_fall] earliest latest
    dict set tree_figures $scene fall [expr {[lindex $latest 0] - 0.5 * $clock_period}]

    # Registers that the mode's clock reaches ahead of the mux belong to
    # the mux itself; any other is a register off the core tree
    set ahead {}
    foreach pin $loose_registers {
      if {[figure $scene $pin max_rise] eq ""} {
        continue
      }
      if {[regexp {^u_clk_mux[./]} [get_full_name $pin]]} {
        lappend ahead $pin
      } elseif {$corner eq "slow"} {
        dict lappend off_tree $mode [get_full_name $pin]
      }
    }
    dict set ahead_of_mux $mode [llength $ahead]
    lassign [extremes $scene $ahead max_rise] earliest latest count
    if {$count} {
      dict set tree_figures $scene ahead_latest [lindex $latest 0]
    }
  }

  # ------------------------------------------------------------------
  # Forwarded clock against the port registers
  # ------------------------------------------------------------------

  # Late rising arrivals with the derates, the same figure as the
  # insertion delay
  set balance_figures {}
  if {"balance" in $tables} {
    if {$out_port ni $port_sinks} {
      error "$out_port is not on the core tree"
    }
    dict for {scene info} $scenes {
      lassign $info mode corner
      if {$mode ni $judged} {
        continue
      }
      set port_time [figure $scene [port_pin $out_port] max_rise]
      set tap_time  [figure $scene $port_tap max_rise]
      if {$port_time eq "" || $tap_time eq ""} {
        error "no arrival of [dict get $sources $mode] at $out_port or its driver in $scene"
      }
      set all_pins {}
      foreach group {fg mem all} {
        set pins [expr {$group eq "all" ? $all_pins : [dict get $port_groups $group]}]
        if {$group ne "all"} {
          set all_pins [concat $all_pins $pins]
        }
        set pins [lsort -unique $pins]
        set times {}
        foreach pin $pins {
          set time [figure $scene $pin max_rise]
          if {$time eq ""} {
            error "no arrival of [dict get $sources $mode] at port register [get_full_name $pin] in $scene"
          }
          lappend times $time
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set balance_figures $scene $group [list [llength $times] [tcl::mathfunc::min {*}$times] \
          $mean [tcl::mathfunc::max {*}$times] $tap_time $port_time [expr {$port_time - $mean}]]
      }
    }
  }

  # ------------------------------------------------------------------
  # Phases
  # ------------------------------------------------------------------

  progress "phases"

  # High phase is the falling arrival less the rising one, both late or
  # both early, whichever is shorter; the low phase is the rest of the
  # period, taken the same way. Only the functional modes are shown.
  proc phases {scene pin {source ""}} {
    if {$source eq ""} {
      set source [dict get $::sources [lindex [dict get $::scenes $scene] 0]]
    }
    set period [get_property [get_clocks $source] period]
    set high {}
    foreach side {max min} {
      set rise [figure $scene $pin ${side}_rise $source]
      set fall [figure $scene $pin ${side}_fall $source]
      if {$rise eq "" || $fall eq ""} {
        return ""
      }
      lappend high [expr {$fall - $rise}]
    }
    set short [tcl::mathfunc::min {*}$high]
    set long  [tcl::mathfunc::max {*}$high]
    return [list $short [expr {$period - $long}]]
  }

  # Shortest high and low phases over a set of pins, as {high pin low pin}
  proc shortest_phases {scene pins} {
    set high {1e9 ""}
    set low  {1e9 ""}
    foreach pin $pins {
      set widths [phases $scene $pin]
      if {$widths eq ""} {
        continue
      }
      if {[lindex $widths 0] < [lindex $high 0]} {
        set high [list [lindex $widths 0] [get_full_name $pin]]
      }
      if {[lindex $widths 1] < [lindex $low 0]} {
        set low [list [lindex $widths 1] [get_full_name $pin]]
      }
    }
    return [concat $high $low]
  }

  # The min_pulse_width tables of a Liberty cell's pin, as {high {index
  # values} low {index values}}, the larger value where conditions give
  # several. The timer reports no pulse width check at the clock gates,
  # so their tables are read here.
  proc liberty_pulse_tables {files cell_name pin_name} {
    foreach file $files {
      if {[file extension $file] ne ".lib"} {
        continue
      }
      set handle [open $file]
      set text [read $handle]
      close $handle
      set start [string first "cell ($cell_name)" $text]
      if {$start < 0} {
        continue
      }
      set end [string first "\n  cell (" $text [expr {$start + 1}]]
      set cell_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      set tables {}
      foreach group [lrange [split [string map [list "timing (" "\x01"] $cell_text] "\x01"] 1 end] {
        if {![regexp {timing_type\s*:\s*min_pulse_width\s*;} $group]
            || ![regexp {related_pin\s*:\s*"([^"]*)"} $group -> related] || $related ne $pin_name} {
          continue
        }
        foreach {pulse constraint} {high rise_constraint low fall_constraint} {
          set at [string first $constraint $group]
          if {$at < 0} {
            continue
          }
          set body [string range $group $at [string first "\}" $group $at]]
          if {![regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]
              || ![regexp {values\s*\([^"]*"([^"]*)"} $body -> values]} {
            error "$cell_name/$pin_name: $constraint not understood in $file"
          }
          set index  [split [string map {" " ""} $index] ,]
          set values [split [string map {" " ""} $values] ,]
          if {[dict exists $tables $pulse]} {
            set values [lmap held [lindex [dict get $tables $pulse] 1] value $values {expr {max($held, $value)}}]
          }
          dict set tables $pulse [list $index $values]
        }
      }
      if {[dict size $tables] == 0} {
        error "$cell_name/$pin_name has no min_pulse_width in $file"
      }
      return $tables
    }
    error "no Liberty file of this corner holds $cell_name"
  }

  # A table value at one slew, linear between the points and held at the
  # ends
  proc table_value {table slew} {
    lassign $table index values
    if {$slew <= [lindex $index 0]} {
      return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      if {$slew <= $x1} {
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
      }
    }
    return [lindex $values end]
  }

  # The larger clock slew at a pin in one scene
  proc scene_slew {scene pin} {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set slews {}
    foreach edge {rise fall} {
      lappend slews [$vertex slew_scenes_string $edge [sta::find_scenes $scene] max 0 4]
    }
    return [tcl::mathfunc::max {*}$slews]
  }

  # Liberty limits of the macro clock pins, read from their files
  proc liberty_limits {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set limits {}
    foreach key {min_pulse_width_high min_pulse_width_low min_period} {
      if {[regexp "\n\\s*$key\\s*:\\s*(\[0-9.\]+)" $text -> value]} {
        dict set limits $key $value
      }
    }
    if {[regexp {timing_type\s*:\s*min_pulse_width} $text]} {
      dict set limits min_pulse_width_arc 1
    }
    regexp {time_unit\s*:\s*"1([a-z]+)"} $text -> unit
    return [list $limits $unit]
  }

  set phase_figures {}
  set gate_checks {}
  if {"phases" in $tables} {
    dict for {scene info} $scenes {
      lassign $info mode corner
      if {$mode ni $judged} {
        continue
      }
      dict set phase_figures $scene mux [phases $scene [get_pins $root_pin]]
      if {$out_port in $port_sinks} {
        dict set phase_figures $scene port [phases $scene [port_pin $out_port]]
      }
      dict set phase_figures $scene registers [shortest_phases $scene $registers]
      dict set phase_figures $scene macros    [shortest_phases $scene $macro_pins]
      foreach pin $gate_pins {
        set name [get_full_name $pin]
        if {![info exists pin_clocks($scene,$name)]} {
          continue
        }
        set clocks $pin_clocks($scene,$name)
        if {[llength $clocks] != 1} {
          continue
        }
        lassign [phases $scene $pin [lindex $clocks 0]] high low
        set cell_name [get_property [get_cells -of_objects $pin] ref_name]
        set pulse_tables [liberty_pulse_tables $corner_libs($corner) $cell_name [get_property $pin lib_pin_name]]
        set slew [scene_slew $scene $pin]
        set limits {}
        foreach pulse {high low} {
          if {[dict exists $pulse_tables $pulse]} {
            dict set limits $pulse [table_value [dict get $pulse_tables $pulse] $slew]
          } else {
            dict set limits $pulse ""
          }
        }
        dict set gate_checks $scene $name [list [lindex $clocks 0] $high $low $slew $limits]
      }
    }
  }

} message]} {
  give_up $message
}

# ------------------------------------------------------------------
# Tables and verdict
# ------------------------------------------------------------------

set report_lines {}
proc say {{line ""}} {
  puts $line
  lappend ::report_lines $line
}

proc cell {value {format %.1f}} {
  if {$value eq ""} {
    return "-"
  }
  return [format $format $value]
}

proc corner_name {corner} {
  return [dict get $::corner_tags $corner]
}

# A script error here is no miss
if {[catch {

  set failures {}
  if {[llength $registers] == 0} {
    lappend failures "no register clock pin found behind $root_pin"
  }
  if {$macro_clock_count == 0} {
    lappend failures "the layout has no macro clock pins"
  }
  if {[llength $macros_off_tree]} {
    lappend failures "[llength $macros_off_tree] of $macro_clock_count macro clock pins are off the core tree, first [lindex $macros_off_tree 0]"
  }
  dict for {mode names} $off_tree {
    if {$mode in $judged} {
      lappend failures "[llength $names] registers on [dict get $sources $mode] are off the core tree, first [lindex $names 0]"
    }
  }
  dict for {scene names} $foreign {
    lassign [dict get $scenes $scene] mode corner
    if {$mode in $judged && $corner eq "slow"} {
      lappend failures "[llength $names] sinks lack an arrival of [dict get $sources $mode] alone in $scene, first [lindex $names 0]"
    }
  }

  say ""
  say "Core clock tree, $def_file, $parasitics_text"
  say [format "  %-34s %8d" "register clock pins" [llength $registers]]
  say [format "  %-34s %8d" "macro clock pins" [llength $macro_pins]]
  foreach mode $modes {
    if {[dict exists $ahead_of_mux $mode]} {
      say [format "  %-34s %8d" "registers ahead of the mux, $mode" [dict get $ahead_of_mux $mode]]
    }
  }
  say [format "  %-34s %8d" "other loads" [expr {[llength $others] + [llength $port_sinks]}]]
  foreach name [lrange [concat $port_sinks [lmap pin $others {get_full_name $pin}]] 0 4] {
    say "    other load $name"
  }
  dict for {scene names} $foreign {
    say "  $scene: [llength $names] sinks lack an arrival of their mode's clock alone, first [lindex $names 0]"
  }

  # Insertion delay and skew per scene
  say ""
  say "  Late rising arrivals in ps from the edge at the PLL pin (clk_pll_a full, clk_pll_b derated, scan_clk"
  say "  shift), with the constraints' derates. Insertion is the latest arrival at a register or macro clock"
  say "  pin, skew the latest less the earliest. Mux is the mux output, ahead the latest register ahead of"
  say "  the mux, fall max the latest falling arrival less half a period. Only full and derated at SS are judged."
  say ""
  set row "  %-8s %-6s %9s %9s %7s %7s %9s %9s %7s %9s  %s"
  say [format $row mode corner insertion earliest skew mux "macro max" "macro min" ahead "fall max" result]
  dict for {scene info} $scenes {
    lassign $info mode corner
    if {![dict exists $tree_figures $scene]} {
      say [format "  %-8s %-6s no sinks reached" $mode [corner_name $corner]]
      continue
    }
    set figures [dict get $tree_figures $scene]
    set result "not judged"
    if {$mode in $judged && $corner eq "slow"} {
      set insertion [dict get $figures latest]
      set skew      [dict get $figures skew]
      set result pass
      if {$insertion > $insertion_limit} {
        set result FAIL
        lappend failures [format "insertion delay %.1f ps over %.0f ps in %s" $insertion $insertion_limit $mode]
      }
      if {$skew > $skew_limit} {
        set result FAIL
        lappend failures [format "skew %.1f ps over %.0f ps in %s" $skew $skew_limit $mode]
      }
    }
    set values {}
    foreach key {latest earliest skew mux macro_latest macro_earliest ahead_latest fall} {
      lappend values [cell [expr {[dict exists $figures $key] ? [dict get $figures $key] : ""}]]
    }
    say [format $row $mode [corner_name $corner] {*}$values $result]
  }
  say [format "  %-15s %9.1f %9s %7.1f" limit $insertion_limit "" $skew_limit]
  say ""
  dict for {scene info} $scenes {
    lassign $info mode corner
    if {$mode in $judged && $corner eq "slow" && [dict exists $tree_figures $scene]} {
      say "  $mode latest sink   [dict get $tree_figures $scene latest_pin]"
      say "  $mode earliest sink [dict get $tree_figures $scene earliest_pin]"
    }
  }

  # Forwarded clock balance
  if {"balance" in $tables} {
    say ""
    say "Forwarded clock balance, $def_file, $parasitics_text"
    say "  Late rising arrivals in ps from the PLL pin, with the constraints' derates, at $out_port and at the"
    say "  clock pins of the registers that the fg_* and mem_* ports reach first or leave from last."
    say "  The difference is $out_port less the mean of the group. Driver in is the arrival at the input"
    say "  of [get_full_name $port_tap] ([[$port_driver getMaster] getName]), which drives the port. Reported, not judged."
    if {[dict size $port_cells_off_tree]} {
      say "  [dict size $port_cells_off_tree] port registers are off the core tree and left out, first [lindex [dict keys $port_cells_off_tree] 0]"
    }
    say ""
    set row "  %-8s %-6s %-5s %9s %9s %9s %9s %9s %12s %10s %6s  %s"
    say [format $row mode corner group registers earliest mean latest "driver in" $out_port difference bound result]
    dict for {scene groups} $balance_figures {
      lassign [dict get $scenes $scene] mode corner
      dict for {group values} $groups {
        lassign $values count earliest mean latest tap_time port_time difference
        set result [expr {abs($difference) <= $balance_bound ? "within" : "over"}]
        say [format $row $mode [corner_name $corner] $group $count {*}[lmap value \
               [list $earliest $mean $latest $tap_time $port_time $difference $balance_bound] {format %.1f $value}] $result]
      }
    }
  }

  # Phases and pulse widths
  if {"phases" in $tables} {
    say ""
    say "Clock phases, $def_file, $parasitics_text"
    say "  High phase is the falling arrival less the rising one, both late or both early, whichever is"
    say "  shorter; low phase is the period less the longer high phase. With the constraints' derates, in ps."
    say [format "  The requirement for the mux output is no phase under %.0f ps (half the full-rate period, 416.65 ps, rounded). Reported, not judged." $phase_floor]
    say ""
    say [format "  %-8s %-6s %-26s %8s %8s  %s" mode corner point high low "shortest at"]
    dict for {scene figures} $phase_figures {
      lassign [dict get $scenes $scene] mode corner
      foreach {key label} {mux "mux output" port "core_clk_out" registers "register clock pins" macros "macro clock pins"} {
        if {![dict exists $figures $key]} {
          continue
        }
        set values [dict get $figures $key]
        if {$key in {registers macros}} {
          lassign $values high high_pin low low_pin
          set where "high $high_pin, low $low_pin"
        } else {
          lassign $values high low
          set where [expr {$key eq "mux" ? $root_pin : $out_port}]
        }
        if {$key eq "mux" && ($high < $phase_floor || $low < $phase_floor)} {
          append where [format ", under %.0f" $phase_floor]
        }
        say [format "  %-8s %-6s %-26s %8s %8s  %s" $mode [corner_name $corner] $label [cell $high] [cell $low] $where]
      }
    }

    say ""
    say "  Clock gate phases against the min_pulse_width of their Liberty cell at the pin's slew, in ps"
    say ""
    set row "  %-8s %-6s %-36s %-10s %-5s %8s %7s %9s %8s"
    say [format $row mode corner pin clock pulse phase slew required margin]
    dict for {scene gates} $gate_checks {
      lassign [dict get $scenes $scene] mode corner
      dict for {name values} $gates {
        lassign $values clock high low slew limits
        foreach pulse {high low} {
          set phase    [expr {$pulse eq "high" ? $high : $low}]
          set required [dict get $limits $pulse]
          set margin   [expr {$required eq "" ? "" : $phase - $required}]
          say [format $row $mode [corner_name $corner] $name $clock $pulse [cell $phase] [cell $slew] \
                 [cell $required] [cell $margin]]
        }
      }
    }

    say ""
    say "  SRAM macro clock pins in their Liberty files (typical view only, so these are estimates)"
    say ""
    foreach macro $macros {
      lassign [liberty_limits $platform/lib/NLDM/$macro.lib] limits unit
      set parts {}
      foreach key {min_pulse_width_high min_pulse_width_low min_period} {
        if {[dict exists $limits $key]} {
          lappend parts "$key [dict get $limits $key] $unit"
        }
      }
      if {![dict exists $limits min_pulse_width_high] && ![dict exists $limits min_pulse_width_low] \
          && ![dict exists $limits min_pulse_width_arc]} {
        lappend parts "no min_pulse_width"
      }
      say [format "  %-22s %s" $macro [join $parts ", "]]
    }
  }

} message]} {
  give_up $message
}

if {$report_file ne "none"} {
  set handle [open $report_file w]
  puts $handle [join $report_lines "\n"]
  close $handle
}

foreach failure $failures {
  puts "check_clock_tree: FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_clock_tree: PASS ([join [lmap mode $modes {expr {$mode in $judged ? $mode : [continue]}}] {, }])"
exit 0
