# ==========================================================================
# pre_detail_route.tcl  Signal layers back to M2 to M7
# ==========================================================================

# pre_global_route.tcl raises the router's top layer to M8, with no
# capacity there, only so that the global router leaves M7 free over the
# partitions. M8 and M9 carry the grid alone, so the detailed router gets
# the project's range again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
