# constraints of one mode for the hand-off, which stand alone: the working
# constraints as the timer received them, with numbers for the port budgets
set mode [file rootname [file tail $::env(MODE_SDC)]]

# the block at the slow and the fast corner, extracted
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${corner}_* $lib_dir/asap7sc7p5t_*_SLVT_${corner}_*]] {
    if {![string match *FAKE* $lib]} { read_liberty -corner $corner $lib }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
read_db $::env(STAGE_ODB)
foreach corner {SS FF} { read_spef -corner $corner $::env(STAGE_SPEF) }

namespace eval handoff {
  variable entries {}
  variable used {}
  variable skipped [list [file normalize [info script]] /opt/signoff/*]
}

# the paragraph of a constraints file that holds a line, and its comment
# lines: a paragraph ends at a blank line outside a command
proc handoff::section {path line} {
  variable sections
  if {![info exists sections($path)]} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set found {}
    set command ""
    set first 0
    set notes {}
    for {set index 1} {$index <= [llength $lines]} {incr index} {
      set text [lindex $lines $index-1]
      if {$command eq ""} {
        if {[string trim $text] eq ""} {
          if {$first} { lappend found [list $first [expr {$index - 1}] $notes] }
          set first 0
          set notes {}
          continue
        }
        if {!$first} { set first $index }
        if {[regexp {^\s*#} $text]} {
          lappend notes [string trim $text]
          continue
        }
      }
      append command $text \n
      if {[info complete $command]} { set command "" }
    }
    if {$first} { lappend found [list $first [llength $lines] $notes] }
    set sections($path) $found
  }
  foreach entry $sections($path) {
    lassign $entry first last notes
    if {$line >= $first && $line <= $last} { return [list "$path:$first" $notes] }
  }
  return [list "$path:$line" {}]
}

# where in the constraints files a command was given, or nothing for a call
# from within the sign-off's procedures
proc handoff::origin {} {
  variable skipped
  set frames {}
  for {set level 1} {$level < [info frame] - 1} {incr level} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
    lappend frames [list [file normalize [dict get $frame file]] [dict get $frame line]]
  }
  if {![llength $frames]} { return "" }
  set file [lindex $frames end 0]
  foreach pattern $skipped {
    if {[string match $pattern $file]} { return "" }
  }
  foreach frame $frames {
    if {[lindex $frame 0] eq $file} { return [section {*}$frame] }
  }
}

# an argument as text: objects by name, everything else as given
proc handoff::text {value} {
  set pattern {^_[0-9a-f]+_p_(\w+)$}
  if {[catch {llength $value} count] || $count == 0} { return [list $value] }
  set kinds {}
  foreach item $value {
    if {![regexp $pattern $item -> kind]} { return [list $value] }
    switch -- $kind {
      Clock { dict lappend kinds get_clocks [get_name $item] }
      LibertyCell { dict lappend kinds get_lib_cells */[get_name $item] }
      Instance { dict lappend kinds get_cells [get_full_name $item] }
      Net { dict lappend kinds get_nets [get_full_name $item] }
      Pin - Term {
        if {[get_property $item is_port]} {
          dict lappend kinds get_ports [get_full_name $item]
        } else {
          dict lappend kinds get_pins [get_full_name $item]
        }
      }
      Port { dict lappend kinds get_ports [get_full_name $item] }
      default { error "handoff_sdc: no name for a $kind object" }
    }
  }
  if {[dict exists $kinds get_ports]} {
    dict set kinds get_ports [buses [dict get $kinds get_ports]]
  }
  set parts {}
  dict for {command names} $kinds {
    set line ""
    set rows {}
    foreach name [lsort -unique -dictionary $names] {
      if {[string length $line] + [string length $name] > 90} {
        lappend rows $line
        set line ""
      }
      append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend rows $line
    lappend parts "\[$command \{[join $rows " \\\n    "]\}\]"
  }
  if {[llength $parts] == 1} { return [lindex $parts 0] }
  return "\[concat [join $parts " "]\]"
}

# ports by bus where every bit of a bus is named
proc handoff::buses {names} {
  set bits {}
  set single {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict lappend bits $base $name
    } else {
      lappend single $name
    }
  }
  dict for {base members} $bits {
    if {[llength [lsort -unique $members]] == [llength [get_ports "$base\[*\]"]]} {
      lappend single "$base\[*\]"
    } else {
      lappend single {*}$members
    }
  }
  return $single
}

# each constraint command records itself before it runs
proc handoff::trace {command arguments} {
  variable entries
  variable references
  if {$command ni {set_input_delay set_output_delay}} { array unset references }
  set where [origin]
  if {$where ne ""} { lappend entries [list {*}$where $command $arguments] }
}
set constraint_commands {
  create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_sense set_sense set_ideal_network
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  group_path set_case_analysis set_logic_zero set_logic_one set_disable_timing set_timing_derate
  set_driving_cell set_drive set_input_transition set_load set_port_fanout_number set_fanout_load
  set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width set_max_time_borrow
  set_clock_gating_check set_data_check set_operating_conditions set_wire_load_model
  set_wire_load_mode set_max_area
}
foreach command $constraint_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::run_$command
  proc ::$command {args} [format {
    handoff::trace %1$s $args
    uplevel 1 [list ::handoff::run_%1$s {*}$args]
  } $command]
}

