# abstract of the routed block, with its supply pins where the chip's bumps
# land on the M7 straps
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m7 [$tech findLayer M7]

# bump sites: the feed points of the drop check
source scripts/bump_sites.tcl

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $straps]} { error "abstract: $net_name has no M7 strap" }

  # a site's pad covers its feed points; each strap under it becomes a port
  set ports {}
  foreach site [bump_sites $::env(SOURCES)/$net_name.vsrc] {
    set xs [lmap point $site { lindex $point 0 }]
    set ys [lmap point $site { lindex $point 1 }]
    set half [expr {[lindex $site 0 2] / 2.0}]
    set x1 [expr {round(([tcl::mathfunc::min {*}$xs] - $half) * $dbu)}]
    set x2 [expr {round(([tcl::mathfunc::max {*}$xs] + $half) * $dbu)}]
    set y1 [expr {round(([tcl::mathfunc::min {*}$ys] - $half) * $dbu)}]
    set y2 [expr {round(([tcl::mathfunc::max {*}$ys] + $half) * $dbu)}]
    set boxes {}
    foreach strap $straps {
      lassign $strap sx1 sy1 sx2 sy2
      if {$sx2 <= $x1 || $sx1 >= $x2 || $sy2 <= $y1 || $sy1 >= $y2} continue
      lappend boxes [list $sx1 [expr {max($sy1, $y1)}] $sx2 [expr {min($sy2, $y2)}]]
    }
    foreach point $site {
      set px [expr {round([lindex $point 0] * $dbu)}]
      set py [expr {round([lindex $point 1] * $dbu)}]
      set covered 0
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$px >= $bx1 && $px <= $bx2 && $py >= $by1 && $py <= $by2} { set covered 1 }
      }
      if {!$covered} { error "abstract: $net_name feed point ([lindex $point 0], [lindex $point 1]) lies on no M7 strap" }
    }
    lappend ports $boxes
  }

  # the pins replace the grid's own, which run the straps' whole length
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  foreach boxes $ports {
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes { odb::dbBox_create $bpin $m7 {*}$box }
    $bpin setPlacementStatus FIRM
  }
  puts "abstract: $net_name [llength $ports] bump sites, [llength [join $ports]] strap pieces"
}

set lef [file rootname $::env(VIEW_LEF)].abstract
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
file delete $lef
set file [open $::env(VIEW_LEF) w]
puts $file "# [$block getName] abstract, written by flow/abstract.tcl from the routed block"
foreach line [split [string trimright $text \n] \n] {
  if {![string match "# generated-by:*" $line]} { puts $file $line }
}
close $file
puts "abstract: done"
