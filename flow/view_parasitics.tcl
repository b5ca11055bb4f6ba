# parasitics of the routed block for each corner's timing view
# The kit's extraction rules hold a single model, which the sign-off also
# takes for maximum, nominal and minimum RC, so every corner gets the same
# extraction. Rules with several models would first need each mapped to its
# corner, so they stop the script.
read_db $::env(STAGE_ODB)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set file [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $file]]
close $file
if {$models != 1} { error "view_parasitics: $rules holds $models models, not one" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach corner {SS TT FF} {
  write_spef $::env(VIEW_DIR)/[[ord::get_db_block] getName]_$corner.spef
}
puts "view_parasitics: done"
