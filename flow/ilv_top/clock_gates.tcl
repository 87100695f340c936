# ==========================================================================
# clock_gates.tcl  A driver of its own beside each clock gate
# ==========================================================================

# The router takes a net into a clock gate for a leaf net, since the gate's
# clock pin is a register clock pin, and so routes it below M6. At the top
# the tree builder's delay buffers share those nets with the gates, so the
# partition's swap of the whole leaf buffer does not apply. Each gate gets
# one buffer of its own beside it instead, and every longer net above the
# gates then drives buffers only and stays on M6 and M7.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

set index 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  insert_clock_buffer [$gate findITerm CLK] $master clock_gate_driver_$index \
    clock_gate_clock_$index [$gate getLocation]
  incr index
}
puts "clock_gates: $index gates given a driver of their own"
