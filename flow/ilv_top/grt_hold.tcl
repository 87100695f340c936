# ==========================================================================
# grt_hold.tcl  Hold repair on global-route parasitics
# ==========================================================================

# Hold is repaired in a session of its own after the global-route stage.
# Inside that stage's session the repair rerouted each split net as it
# went, 2.5 s a buffer (run T6 trial), and 13 buffers took 9 minutes on the
# routed top (run T5). From the saved database it placed 2,628 buffers in
# 90 s. The buffers are then legalized and the whole top routed again,
# which takes about a minute, setup is repaired on the new routes, and the
# stage's database and guides are written anew for the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PRE_DETAIL_PLACE_TCL)

estimate_parasitics -global_routing
report_worst_slack -min
puts "grt_hold: [sta::endpoint_violation_count min] hold endpoints before repair"

repair_timing -hold -hold_margin $::env(ILV_GRT_HOLD_MARGIN) -verbose
detailed_placement {*}$::env(ILV_DETAIL_PLACEMENT_ARGS)
check_placement -verbose

# --------------------------------------------------------------------------
# Global route again
# --------------------------------------------------------------------------

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

# The new routes move the long crossing wires too: scan_out[7] went from
# -37 to -104 ps of setup in the first trial. Setup is repaired once more,
# with the hold buffers kept.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement {*}$::env(ILV_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
puts "grt_hold: [sta::endpoint_violation_count max] setup and\
      [sta::endpoint_violation_count min] hold endpoints after repair"

# The clock tree's guides held to its layers (clock_guides.tcl)
if {$::env(ILV_CLOCK_GUIDES)} {
  source [file join [file dirname [info script]] clock_guides.tcl]
  clock_guides_hold $::env(MIN_CLK_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)
}

# The crossing nets' guides along M7 over the other row (crossing_guides.tcl)
if {$::env(ILV_CROSSING_GUIDES)} {
  source [file join [file dirname [info script]] crossing_guides.tcl]
  crossing_guides_hold $::env(MAX_ROUTING_LAYER)
}

# The tree above the leaf level is then detailed-routed alone on M6 and M7
# and fixed, before the signals (flow/common/trunk_route.tcl)
if {$::env(ILV_TRUNK_ROUTE)} {
  source $::env(PRE_DETAIL_ROUTE_TCL)
  source [file join [file dirname [info script]] clock_guides.tcl]
  source [file join [file dirname [info script]] .. common trunk_route.tcl]
  trunk_route clock_guides_trunk $::env(MIN_CLK_ROUTING_LAYER) 0.9 \
    [list -output_drc $::env(REPORTS_DIR)/5_1_trunk_drc.rpt \
          -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
}
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
