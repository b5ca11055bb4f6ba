# setup slack of a saved stage at the slow corner, in functional mode, with
# placement parasitics
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_* $lib_dir/asap7sc7p5t_*_SLVT_SS_*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(STAGE_ODB)

set ::env(SIGNOFF_MODE) func
read_sdc constraints/dfr10_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
