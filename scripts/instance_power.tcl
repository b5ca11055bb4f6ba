# power of each instance of a saved stage, for the drop check before the
# sign-off's own power run exists
#   STAGE_ODB      database
#   PLATFORM_DIR   kit
#   SDC            constraints of the functional mode
#   ACTIVITY       transitions per core clock period at the inputs
#   CELL_POWER_MW  total of the instances other than the register files,
#                  which the timer's figures are scaled to
#   POWER_TSV      output (columns instance and total_w, watts)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_* $lib_dir/asap7sc7p5t_*_SLVT_SS_*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(STAGE_ODB)

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# activity at the inputs, carried through the logic by the timer
set_power_activity -input -activity $::env(ACTIVITY)

set report [file rootname $::env(POWER_TSV)].json
report_power -instances [get_cells *] -digits 6 -format json > $report
set file [open $report]
set text [read $file]
close $file
set entries {}
foreach {match name power} [regexp -all -inline {"name":\s*"([^"]+)"[^\}]*?"total":\s*([-0-9.eE+]+)} $text] {
  # the report escapes brackets, and the json escapes that escape again
  lappend entries [dict create name [string map {\\ {}} $name] total $power]
}

set block [ord::get_db_block]
set cells_w 0.0
foreach entry $entries {
  set inst [$block findInst [dict get $entry name]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    set cells_w [expr {$cells_w + [dict get $entry total]}]
  }
}
if {$cells_w <= 0} {
  error "instance power: the timer gives the cells no power"
}

# the timer's activity is far from the workload's, so only its spread over
# the cells is kept, and the total is the one given
set scale [expr {$::env(CELL_POWER_MW) * 1e-3 / $cells_w}]
set out [open $::env(POWER_TSV) w]
puts $out "instance\ttotal_w"
set count 0
foreach entry $entries {
  set name [dict get $entry name]
  set power [dict get $entry total]
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    set power [expr {$power * $scale}]
  }
  puts $out "$name\t$power"
  incr count
}
close $out
puts [format "instance power: %d instances, cells %.3f mW at input activity %s, scaled by %.3f to %s mW" \
  $count [expr {$cells_w * 1e3}] $::env(ACTIVITY) $scale $::env(CELL_POWER_MW)]
