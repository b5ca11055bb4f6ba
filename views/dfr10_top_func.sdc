# dfr10_top constraints, dfr10_func mode, written by flow/handoff_sdc.tcl from constraints/dfr10_func.sdc
# port delays count from the clock ports. Each holds the clock arrival at the
# register that the working constraints refer it to: an input's -max the latest
# at SS, its -min the earliest at FF, an output's -max the earliest at SS and its
# -min the latest at FF. Setup at SS and hold at FF are timed as the working
# constraints time them. At the other corner each bound is off by the
# difference in clock arrival between the corners.
# clk at u_dfr.g_tributary[9].u_tributary_accumulator.g_slot[0].g_byte[8].byte_kept[2]$_DFF_P_/CLK: 275.7 to 322.8 ps at SS, 164.7 to 191.2 ps at FF
# pclk at u_dfr.u_apb_bridge.write_data_hold[3]$_DFF_P_/CLK: 97.9 to 119.0 ps at SS, 54.5 to 65.0 ps at FF

set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 1000 [get_ports {clk}]

# apb clock
create_clock -name pclk -period 10000 [get_ports {pclk}]

# scan enable
# held low for sign-off. The flow leaves it free and times it as a core input
# (at the end of this file), so that repair buffers its net.
set_case_analysis 0 [get_ports {scan_en}]

# clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {apb_paddr[*] apb_penable apb_psel apb_pwdata[*] apb_pwrite clk egress_ready fec_rx_data[*] \
    fec_rx_sof fec_rx_valid lane_data[*] lane_valid[*] pclk presetn rst_n scan_en scan_in[*]}]
set_load 5 [get_ports {apb_prdata[*] apb_pready apb_pslverr egress_cbr egress_context[*] egress_data[*] egress_eop \
    egress_error egress_first[*] egress_last[*] egress_sop egress_valid fec_tx_data[*] \
    fec_tx_sof fec_tx_valid scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64}]

# resets
# rst_n and presetn are asynchronous and each enters a three-flop synchroniser.
# Bound the wire to the first stage and drop its hold check, which has no
# meaning for an asynchronous edge.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n}]
set_false_path -hold -from [get_ports {rst_n}]
set_max_delay 500 -ignore_clock_latency -from [get_ports {presetn}]
set_false_path -hold -from [get_ports {presetn}]

# clk and pclk crossings
# every path between the clocks ends in the apb bridge: request, acknowledge,
# error and core reset levels into two-flop synchronisers, and held words that
# are sampled only after those levels have settled. Bound each path to one core
# period without clock latency, and drop the hold check, which an asynchronous
# capture cannot keep. The bridge is found at any depth, since dfr10_top holds
# dfr_top as u_dfr and its registers carry that prefix.
# an empty list would leave the exceptions below on every path from the clock
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {pclk}] -to [get_cells {u_dfr.u_apb_bridge.access_address[2]$_DFF_P_ u_dfr.u_apb_bridge.access_address[3]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_address[4]$_DFF_P_ u_dfr.u_apb_bridge.access_address[5]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_address[6]$_DFF_P_ u_dfr.u_apb_bridge.access_address[7]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_address[8]$_DFF_P_ u_dfr.u_apb_bridge.access_address[9]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_address[10]$_DFF_P_ u_dfr.u_apb_bridge.access_address[11]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_valid$_SDFF_PP0_ u_dfr.u_apb_bridge.access_write$_DFF_P_ \
    u_dfr.u_apb_bridge.access_write_data[0]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_write_data[1]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_write_data[2]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_write_data[3]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_write_data[4]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_write_data[7]$_DFF_P_ \
    u_dfr.u_apb_bridge.acknowledge_level$_SDFFE_PP0P_ u_dfr.u_apb_bridge.error_level$_DFFE_PP_ \
    u_dfr.u_apb_bridge.read_data_hold[0]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[1]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[2]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[3]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[4]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[5]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[6]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[7]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[8]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[9]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[10]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[11]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[12]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[13]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[14]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[15]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[16]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[17]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[18]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[19]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[20]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[21]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[22]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[23]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[24]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[25]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[26]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[27]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[28]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[29]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[30]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[31]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_return$_SDFF_PP0_ u_dfr.u_apb_bridge.request_seen_low$_SDFFE_PP0P_ \
    u_dfr.u_apb_bridge.request_settled[0]$_DFF_P_ \
    u_dfr.u_apb_bridge.request_settled[1]$_SDFF_PP0_ \
    u_dfr.u_apb_bridge.u_request_sync.stage1$_SDFF_PP0_ \
    u_dfr.u_apb_bridge.u_request_sync.stage2$_SDFF_PP0_}]
