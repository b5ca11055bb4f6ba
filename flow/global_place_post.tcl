# the accumulator band served global placement only. Taps stand under it,
# which the legaliser refuses, so it goes before detailed placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# port cells at their pins
# Global placement pulls a port's buffer toward its loads, up to 120 um in,
# and the port net then carries that wire. A parent sees it as pin load that
# the timing views leave out, so each port's buffer is put back at its pin and
# kept there; repair buffers the net behind it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(lane|fec|egress|apb)_} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {[llength $iterms] != 1 || ![regexp {^(BUF|HB|INV)} [$master getName]]} {
    utl::error FLW 932 "port [$bterm getName] has no single buffer at the port"
  }

  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr moved
}
utl::info FLW 931 "port cells: $moved placed at their pins"
