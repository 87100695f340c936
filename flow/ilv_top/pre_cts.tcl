# ==========================================================================
# pre_cts.tcl  Padding and clock gate places before the tree
# ==========================================================================

source [file join [file dirname [info script]] .. common padding.tcl]

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# The placer leaves each FIFO word's gate beside the write logic, away from
# the word's registers. Each gate moves to the middle of the registers it
# clocks, where post_cts.tcl starts its branch, so its output net stays
# short on M6 and M7.
source [file join [file dirname [info script]] .. common clock_gate_places.tcl]
detailed_placement {*}$::env(ILV_DETAIL_PLACEMENT_ARGS)
puts "pre_cts: $::clock_gates_moved clock gates moved to their registers"

# --------------------------------------------------------------------------
# Partition clock pins
# --------------------------------------------------------------------------

# The partitions' clock pins leave the clock net before the tree is built.
# As sinks the builder clustered a south-row pin with the north strip's
# registers, and its long-wire buffers then stood over the partitions,
# where nothing can be legalized (DPL-0036). clock_balance.tcl hangs each
# pin on the tree afterwards.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk_core] disconnect
    incr released
  }
}
puts "pre_cts: $released partition clock pins released"

# --------------------------------------------------------------------------
# Crossing inputs
# --------------------------------------------------------------------------

set ::crossing_inputs 1
source [file join [file dirname [info script]] crossing_nets.tcl]

# --------------------------------------------------------------------------
# Clock root, south strip tree and north trunk
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_spine.tcl]
