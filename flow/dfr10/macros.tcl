# register file columns of the floorplan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set site_width 0.054
set row_height 0.270
set macro_width 8.36
set macro_height 33.6

# the register files by master; their names carry the prefix of the level
set register_files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend register_files [$inst getName]
  }
}
if {[llength $register_files] != 10} {
  utl::error FLW 900 "[llength $register_files] register files found, ten expected"
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# M5 tracks at the pin edges
# with an M5 track 0.006 um inside bank 0's pin edge the router found no
# clean way onto the M4 pins, and left 986 markers along that edge. A column
# moves by whole sites until the first M5 track inside its pin edge lies at
# least 0.018 um in, as at the columns that routed clean.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_origin [expr {[lindex $m5_tracks 0] / double($dbu)}]
set track_pitch [expr {([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / double($dbu)}]
proc clear_of_tracks {x orientation} {
  foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
    set left [expr {$x + $shift * $::site_width}]
    set edge [expr {$orientation eq "R0" ? $left : $left + $::macro_width}]
    set phase [expr {round(1e6 * fmod($edge - $::track_origin + 1000 * $::track_pitch, $::track_pitch)) / 1e6}]
    set inside [expr {$orientation eq "MY" ? $phase : $phase == 0 ? 0.0 : $::track_pitch - $phase}]
    if {$inside >= 0.018 - 1e-6} {
      return $left
    }
  }
  utl::error FLW 903 "no site near x = $x keeps the M5 tracks clear of the pin edge"
}

# a column holds one bank, low half below and high half above, upright with
# its pins on the edge that faces its logic (R0 west, MY east)
proc place_column {instances unit bank x y orientation height} {
  set x [clear_of_tracks $x $orientation]
  foreach half {low high} {
    set name [lsearch -inline -glob $instances "*${unit}*u_bank${bank}_${half}*"]
    if {$name eq ""} {
      utl::error FLW 901 "no register file matches ${unit} bank ${bank} ${half}"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y + $height}]
  }
}

# pin edges midway between two of the core grid's M5 pairs
# each pair has a via stack down to the rails in every row, and a V4 of it
# at a pin edge blocks the router's access to the M4 pins.
set m5_pitch $::env(GRID_M5_PITCH)
set m5_gap_centre [expr {$::env(GRID_M5_OFFSET) + 0.312 + ($m5_pitch - 0.312) / 2}]
proc pin_edge {x {rounding round}} {
  set base [expr {$::core_x + $::m5_gap_centre}]
  set pairs [expr {($x - $base) / $::m5_pitch}]
  set pairs [expr {$rounding eq "ceil" ? ceil($pairs) : $rounding eq "floor" ? floor($pairs) : round($pairs)}]
  snap [expr {$base + $pairs * $::m5_pitch - $::core_x}] $::site_width
}

# deskew buffer
# two columns back to back a fifth of the way across, the west one facing the
# lane framers and the east one the deskew read, both near the north edge
# where the fec_tx registers sit. The gap between them puts the east
# column's pin edge between M5 pairs too.
set deskew_x [expr {$core_x + [pin_edge [expr {$core_x + 0.20 * $core_width}]]}]
set deskew_y [snap [expr {$core_y + $core_height - 2 * $macro_height - 2.0}] $row_height]
place_column $register_files u_deskew_buffer 0 $deskew_x $deskew_y R0 $macro_height
set bank1_edge [pin_edge [expr {$deskew_x + 2 * $macro_width}] ceil]
place_column $register_files u_deskew_buffer 1 \
  [expr {$core_x + [snap [expr {$bank1_edge - $macro_width}] $site_width]}] $deskew_y MY $macro_height

# elastic buffer
# three columns in the east, centred in height, between the accumulator band
# and a 10 um egress strip at the east edge. Bank 2 faces west and bank 1
# east into one 22 um channel that holds the logic of both. Bank 0 stands
# back to back with bank 1 and faces west into the accumulator band, since
# facing east it made the band's words cross it on M6, the only horizontal
# layer open over a column.
set egress_strip 10.0
set elastic_y [snap [expr {$core_y + 0.5 * ($core_height - 2 * $macro_height) + 2.0}] $row_height]
set bank2_x [expr {$core_x + [pin_edge [expr {$core_x + $core_width - $egress_strip - $macro_width - 2.0}]]}]
set bank1_x [expr {$core_x + [snap [expr {[pin_edge [expr {$bank2_x - 22.0}]] - $macro_width}] $site_width]}]
set bank0_x [expr {$core_x + [pin_edge [expr {$bank1_x - 2.0 - $macro_width}] floor]}]
place_column $register_files u_elastic_buffer 2 $bank2_x $elastic_y R0 $macro_height
place_column $register_files u_elastic_buffer 1 $bank1_x $elastic_y MY $macro_height
place_column $register_files u_elastic_buffer 0 $bank0_x $elastic_y R0 $macro_height

foreach name $register_files {
  set inst [$block findInst $name]
  utl::info FLW 902 "$name at [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
