# ==========================================================================
# post_detail_place.tcl  Setup repair after legalization
# ==========================================================================

# Cells that global placement left over the partitions and in the channels
# move up to 100 um to the strips when legalized, and so do the buffers
# that repair puts along wires crossing a partition. Repair and legalization
# therefore run twice on the legal placement; the second round mends what
# the first round's legalization moved.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
