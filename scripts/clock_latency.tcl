# clock insertion delay and skew at the port registers and the register files
# of a saved stage, at the slow and the fast corner.
#   STAGE_ODB     database
#   STAGE_SPEF    extracted parasitics (optional; else estimates from placement or routes)
#   PLATFORM_DIR  kit
#   PORT_LIMIT    largest distance of a port register from the mean arrival (ps)
#   MACRO_LIMIT   largest distance of a register file clock pin from it (ps)
#   STAGE_EDIT    script sourced before the measurement (optional)
#   SDC           functional constraints (optional; else constraints/func.sdc)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${tag}_* $lib_dir/asap7sc7p5t_*_SLVT_${tag}_*]] {
    if {![string match *FAKE* $lib]} { read_liberty -corner $corner $lib }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
read_db $::env(STAGE_ODB)
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(STAGE_EDIT)]} {
  source $::env(STAGE_EDIT)
}
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_SPEF)]} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(STAGE_SPEF) }
} else {
  estimate_parasitics -placement
}

set failures 0
proc verdict {ok message} {
  if {!$ok} { incr ::failures }
  puts [expr {$ok ? "PASS" : "FAIL"}]\ $message
}

# latency of a clock pin: the mean of its early and late rising arrival
proc latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2.0}
}

proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_clock]} { return $pin }
  }
  return ""
}

# registers of clk, and those on port paths
set registers {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeregfile* [get_property $cell ref_name]]} continue
  if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
  dict set registers [get_full_name $pin] $pin
}
set skip {clk pclk rst_n presetn scan_en scan_in* scan_out* apb_*}
set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set skipped 0
  foreach pattern $skip { if {[string match $pattern $name]} { set skipped 1 } }
  if {$skipped} continue
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only]
  } else {
    set ends [get_fanin -to $port -startpoints_only]
  }
  foreach end $ends {
    if {[get_property $end is_port]} continue
    set pin [clock_pin [get_cells -of_objects $end]]
    if {$pin ne "" && [dict exists $registers [get_full_name $pin]]} {
      dict set port_registers [get_full_name $pin] $pin
    }
  }
}
set macro_pins {}
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64"] {
  foreach name {wclk rclk} { lappend macro_pins [get_pins [get_full_name $cell]/$name] }
}
puts "clock_latency: [dict size $registers] registers on clk, [dict size $port_registers] on port paths,\
  [llength $macro_pins] register file clock pins"
verdict [expr {[dict size $registers] > 1000 && [dict size $port_registers] > 100 && [llength $macro_pins] == 20}] \
  "registers, port registers and register file pins found"

foreach corner {slow fast} {
  set times {}
  dict for {name pin} $registers {
    set time [latency $pin clk $corner]
    if {$time ne ""} { dict set times $name $time }
  }
  set values [dict values $times]
  verdict [expr {[llength $values] == [dict size $registers]}] \
    "$corner: [llength $values] of [dict size $registers] registers have a clk arrival"
  if {![llength $values]} continue
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%s: insertion delay mean %.1f ps, from %.1f to %.1f, skew %.1f ps" $corner $mean $low $high \
    [expr {$high - $low}]]

  set worst 0
  set worst_name ""
  set port_values {}
  dict for {name pin} $port_registers {
    if {![dict exists $times $name]} continue
    set time [dict get $times $name]
    lappend port_values $time
    if {abs($time - $mean) > $worst} { set worst [expr {abs($time - $mean)}]; set worst_name $name }
  }
  puts [format "%s: port registers from %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values]]
  verdict [expr {$worst <= $::env(PORT_LIMIT)}] [format "%s: port registers within %.1f ps of the mean\
    (limit %s), farthest %s" $corner $worst $::env(PORT_LIMIT) $worst_name]

  foreach pin $macro_pins {
    set time [latency $pin clk $corner]
    if {$time eq ""} {
      verdict 0 "$corner: [get_full_name $pin] has no clk arrival"
      continue
    }
    set offset [expr {$time - $mean}]
    verdict [expr {abs($offset) <= $::env(MACRO_LIMIT)}] [format "%s: %s at %.1f ps, %+.1f from the mean (limit %s)" \
      $corner [get_full_name $pin] $time $offset $::env(MACRO_LIMIT)]
  }
}
puts "clock_latency: [expr {$failures ? "FAIL ($failures failed)" : "PASS"}]"
if {$failures} { exit 1 }
