# gatesyn tools/synth_dfr10.tcl OUT_DIR PLATFORM_DIR [NAME=VALUE..] SOURCES..
# The synthesis of tools/synth.tcl for the level dfr10 (top dfr10_top, its own
# constraints); NAME=VALUE sets a parameter of dfr10_top. SYNTH_THREADS sets
# the thread count (four unless told), which does not change the netlist.

lassign $argv out_dir platform_dir
set sources {}
set parameters {}
foreach word [lrange $argv 2 end] {
  if {[string match *=* $word]} {
    lappend parameters -parameter $word
  } else {
    lappend sources $word
  }
}
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# libraries at the slow corner, LVT and SLVT, macros last
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# barred cells, as for dfr
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1_ASAP7*}

# registers keep their names, under the prefix u_dfr
set_register_policy keep
set_keep_registers

read_rtl -top dfr10_top {*}$parameters {*}$sources
link_design dfr10_top

read_sdc -read_dir /opt/signoff constraints/dfr10_func.sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/dfr10_top.v

report_design_area
report_cell_usage -flat
report_checks -path_count 5
report_wns
report_tns
