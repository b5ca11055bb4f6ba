# global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# bump columns
# the chip's bumps stand on a 50 um grid, VDD columns 100 um apart from
# BUMP_ORIGIN_X and VSS columns halfway between. Each bump lands on a bundle
# of nine M7 straps of its own net, centred on its column, so the pad touches
# one net only. Between the bundles the M7 straps alternate about every
# 3.75 um. Every strap is 0.544 um wide, the widest that the deck allows on M6
# and M7.
set strap_width 0.544
set bundle_straps 9
set bundle_pitch 1.088
set between_pitch 3.6
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set vdd_column [expr {fmod($::env(BUMP_ORIGIN_X), 100.0)}]
set vss_column [expr {$vdd_column + 50.0}]

# A wire beside a strap this wide must keep 0.072 um from it, so a strap
# centred on a routing track closes 11 tracks and one centred between two
# closes 12. The M6 straps and the M7 straps between the bundles are therefore
# centred on the platform's tracks (0.016 um + n * 0.064 um), while each bundle
# stays centred on its bump column.
proc on_track {position} {
  expr {0.016 + round(($position - 0.016) / 0.064) * 0.064}
}

# strap centres within one 100 um period of the bump grid
set m7_straps {}
set bundle_half [expr {($bundle_straps - 1) / 2.0 * $bundle_pitch}]
foreach {column net} [list $vdd_column VDD $vss_column VSS] {
  for {set i 0} {$i < $bundle_straps} {incr i} {
    lappend m7_straps [expr {$column - $bundle_half + $i * $bundle_pitch}] $net
  }
}
foreach {start end first second} [list $vdd_column $vss_column VSS VDD $vss_column [expr {$vdd_column + 100.0}] VDD VSS] {
  set start [expr {$start + $bundle_half}]
  set end [expr {$end - $bundle_half}]
  set count [expr {int(round(($end - $start) / $between_pitch))}]
  set step [expr {($end - $start) / $count}]
  for {set i 1} {$i < $count} {incr i} {
    lappend m7_straps [on_track [expr {$start + $i * $step}]] [expr {$i % 2 ? $first : $second}]
  }
}

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(GRID_M5_PITCH) -offset $::env(GRID_M5_OFFSET)

# M6 straps every GRID_M6_TRACKS tracks, their nets repeating as GRID_M6_NETS
set m6_step [expr {$::env(GRID_M6_TRACKS) * 0.064}]
set m6_nets $::env(GRID_M6_NETS)
set m6_period [expr {$m6_step * [llength $m6_nets]}]
set m6_first [expr {[on_track [expr {$core_y + 1.0 + 0.032}]] - $core_y}]
for {set i 0} {$i < [llength $m6_nets]} {incr i} {
  add_pdn_stripe -grid core -layer M6 -nets [lindex $m6_nets $i] -width $strap_width -pitch $m6_period \
    -offset [expr {$m6_first + $i * $m6_step}]
}
foreach {centre net} $m7_straps {
  set offset [expr {fmod($centre - $core_x + 1000.0, 100.0)}]
  add_pdn_stripe -grid core -layer M7 -nets $net -width $strap_width -pitch 100.0 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays stand 34 nm apart; the deck wants 45 nm between cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# register files
# M5 straps cross each macro and land on its M4 supply pins; M6 and M7 pass
# over it from the core grid.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0} -starts_with POWER
add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing 0.384 -pitch 1.2 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