set_false_path -hold -from [get_clocks {pclk}] -to [get_cells {u_dfr.u_apb_bridge.access_address[2]$_DFF_P_ u_dfr.u_apb_bridge.access_address[3]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_address[4]$_DFF_P_ u_dfr.u_apb_bridge.access_address[5]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_address[6]$_DFF_P_ u_dfr.u_apb_bridge.access_address[7]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_address[8]$_DFF_P_ u_dfr.u_apb_bridge.access_address[9]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_address[10]$_DFF_P_ u_dfr.u_apb_bridge.access_address[11]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_valid$_SDFF_PP0_ u_dfr.u_apb_bridge.access_write$_DFF_P_ \
    u_dfr.u_apb_bridge.access_write_data[0]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_write_data[1]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_write_data[2]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_write_data[3]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_write_data[4]$_DFF_P_ \
    u_dfr.u_apb_bridge.access_write_data[7]$_DFF_P_ \
    u_dfr.u_apb_bridge.acknowledge_level$_SDFFE_PP0P_ u_dfr.u_apb_bridge.error_level$_DFFE_PP_ \
    u_dfr.u_apb_bridge.read_data_hold[0]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[1]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[2]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[3]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[4]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[5]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[6]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[7]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[8]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[9]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[10]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[11]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[12]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[13]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[14]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[15]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[16]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[17]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[18]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[19]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[20]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[21]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[22]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[23]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[24]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[25]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[26]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[27]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[28]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[29]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_data_hold[30]$_DFF_P_ u_dfr.u_apb_bridge.read_data_hold[31]$_DFF_P_ \
    u_dfr.u_apb_bridge.read_return$_SDFF_PP0_ u_dfr.u_apb_bridge.request_seen_low$_SDFFE_PP0P_ \
    u_dfr.u_apb_bridge.request_settled[0]$_DFF_P_ \
    u_dfr.u_apb_bridge.request_settled[1]$_SDFF_PP0_ \
    u_dfr.u_apb_bridge.u_request_sync.stage1$_SDFF_PP0_ \
    u_dfr.u_apb_bridge.u_request_sync.stage2$_SDFF_PP0_}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk}] -to [get_cells {u_dfr.u_apb_bridge.acknowledge_seen$_SDFF_PP0_ u_dfr.u_apb_bridge.address_hold[2]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_hold[3]$_DFF_P_ u_dfr.u_apb_bridge.address_hold[4]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_hold[5]$_DFF_P_ u_dfr.u_apb_bridge.address_hold[6]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_hold[7]$_DFF_P_ u_dfr.u_apb_bridge.address_hold[8]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_hold[9]$_DFF_P_ u_dfr.u_apb_bridge.address_hold[10]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_hold[11]$_DFF_P_ u_dfr.u_apb_bridge.address_in[2]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_in[3]$_DFF_P_ u_dfr.u_apb_bridge.address_in[4]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_in[5]$_DFF_P_ u_dfr.u_apb_bridge.address_in[6]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_in[7]$_DFF_P_ u_dfr.u_apb_bridge.address_in[8]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_in[9]$_DFF_P_ u_dfr.u_apb_bridge.address_in[10]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_in[11]$_DFF_P_ u_dfr.u_apb_bridge.answered$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[0]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[1]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[2]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[3]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[4]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[5]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[6]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[7]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[8]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[9]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[10]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[11]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[12]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[13]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[14]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[15]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[16]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[17]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[18]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[19]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[20]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[21]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[22]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[23]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[24]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[25]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[26]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[27]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[28]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[29]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[30]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[31]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_pready$_DFF_P_ u_dfr.u_apb_bridge.apb_pslverr$_DFF_P_ \
    u_dfr.u_apb_bridge.core_reset_seen$_DFFE_PP_ u_dfr.u_apb_bridge.enable_in$_DFF_P_ \
    u_dfr.u_apb_bridge.error_sampled$_DFFE_PP_ u_dfr.u_apb_bridge.request_level$_DFFE_PP_ \
    u_dfr.u_apb_bridge.select_in$_DFF_P_ \
    u_dfr.u_apb_bridge.u_acknowledge_sync.stage1$_SDFF_PP0_ \
    u_dfr.u_apb_bridge.u_acknowledge_sync.stage2$_SDFF_PP0_ \
    u_dfr.u_apb_bridge.u_core_reset_sync.stage1$_DFF_P_ \
    u_dfr.u_apb_bridge.u_core_reset_sync.stage2$_DFF_P_ \
    u_dfr.u_apb_bridge.wait_count[0]$_DFFE_PP_ u_dfr.u_apb_bridge.wait_count[1]$_DFFE_PP_ \
    u_dfr.u_apb_bridge.write_data_hold[0]$_DFF_P_ u_dfr.u_apb_bridge.write_data_hold[1]$_DFF_P_ \
    u_dfr.u_apb_bridge.write_data_hold[2]$_DFF_P_ u_dfr.u_apb_bridge.write_data_hold[3]$_DFF_P_ \
    u_dfr.u_apb_bridge.write_data_hold[4]$_DFF_P_ u_dfr.u_apb_bridge.write_data_hold[7]$_DFF_P_ \
    u_dfr.u_apb_bridge.write_data_in[0]$_DFF_P_ u_dfr.u_apb_bridge.write_data_in[1]$_DFF_P_ \
    u_dfr.u_apb_bridge.write_data_in[2]$_DFF_P_ u_dfr.u_apb_bridge.write_data_in[3]$_DFF_P_ \
    u_dfr.u_apb_bridge.write_data_in[4]$_DFF_P_ u_dfr.u_apb_bridge.write_data_in[7]$_DFF_P_ \
    u_dfr.u_apb_bridge.write_hold$_DFF_P_ u_dfr.u_apb_bridge.write_in$_DFF_P_}]
