# ==========================================================================
# post_cts.tcl  Constraints against the built tree, then timing repair
# ==========================================================================

# The partition's own changes to the tree, which pre_cts.tcl prepared
if {[info exists ::sram_clock_pins]} {
  set flow_dir [file dirname [info script]]
  source [file join $flow_dir .. common gated_branches.tcl]
  source [file join $flow_dir clock_gates.tcl]
  source [file join $flow_dir sram_clocks.tcl]
}

# --------------------------------------------------------------------------
# Constraints and repair
# --------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, which exists only now,
# so the SDC is read again before repair. The flow has unset SDC_FILE by
# this stage, hence a variable of its own.
set ::clock_tree_built 1
source $::env(ILV_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
