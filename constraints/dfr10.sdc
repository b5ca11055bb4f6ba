# uncertainty, drivers, derates and exceptions of every mode of dfr10; the
# mode's file creates clk and pclk before sourcing this file

set_units -time ps -capacitance fF

# clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# resets
# rst_n and presetn are asynchronous and each enters a three-flop synchroniser.
# Bound the wire to the first stage and drop its hold check, which has no
# meaning for an asynchronous edge.
set reset_bound 500
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# scan ports
# the tester's budget for the chains, at the mean arrival of the chain's shift
# clock: scan_in settles within 3 ns of an edge and holds until the edge
# itself, and scan_out is sampled 3 ns before the next edge and may change
# right after an edge.
set scan_input_max 3000
set scan_input_min 0
set scan_output_max 3000
set scan_output_min 0

# each chain shifts on one clock. The clock of a scan port is found from its
# first or last flop, through the port buffers and any hold buffers.
set ::scan_clock_registers {}
foreach clock {clk pclk} {
  foreach register [all_registers -clock $clock] {
    dict set ::scan_clock_registers [get_full_name $register] $clock
  }
}

proc scan_chain_clock {port} {
  set inward [expr {[get_property $port direction] eq "input"}]
  set net [get_nets -quiet [get_full_name $port]]
  for {set depth 0} {$depth < 16 && $net ne ""} {incr depth} {
    set step ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne [expr {$inward ? "input" : "output"}]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $::scan_clock_registers $cell]} {
        return [dict get $::scan_clock_registers $cell]
      }
      set step [get_pins -quiet -of_objects [get_cells $cell] -filter [expr {$inward ? "direction == output" : "direction == input"}]]
    }
    if {[llength $step] != 1} break
    set net [get_nets -quiet -of_objects $step]
  }
  return ""
}

# clk and pclk crossings
# every path between the clocks ends in the apb bridge: request, acknowledge,
# error and core reset levels into two-flop synchronisers, and held words that
# are sampled only after those levels have settled. Bound each path to one core
# period without clock latency, and drop the hold check, which an asynchronous
# capture cannot keep. The bridge is found at any depth, since dfr10_top holds
# dfr_top as u_dfr and its registers carry that prefix.
set crossing_bound 1000
set bridge_core_registers {}
foreach register [all_registers -clock clk] {
  if {[string match *u_apb_bridge.* [get_full_name $register]]} { lappend bridge_core_registers $register }
}
set bridge_apb_registers {}
foreach register [all_registers -clock pclk] {
  if {[string match *u_apb_bridge.* [get_full_name $register]]} { lappend bridge_apb_registers $register }
}
# an empty list would leave the exceptions below on every path from the clock
if {![llength $bridge_core_registers] || ![llength $bridge_apb_registers]} {
  error "no apb bridge registers found for the clk and pclk crossings"
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $bridge_core_registers
set_false_path -hold -from [get_clocks pclk] -to $bridge_core_registers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $bridge_apb_registers
set_false_path -hold -from [get_clocks clk] -to $bridge_apb_registers
