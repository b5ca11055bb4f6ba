# bad input for the clock latency check: elastic-buffer bank 0's low register
# file clocked straight from the clock port, ahead of the tree (found by the
# end of its name, so that a wrapper's prefix does not matter)
set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
  if {[string match *u_elastic_buffer.u_bank0_low.u_macro [$inst getName]]} { set macro $inst }
}
if {$macro eq ""} { error "clock_macro_on_root: no register file u_elastic_buffer.u_bank0_low.u_macro" }
set pin [$macro findITerm wclk]
$pin disconnect
$pin connect [$block findNet clk]
