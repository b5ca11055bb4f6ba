# functional mode: core clock at 1.0 GHz, apb clock at 100 MHz, ten-context level dfr10

set core_period 1000
set apb_period 10000

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# apb clock
create_clock -name pclk -period $apb_period [get_ports pclk]

# scan enable
# held low for sign-off. The flow leaves it free and times it as a core input
# (at the end of this file), so that repair buffers its net.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/dfr10.sdc

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# lanes from the gearbox, west
set lane_inputs [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay {*}$core_clock -max 400 $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs

# fec decoder, north
set fec_inputs [get_ports {fec_rx_data[*] fec_rx_valid fec_rx_sof}]
set fec_outputs [get_ports {fec_tx_data[*] fec_tx_valid fec_tx_sof}]
set_input_delay {*}$core_clock -max 650 $fec_inputs
set_input_delay {*}$core_clock -min 0 $fec_inputs
set_output_delay {*}$core_clock -max 650 $fec_outputs
set_output_delay {*}$core_clock -min 0 $fec_outputs

# egress to the packet processor, east
set egress_inputs [get_ports egress_ready]
set egress_outputs [get_ports {egress_data[*] egress_valid egress_context[*] egress_sop egress_first[*]
  egress_eop egress_last[*] egress_error egress_cbr}]
set_input_delay {*}$core_clock -max 550 $egress_inputs
set_input_delay {*}$core_clock -min 0 $egress_inputs
set_output_delay {*}$core_clock -max 550 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs

# apb, south
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan enable, south, in the flow alone
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_clock -max 300 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}

# scan ports, south
# with scan_en low the chains carry no test data, so the scan ports are
# bounded like asynchronous ports for sign-off. The flow times them against
# their chain's clock with the shift mode's hold budget, so that hold repair
# covers the chains' ends; their setup budget here is that of scan_en.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set scan_bound 2000
  set_max_delay $scan_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay $scan_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
  foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set clock [scan_chain_clock $port]
    if {$clock eq ""} continue
    if {![info exists references($clock)]} {
      set references($clock) [at_mean_arrival $clock]
    }
    set reference $references($clock)
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$reference -max 300 $port
      set_input_delay {*}$reference -min $scan_input_min $port
    } else {
      set_output_delay {*}$reference -max 300 $port
      set_output_delay {*}$reference -min $scan_output_min $port
    }
  }
}