set_false_path -hold -from [get_clocks {clk}] -to [get_cells {u_dfr.u_apb_bridge.acknowledge_seen$_SDFF_PP0_ u_dfr.u_apb_bridge.address_hold[2]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_hold[3]$_DFF_P_ u_dfr.u_apb_bridge.address_hold[4]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_hold[5]$_DFF_P_ u_dfr.u_apb_bridge.address_hold[6]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_hold[7]$_DFF_P_ u_dfr.u_apb_bridge.address_hold[8]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_hold[9]$_DFF_P_ u_dfr.u_apb_bridge.address_hold[10]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_hold[11]$_DFF_P_ u_dfr.u_apb_bridge.address_in[2]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_in[3]$_DFF_P_ u_dfr.u_apb_bridge.address_in[4]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_in[5]$_DFF_P_ u_dfr.u_apb_bridge.address_in[6]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_in[7]$_DFF_P_ u_dfr.u_apb_bridge.address_in[8]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_in[9]$_DFF_P_ u_dfr.u_apb_bridge.address_in[10]$_DFF_P_ \
    u_dfr.u_apb_bridge.address_in[11]$_DFF_P_ u_dfr.u_apb_bridge.answered$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[0]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[1]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[2]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[3]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[4]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[5]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[6]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[7]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[8]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[9]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[10]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[11]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[12]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[13]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[14]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[15]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[16]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[17]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[18]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[19]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[20]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[21]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[22]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[23]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[24]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[25]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[26]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[27]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[28]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[29]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_prdata[30]$_DFF_P_ u_dfr.u_apb_bridge.apb_prdata[31]$_DFF_P_ \
    u_dfr.u_apb_bridge.apb_pready$_DFF_P_ u_dfr.u_apb_bridge.apb_pslverr$_DFF_P_ \
    u_dfr.u_apb_bridge.core_reset_seen$_DFFE_PP_ u_dfr.u_apb_bridge.enable_in$_DFF_P_ \
    u_dfr.u_apb_bridge.error_sampled$_DFFE_PP_ u_dfr.u_apb_bridge.request_level$_DFFE_PP_ \
    u_dfr.u_apb_bridge.select_in$_DFF_P_ \
    u_dfr.u_apb_bridge.u_acknowledge_sync.stage1$_SDFF_PP0_ \
    u_dfr.u_apb_bridge.u_acknowledge_sync.stage2$_SDFF_PP0_ \
    u_dfr.u_apb_bridge.u_core_reset_sync.stage1$_DFF_P_ \
    u_dfr.u_apb_bridge.u_core_reset_sync.stage2$_DFF_P_ \
    u_dfr.u_apb_bridge.wait_count[0]$_DFFE_PP_ u_dfr.u_apb_bridge.wait_count[1]$_DFFE_PP_ \
    u_dfr.u_apb_bridge.write_data_hold[0]$_DFF_P_ u_dfr.u_apb_bridge.write_data_hold[1]$_DFF_P_ \
    u_dfr.u_apb_bridge.write_data_hold[2]$_DFF_P_ u_dfr.u_apb_bridge.write_data_hold[3]$_DFF_P_ \
    u_dfr.u_apb_bridge.write_data_hold[4]$_DFF_P_ u_dfr.u_apb_bridge.write_data_hold[7]$_DFF_P_ \
    u_dfr.u_apb_bridge.write_data_in[0]$_DFF_P_ u_dfr.u_apb_bridge.write_data_in[1]$_DFF_P_ \
    u_dfr.u_apb_bridge.write_data_in[2]$_DFF_P_ u_dfr.u_apb_bridge.write_data_in[3]$_DFF_P_ \
    u_dfr.u_apb_bridge.write_data_in[4]$_DFF_P_ u_dfr.u_apb_bridge.write_data_in[7]$_DFF_P_ \
    u_dfr.u_apb_bridge.write_hold$_DFF_P_ u_dfr.u_apb_bridge.write_in$_DFF_P_}]

