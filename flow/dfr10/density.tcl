# lower density for the compactors and accumulators
# the band west of the elastic buffer carries the block's densest wiring, ten
# accumulators fed from one 128-bit word, so its cells are held to a lower
# density than elsewhere.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![string match *u_elastic_buffer* [$inst getName]]} continue
  lappend boxes [$inst getBBox]
}
if {[llength $boxes] != 6} {
  utl::error FLW 932 "[llength $boxes] elastic-buffer register files found, six expected"
}
set elastic_west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set elastic_south [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set elastic_north [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]

set accumulator_density 45
set west [expr {([$core xMin] + 0.40 * [$core dx]) / $dbu}]
set east [expr {$elastic_west / double($dbu) - $::env(MACRO_KEEPOUT_X)}]
set south [expr {$elastic_south / double($dbu)}]
set north [expr {$elastic_north / double($dbu)}]
if {$east - $west < 10.0} {
  utl::error FLW 931 "no room for the accumulator band west of the elastic buffer ($west to $east)"
}
create_blockage -region [list $west $south $east $north] -max_density $accumulator_density
utl::info FLW 930 "accumulator band $west $south $east $north at $accumulator_density%"

# the compactors and accumulators also fill the strip above the elastic
# buffer, between the gmp and the banks, so it takes the same limit
set strip_south [expr {$north + $::env(MACRO_KEEPOUT_Y)}]
set strip_north [expr {[$core yMax] / double($dbu)}]
set strip_east [expr {[$core xMax] / double($dbu)}]
create_blockage -region [list $west $strip_south $strip_east $strip_north] -max_density $accumulator_density
utl::info FLW 933 "accumulator strip $west $strip_south $strip_east $strip_north at $accumulator_density%"
