# ==========================================================================
# post_cts.tcl  Gated branches, partition latency, then timing repair
# ==========================================================================

set flow_dir [file dirname [info script]]

# Gated branches on location clusters as in the partition, split by
# bisection, then a driver beside each gate and far registers moved to
# their nearest leaf
set ::gated_bisect 1
source [file join $flow_dir .. common gated_branches.tcl]
source [file join $flow_dir leaf_sinks.tcl]
source [file join $flow_dir clock_buffer.tcl]
source [file join $flow_dir clock_gates.tcl]

# Long clock nets are buffered here rather than by the builder, whose own
# legalization reaches 27 um and failed on its long-wire buffers over the
# partitions (DPL-0036)
estimate_parasitics -placement
repair_clock_nets
detailed_placement {*}$::env(ILV_DETAIL_PLACEMENT_ARGS)

# --------------------------------------------------------------------------
# Latency balance
# --------------------------------------------------------------------------

source [file join $flow_dir clock_balance.tcl]

# --------------------------------------------------------------------------
# Constraints and repair
# --------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, which exists only now,
# so the SDC is read again before repair. The flow has unset SDC_FILE by
# this stage, hence a variable of its own.
set ::clock_tree_built 1
source $::env(ILV_SDC_FILE)

# The delay buffers of clock_balance.tcl stand below the common tree, so
# the 5% derates open hold windows of 50 to 70 ps between leaves, and the
# stock limit of a fifth of the cells in buffers stopped hold repair
# (RSZ-0060, 4,028 inserted).
# The platform's *xp* pattern also bars the HB delay cells, so hold repair
# strung up to nine BUFx2 on one scan input and inserted 6,437 in all.
# They are freed for this repair.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement {*}$::env(ILV_DETAIL_PLACEMENT_ARGS)
check_placement -verbose
