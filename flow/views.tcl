# timing view of the routed block at one corner
# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output. The constraints are read without set_driving_cell, which
# would otherwise be counted into every arc from the clock port.
set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${corner}_* $lib_dir/asap7sc7p5t_*_SLVT_${corner}_*]] {
  if {![string match *FAKE* $lib]} { read_liberty $lib }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(STAGE_ODB)
read_spef $::env(VIEW_SPEF)

set file [open $::env(VIEW_SDC)]
set kept ""
set command ""
foreach line [split [read $file] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {![regexp {^\s*set_driving_cell\M} $command]} { append kept $command }
  set command ""
}
close $file
set model_sdc [file rootname $::env(VIEW_LIB)]_model.sdc
set file [open $model_sdc w]
puts -nonewline $file $kept
close $file
read_sdc $model_sdc

set model [file rootname $::env(VIEW_LIB)].model
set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$corner $model
set file [open $model]
set text [read $file]
close $file
set file [open $::env(VIEW_LIB) w]
puts $file "/* $top timing view at $corner, written by flow/views.tcl from the routed block and [file tail $::env(VIEW_SDC)] */"
foreach line [split [string trimright $text \n] \n] {
  if {![string match {/\* generated-by:*} $line]} { puts $file $line }
}
close $file
file delete $model $model_sdc
puts "views: done"
