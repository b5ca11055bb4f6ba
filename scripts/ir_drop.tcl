# static drop of both rails with each register file at the specification's
# 2.0 mW, fed at the bump sites.
#   STAGE_ODB     database of the routed block
#   PLATFORM_DIR  kit
#   POWER_TSV     power of each instance (columns instance and total_w, watts)
#   SOURCES       folder with VDD.vsrc and VSS.vsrc (x, y, size, volts a line)
#   MACRO_W       power of each register file in watts
#   LIMIT_PCT     largest drop, in percent of the supply
#   SUPPLY        supply in volts
#   IR_VIEW       file for the block's IR view (optional; else SOURCES/TOP_ir.csv, TOP the block's name)
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set failures 0
proc verdict {ok message} {
  if {!$ok} { incr ::failures }
  puts [expr {$ok ? "PASS" : "FAIL"}]\ $message
}

# layer resistances from the kit's wire and via figures
# the solver reads the technology's sheet resistance and ohms a cut, which the
# kit's LEF leaves at zero; its set_layer_rc figures are kilohms a micron of a
# minimum-width wire and kilohms a cut.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set figures [read $file]
close $file
set layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
foreach name $layers {
  set layer [$tech findLayer $name]
  if {![regexp -line "^set_layer_rc -(?:layer|via) $name -resistance (\\S+)" $figures -> kilohms]} {
    verdict 0 "resistance: no figure for $name in setRC.tcl"
    exit 1
  }
  if {[$layer getType] eq "CUT"} {
    set ohms [expr {$kilohms * 1e3}]
  } else {
    set ohms [expr {$kilohms * 1e3 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  }
  $layer setResistance $ohms
  puts [format "resistance %s: %.3f ohm%s" $name $ohms [expr {[$layer getType] eq "CUT" ? " a cut" : " a square"}]]
}
foreach name $layers {
  if {[[$tech findLayer $name] getResistance] <= 0} {
    verdict 0 "resistance: $name has none"
  }
}

# instance powers; every instance with a power must be in the design
set file [open $::env(POWER_TSV)]
gets $file header
set columns [split $header "\t"]
set name_column [lsearch -exact $columns instance]
set power_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $power_column < 0} {
  verdict 0 "power table: no instance or total_w column in $::env(POWER_TSV)"
  exit 1
}
set total 0.0
set listed 0
set missing 0
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields $name_column]
  set power [lindex $fields $power_column]
  if {![string is double -strict $power]} {
    verdict 0 "power table: unreadable line '$line'"
    exit 1
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set power $::env(MACRO_W)
  }
  if {$power > 0} {
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
    incr listed
  }
}
close $file
verdict [expr {$missing == 0 && $listed > 0}] "power table: $listed instances with power, $missing not in the design"
puts [format "total power %.2f mW, register files at %.2f mW each" [expr {$total * 1e3}] [expr {$::env(MACRO_W) * 1e3}]]

# current drawn at each bump site, for the block's IR view
# The solver ties every M7 node of the net inside a feed point's square to
# the supply, so a site's current is what leaves those nodes through the wire
# pieces that join them to the rest of the grid.
source scripts/bump_sites.tcl
proc site_currents {net currents} {
  set sources {}
  set sites [bump_sites $::env(SOURCES)/$net.vsrc]
  for {set index 0} {$index < [llength $sites]} {incr index} {
    foreach point [lindex $sites $index] {
      lassign $point x y size
      lappend sources [list $index [expr {$x - $size / 2.0}] [expr {$y - $size / 2.0}] \
        [expr {$x + $size / 2.0}] [expr {$y + $size / 2.0}]]
    }
  }
  set site_of {}
  set file [open $currents]
  gets $file header
  set pieces {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    set ends {}
    foreach {layer x y} [list $layer0 $x0 $y0 $layer1 $x1 $y1] {
      set key $layer,$x,$y
      if {![dict exists $site_of $key]} {
        set site -1
        if {$layer eq "M7"} {
          foreach source $sources {
            lassign $source index left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
              set site $index
              break
            }
          }
        }
        dict set site_of $key $site
      }
      lappend ends [dict get $site_of $key]
    }
    lappend pieces [list {*}$ends $current]
  }
  close $file
  set totals [lrepeat [llength $sites] 0.0]
  foreach piece $pieces {
    lassign $piece site0 site1 current
    if {$site0 >= 0 && $site1 < 0} { lset totals $site0 [expr {[lindex $totals $site0] + abs($current)}] }
    if {$site1 >= 0 && $site0 < 0} { lset totals $site1 [expr {[lindex $totals $site1] + abs($current)}] }
  }
  set found {}
  for {set index 0} {$index < [llength $sites]} {incr index} {
    lappend found [list {*}[bump_centre [lindex $sites $index]] [lindex $totals $index]]
  }
  return $found
}

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
set drops {}
set view_rows {}
foreach {net level} [list VDD $::env(SUPPLY) VSS 0.0] {
  set voltages $::env(SOURCES)/$net.voltage.csv
  set currents $::env(SOURCES)/$net.current.csv
  file delete $voltages $currents
  analyze_power_grid -net $net -vsrc $::env(SOURCES)/$net.vsrc -voltage_file $voltages -enable_em -em_outfile $currents
  set file [open $voltages]
  gets $file header
  set worst 0.0
  set where ""
  set pins 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $level)}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4] um)"
    }
  }
  close $file
  set percent [expr {100.0 * $worst / $::env(SUPPLY)}]
  # a grid with resistance and current cannot drop nothing
  verdict [expr {$pins > 0 && $worst > 0 && $percent <= $::env(LIMIT_PCT)}] \
    [format "drop %s: %.2f%% (%.1f mV) at %s, over %d pins, limit %s%%" $net $percent [expr {$worst * 1e3}] $where $pins $::env(LIMIT_PCT)]
  lappend drops [format "%s %.2f%%" $net $percent]

  set sites [site_currents $net $currents]
  set drawn 0.0
  foreach site $sites {
    lassign $site x y current
    lappend view_rows [format "%s,%.3f,%.3f,%.6e," $net $x $y $current]
    set drawn [expr {$drawn + $current}]
  }
  lappend view_rows [format "%s,total,,%.6e,%.6e" $net [expr {$total / $::env(SUPPLY)}] $total]
  puts [format "ir view %s: %d bump sites draw %.3f mA, the instances %.3f mA" $net [llength $sites] \
    [expr {$drawn * 1e3}] [expr {$total / $::env(SUPPLY) * 1e3}]]
}

# the IR view of the block: current at each bump site, and each rail's total
set view [expr {[info exists ::env(IR_VIEW)] ? $::env(IR_VIEW) : "$::env(SOURCES)/[[ord::get_db_block] getName]_ir.csv"}]
set file [open $view w]
puts $file [format "# %s IR view, written by scripts/ir_drop.tcl: %.2f V, register files at %.2f mW, instance power from %s; drop %s" \
  [[ord::get_db_block] getName] $::env(SUPPLY) [expr {$::env(MACRO_W) * 1e3}] [file join [file tail [file dirname $::env(POWER_TSV)]] [file tail $::env(POWER_TSV)]] \
  [join $drops ", "]]
puts $file "rail,site_x_um,site_y_um,current_a,power_w"
puts $file [join $view_rows \n]
close $file
puts "ir view: $view"

puts "ir_drop: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
