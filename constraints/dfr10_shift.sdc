# scan shift: both clocks at 10 ns, scan_en high, ten-context level dfr10

set core_period 10000
set apb_period 10000

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# apb clock
create_clock -name pclk -period $apb_period [get_ports pclk]

# scan enable
# scan_en is held high to time the chains as they shift
set_case_analysis 1 [get_ports scan_en]

source constraints/dfr10.sdc
source /opt/signoff/sdc.tcl

# scan ports, south
# each chain's ends are timed against its own shift clock with the tester's
# budget, hold included.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set clock [scan_chain_clock $port]
  if {$clock eq ""} {
    error "shift: no scan flop found behind [get_full_name $port]"
  }
  if {![info exists references($clock)]} {
    set references($clock) [at_mean_arrival $clock]
  }
  set reference $references($clock)
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$reference -max $scan_input_max $port
    set_input_delay {*}$reference -min $scan_input_min $port
  } else {
    set_output_delay {*}$reference -max $scan_output_max $port
    set_output_delay {*}$reference -min $scan_output_min $port
  }
}

# functional ports
# while the chains shift, the functional ports carry no data. They are
# bounded like asynchronous ports in place of the functional budgets.
set port_bound 2000
set functional_inputs [get_ports {lane_data[*] lane_valid[*] fec_rx_data[*] fec_rx_valid fec_rx_sof
  egress_ready apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set functional_outputs [get_ports {fec_tx_data[*] fec_tx_valid fec_tx_sof egress_data[*] egress_valid
  egress_context[*] egress_sop egress_first[*] egress_eop egress_last[*] egress_error egress_cbr
  apb_prdata[*] apb_pready apb_pslverr}]
set_max_delay $port_bound -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay $port_bound -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
