# ------------------------------------------------------------------
# handoff_constraints.tcl: stand-alone constraints of one mode
# ------------------------------------------------------------------

set mode $::env(PNR_MODE)
set stage_corners {slow fast}
source flow/setup.tcl
set modes [list $mode]
load_stage final

# The committed constraints, read as sign-off reads them, set the port
# references that the written file names
set ::clock_tree_built 1
read_modes [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing]

# ------------------------------------------------------------------
# Expansion of the committed text
# ------------------------------------------------------------------

# The committed files are run again in a second interpreter, command by
# command, so that comments stay in place. Variables, arithmetic and
# branches are resolved there. Object queries come back as their own
# text, marked with a leading \x01, and constraint commands write
# themselves out with those queries and plain numbers.
set query_mark \x01
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                    all_inputs all_outputs all_clocks all_registers}
set sdc_commands   {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
                    set_clock_latency set_clock_transition set_clock_groups set_clock_sense
                    set_timing_derate set_driving_cell set_load set_input_transition
                    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                    set_multicycle_path set_case_analysis set_disable_timing set_max_transition
                    set_max_capacitance set_max_fanout group_path}
set expander [interp create]
$expander eval [list set ::clock_tree_built 1]
$expander eval [list set ::query_mark $query_mark]
$expander eval {
  proc query {command args} {
    set words [list $command]
    foreach word $args {
      if {[string index $word 0] eq $::query_mark} {
        lappend words [string range $word 1 end]
      } else {
        lappend words [list [regsub -all {\s+} [string trim $word] " "]]
      }
    }
    return "$::query_mark\[[join $words " "]\]"
  }
}
foreach command $query_commands {
  interp alias $expander $command $expander query $command
}

# A constraint writes itself into the output text
proc emit_constraint {command args} {
  set words [list $command]
  foreach word $args {
    if {[string index $word 0] eq $::query_mark} {
      lappend words [string range $word 1 end]
    } elseif {[string first $::query_mark $word] >= 0} {
      error "$command: an argument mixes an object query with other text: $word"
    } elseif {[string is double -strict $word] && [regexp {\.\d{4,}} $word]} {
      lappend words [regsub {\.?0+$} [format %.3f $word] ""]
    } else {
      lappend words [list [regsub -all {\s+} [string trim $word] " "]]
    }
  }
  append ::output_text [join $words " "] \n
}
foreach command $sdc_commands {
  $expander alias $command emit_constraint $command
}

# Queries that decide a branch run on the loaded layout
proc run_query {command args} {
  set words [lmap word $args {
    if {[string index $word 0] eq $::query_mark} {
      uplevel #0 [list subst [string range $word 1 end]]
    } else {
      set word
    }
  }]
  uplevel #0 [list $command {*}$words]
}
$expander alias get_fanout run_query get_fanout

# The port reference is the register clock pin that the sign-off helper
# picks on this layout, with both corners loaded
proc port_reference {clock} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "no reference pin for $clock: the clocks are not propagated"
  }
  set pin [lindex $words $index+1]
  lset words $index+1 "$::query_mark\[get_pins [list [get_full_name $pin]]\]"
  return $words
}
$expander alias at_mean_arrival port_reference

# ------------------------------------------------------------------
# Text walk
# ------------------------------------------------------------------

proc expand_text {text} {
  set pending ""
  set at_start 1
  foreach line [split $text \n] {
    if {$pending ne ""} {
      append pending \n $line
    } elseif {[regexp {^\s*$} $line]} {
      if {![regexp {\n\n$} $::output_text]} {
        append ::output_text \n
      }
      continue
    } elseif {[regexp {^\s*#} $line]} {
      set comment [string trimleft $line]
      if {$at_start && [regexp {^# -{20,}$} $comment]} {
        set at_start [expr {$at_start == 1 ? 2 : 0}]
        continue
      }
      if {$at_start != 2} {
        append ::output_text $comment \n
        set at_start 0
      }
      continue
    } else {
      set pending $line
    }
    set at_start 0
    if {[info complete $pending\n] && ![regexp {\\$} $pending]} {
      expand_command [string trim $pending]
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "incomplete command at the end of the text: $pending"
  }
}

proc expand_command {command} {
  set name [lindex [regexp -inline {^\S+} $command] 0]
  switch -- $name {
    if {
      set words [lrange $command 1 end]
      while {[llength $words] > 0} {
        if {[lindex $words 0] eq "else"} {
          expand_text [lindex $words 1]
          return
        }
        if {[$::expander eval [list expr [lindex $words 0]]]} {
          expand_text [lindex $words 1]
          return
        }
        set words [lrange $words 2 end]
        if {[lindex $words 0] eq "elseif"} {
          set words [lrange $words 1 end]
        }
      }
    }
    source {
      set path [string trim [$::expander eval [list subst [regsub {^source\s+} $command {}]]]]
      # The sign-off helpers stay out, since port_reference answers for them
      if {[string match /opt/signoff/* $path]} {
        return
      }
      expand_file $path
    }
    default {
      $::expander eval $command
    }
  }
}

proc expand_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set previous [$::expander eval {info script}]
  $::expander eval [list info script $path]
  expand_text $text
  $::expander eval [list info script $previous]
}

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

set mode_titles {full {full-rate mode} derated {derated mode} shift {scan shift mode}}
set sdc_name lre_$mode.sdc
set output_text ""
expand_file $sdc_dir/$sdc_name

set rule "# [string repeat - 66]"
set header [join [list $rule "# $sdc_name: [dict get $mode_titles $mode], generated by flow/handoff_constraints.tcl" $rule] \n]
append header \n\n
append header "# Expanded from the committed constraints of this mode on the routed\n"
append header "# layout. Each port reference is the register clock pin nearest the\n"
append header "# mean clock arrival at both corners.\n"

file mkdir $::env(HANDOFF_DIR)/sdc
set channel [open $::env(HANDOFF_DIR)/sdc/$sdc_name w]
puts -nonewline $channel $header\n[string trimleft $output_text \n]
close $channel
