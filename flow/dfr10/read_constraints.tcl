# the level's constraints read on a netlist, for the check that they find
# their registers
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_* $lib_dir/asap7sc7p5t_*_SLVT_SS_*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef] {
  read_lef $::env(PLATFORM_DIR)/lef/$lef
}
read_verilog $::env(NETLIST)
link_design dfr10_top

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
puts "constraints: read"
