# nets at the markers that the clean-up gave up on, and every net whose guide
# passes within a few tracks of them: their wires are taken out and routed
# again from the guides, so that the router can reorder the tracks there
proc reroute_marker_nets {route_args reach} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL"} { return 0 }
  set windows {}
  foreach marker [$category getAllMarkers] {
    set box [$marker getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  if {![llength $windows]} { return 0 }

  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  utl::info FLW 960 "routing [dict size $nets] nets near [llength $windows] markers again"

  global_route -start_incremental
  dict for {name net} $nets { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental
  detailed_route {*}$route_args
  return [finish_route]
}
