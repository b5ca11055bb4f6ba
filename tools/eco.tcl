# last repairs on the routed block, with extracted wires at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. flow timing_summary.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# extraction refuses a layout with shorts; such a layout goes on unrepaired,
# and the timing shown is that of the global routes
set extract_args [list -ext_model_file $::env(RCX_RULES)]
if {[catch {extract_parasitics {*}$extract_args} message]} {
  utl::warn FLW 952 "eco: not extracted ($message), nothing repaired"
  estimate_parasitics -global_routing
  timing_summary "eco, unextracted"
} else {
  timing_summary "before eco"

  # setup, hold and slew repair, each round rerouted and extracted again
  # rounds that leave timing worse are taken back by the command itself.
  repair_routed_timing -rounds $::env(ECO_ROUNDS) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args $extract_args
  timing_summary "after eco"
}

# routing markers and antennas after the last round
set markers [finish_route]
utl::info FLW 950 "eco: $markers routing markers left"

# markers that the clean-up gave up on: the nets around them are routed again,
# within one micron and then two
source [file join [file dirname [info script]] reroute_markers.tcl]
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
foreach reach {1000 2000} {
  if {$markers == 0} break
  set markers [reroute_marker_nets $route_args $reach]
  utl::info FLW 953 "eco: $markers routing markers left after routing the nets within [expr {$reach / 1000}] um again"
  if {![catch {extract_parasitics {*}$extract_args}]} { timing_summary "after routing near markers" }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 951 "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "eco: done"