# lanes from the gearbox, west
set_input_delay -clock [get_clocks {clk}] -max 722.8 [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay -clock [get_clocks {clk}] -min 164.7 [get_ports {lane_data[*] lane_valid[*]}]

# fec decoder, north
set_input_delay -clock [get_clocks {clk}] -max 972.8 [get_ports {fec_rx_data[*] fec_rx_sof fec_rx_valid}]
set_input_delay -clock [get_clocks {clk}] -min 164.7 [get_ports {fec_rx_data[*] fec_rx_sof fec_rx_valid}]
set_output_delay -clock [get_clocks {clk}] -max 374.3 [get_ports {fec_tx_data[*] fec_tx_sof fec_tx_valid}]
set_output_delay -clock [get_clocks {clk}] -min -191.2 [get_ports {fec_tx_data[*] fec_tx_sof fec_tx_valid}]

# egress to the packet processor, east
set_input_delay -clock [get_clocks {clk}] -max 872.8 [get_ports {egress_ready}]
set_input_delay -clock [get_clocks {clk}] -min 164.7 [get_ports {egress_ready}]
set_output_delay -clock [get_clocks {clk}] -max 274.3 [get_ports {egress_cbr egress_context[*] egress_data[*] egress_eop egress_error egress_first[*] \
    egress_last[*] egress_sop egress_valid}]
set_output_delay -clock [get_clocks {clk}] -min -191.2 [get_ports {egress_cbr egress_context[*] egress_data[*] egress_eop egress_error egress_first[*] \
    egress_last[*] egress_sop egress_valid}]

# apb, south
set_input_delay -clock [get_clocks {pclk}] -max 4119.0 [get_ports {apb_paddr[*] apb_penable apb_psel apb_pwdata[*] apb_pwrite}]
set_input_delay -clock [get_clocks {pclk}] -min 54.5 [get_ports {apb_paddr[*] apb_penable apb_psel apb_pwdata[*] apb_pwrite}]
set_output_delay -clock [get_clocks {pclk}] -max 3902.1 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay -clock [get_clocks {pclk}] -min -65.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan ports, south
# with scan_en low the chains carry no test data, so the scan ports are
# bounded like asynchronous ports for sign-off. The flow times them against
# their chain's clock with the shift mode's hold budget, so that hold repair
# covers the chains' ends; their setup budget here is that of scan_en.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 2000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# the clock trees are built
set_propagated_clock [all_clocks]
