# worst setup and hold slack of every port path at one corner, timed either
# flat on the final netlist and its parasitics or on the block's timing view
set corner $::env(CORNER)
# the block's module: dfr_top unless TOP names another
set top_name [expr {[info exists ::env(TOP)] ? $::env(TOP) : "dfr_top"}]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

if {$::env(SIDE) eq "flat"} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${corner}_* $lib_dir/asap7sc7p5t_*_SLVT_${corner}_*]] {
    if {![string match *FAKE* $lib]} { read_liberty $lib }
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_verilog $::env(NETLIST)
  link_design $top_name
  read_spef $::env(SPEF)
} else {
  # the view stands as the one cell of a top with the block's own ports; the
  # kit's buffers drive them
  foreach lib [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_*] { read_liberty $lib }
  read_liberty $::env(VIEW_LIB)
  set file [open $::env(NETLIST)]
  set header ""
  set declarations {}
  set state before
  while {[gets $file line] >= 0} {
    if {$state eq "before" && [regexp "^module $top_name\\M" $line]} { set state header }
    if {$state eq "header"} {
      append header $line
      if {[string match *)* $line]} { set state ports }
    } elseif {$state eq "ports"} {
      if {[regexp {^\s*(input|output|inout)\M} $line]} {
        lappend declarations $line
      } elseif {[string trim $line] ne ""} {
        break
      }
    }
  }
  close $file
  if {![regexp {\((.*)\)} $header -> ports] || ![llength $declarations]} {
    error "port_timing: no $top_name ports in $::env(NETLIST)"
  }
  set names [lmap port [split $ports ,] { string trim $port }]
  set connections [join [lmap name $names { format ".%s(%s)" $name $name }] ",\n    "]
  set top [file rootname $::env(OUT)].v
  set file [open $top w]
  puts $file "module dfr_view ([join $names {, }]);"
  foreach line $declarations { puts $file $line }
  puts $file "  $top_name u_dfr (\n    $connections);\nendmodule"
  close $file
  read_verilog $top
  link_design dfr_view
}

# the hand-off constraints on both sides: the view's arcs hold no derate
read_sdc $::env(VIEW_SDC)
if {![llength [all_clocks]]} { error "port_timing: no clock in $::env(VIEW_SDC)" }

# ports of the lane, fec, egress and apb groups
set file [open $::env(OUT) w]
# each edge at the port apart, so that a view's arc of one edge cannot hide
# behind the other edge's worse path
puts $file "port\tdirection\tsetup_rise_ps\tsetup_fall_ps\thold_rise_ps\thold_fall_ps"
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports {lane_* fec_* egress_* apb_*}] { get_full_name $port }]] {
  set direction [get_property [get_ports $port] direction]
  set side_of_port [expr {$direction eq "input" ? "from" : "to"}]
  set slacks {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_$side_of_port [get_ports $port] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths]} {
        lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
      } else {
        lappend slacks none
      }
    }
  }
  puts $file [join [list $port $direction {*}$slacks] \t]
  incr timed
}
close $file
puts "port_timing: $timed ports at $corner, $::env(SIDE), in $::env(OUT)"