# The sign-off's at_mean_arrival times every register of the clock at each
# call, and the shift mode calls it once a scan port, which took ten minutes.
# Its answer is kept until a constraint that can move the clock arrivals is
# given.
proc handoff::keep_references {args} {
  if {[info commands ::at_mean_arrival] eq ""} return
  if {[string match *handoff::* [info body ::at_mean_arrival]]} return
  catch {rename ::handoff::run_at_mean_arrival ""}
  array unset ::handoff::references
  rename ::at_mean_arrival ::handoff::run_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    if {![info exists ::handoff::references($clock)]} {
      set ::handoff::references($clock) [uplevel 1 [list ::handoff::run_at_mean_arrival $clock]]
    }
    return $::handoff::references($clock)
  }
}
trace add execution source leave handoff::keep_references

# the mode as the sign-off reads it, on the built clock trees
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(MODE_SDC)

# rising-edge arrival of a clock at a register, earliest and latest
proc handoff::arrival {clock pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "handoff_sdc: no rising arrival of [get_name $clock] at [get_full_name $pin] at $corner"
  }
  set rise [lindex [$clock waveform] 0]
  list [expr {$early - $rise}] [expr {$late - $rise}]
}

# A port delay against a reference register counts from that register's
# clock arrival. As a number from the clock port, an input leaves the outside
# register as late as the latest arrival at SS and as early as the earliest
# at FF, and an output is captured outside as early as the earliest arrival
# at SS and as late as the latest at FF. The timer's credit for the common
# clock path between an output's register and the reference is not carried,
# which leaves the outputs some 10 to 15 ps pessimistic.
# Each delay comes back as its words and its ports, so that ports with the
# same delay share one command.
proc handoff::resolved {command arguments} {
  variable used
  set options {}
  set values {}
  set reference ""
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -reference_pin { set reference [lindex $arguments [incr index]] }
      -clock {
        set clock [lindex [get_clocks [lindex $arguments [incr index]]] 0]
        lappend options -clock [text $clock]
      }
      -max - -min { lappend sides $word }
      -clock_fall { error "handoff_sdc: a falling reference edge is not resolved" }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {$reference eq ""} { return [list [list [line $command $arguments] {}]] }
  lassign $values delay objects
  if {![llength $sides]} { set sides {-max -min} }
  set found {}
  set key [list [get_name $clock] [get_full_name $reference]]
  if {![dict exists $used {*}$key]} {
    foreach corner {SS FF} { dict set used {*}$key $corner [arrival $clock $reference $corner] }
  }
  foreach side $sides {
    lassign [dict get $used {*}$key [expr {$side eq "-max" ? "SS" : "FF"}]] early late
    switch -- $command,$side {
      set_input_delay,-max { set number [expr {$delay + $late}] }
      set_input_delay,-min { set number [expr {$delay + $early}] }
      set_output_delay,-max { set number [expr {$delay - $early}] }
      set_output_delay,-min { set number [expr {$delay - $late}] }
    }
    lappend found [list [join [list $command {*}$options $side [format %.1f $number]]] $objects]
  }
  return $found
}

proc handoff::line {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {[string match -* $argument] && ![string is double -strict $argument]} {
      lappend words $argument
    } else {
      lappend words [text $argument]
    }
  }
  join $words
}

# the lines of each paragraph of the working files, in their order
set paragraphs {}
set clocks_propagated 0
foreach entry $handoff::entries {
  lassign $entry where notes command arguments
  if {![dict exists $paragraphs $where]} { dict set paragraphs $where [list $notes {}] }
  if {$command in {set_input_delay set_output_delay}} {
    set found [handoff::resolved $command $arguments]
  } else {
    set found [list [list [handoff::line $command $arguments] {}]]
  }
  lassign [dict get $paragraphs $where] notes lines
  foreach pair $found {
    lassign $pair words objects
    set index [lsearch -exact -index 0 $lines $words]
    if {[llength $objects] && $index >= 0} {
      lset lines $index 1 [concat [lindex $lines $index 1] $objects]
    } else {
      lappend lines [list $words $objects]
    }
  }
  dict set paragraphs $where [list $notes $lines]
  if {$command eq "set_propagated_clock"} { set clocks_propagated 1 }
}

with_output_to_variable units { report_units }
regexp -line {^\s*time\s+1(\w+)} $units -> time_unit
regexp -line {^\s*capacitance\s+1(\w+)} $units -> capacitance_unit
set text "# [[ord::get_db_block] getName] constraints, $mode mode, written by flow/handoff_sdc.tcl from $::env(MODE_SDC)\n"
if {[dict size $handoff::used]} {
  append text "# port delays count from the clock ports. Each holds the clock arrival at the\n"
  append text "# register that the working constraints refer it to: an input's -max the latest\n"
  append text "# at SS, its -min the earliest at FF, an output's -max the earliest at SS and its\n"
  append text "# -min the latest at FF. Setup at SS and hold at FF are timed as the working\n"
  append text "# constraints time them. At the other corner each bound is off by the\n"
  append text "# difference in clock arrival between the corners.\n"
  dict for {clock pins} $handoff::used {
    dict for {pin corners} $pins {
      append text [format "# %s at %s: %.1f to %.1f ps at SS, %.1f to %.1f ps at FF\n" $clock $pin \
        {*}[dict get $corners SS] {*}[dict get $corners FF]]
    }
  }
}
append text "\nset_units -time $time_unit -capacitance $capacitance_unit\n"
dict for {where paragraph} $paragraphs {
  lassign $paragraph notes lines
  append text \n
  foreach note $notes { append text $note \n }
  foreach pair $lines {
    lassign $pair words objects
    if {[llength $objects]} {
      append text "$words [handoff::text $objects]\n"
    } else {
      append text $words \n
    }
  }
}
if {!$clocks_propagated} {
  append text "\n# the clock trees are built\nset_propagated_clock \[all_clocks\]\n"
}

set file [open $::env(VIEW_SDC) w]
puts -nonewline $file $text
close $file
puts "handoff_sdc: [llength $handoff::entries] commands written to $::env(VIEW_SDC)"
