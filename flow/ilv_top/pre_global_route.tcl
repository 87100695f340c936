# ==========================================================================
# pre_global_route.tcl  Padding, partition obstructions and router layers
# ==========================================================================

set flow_dir [file dirname [info script]]

source [file join $flow_dir .. common padding.tcl]

# After the grid, whose vias into the partitions' M6 pins these would stand
# in the way of
source [file join $flow_dir partition_obstructions.tcl]

# --------------------------------------------------------------------------
# Global router layers
# --------------------------------------------------------------------------

# The global router copies a block's obstruction on the layer below its top
# layer onto the top layer. With M7 on top, the partition's M6 obstruction
# took every M7 track over the partitions (run T5), so the router's top
# layer is M8, which gets no capacity. The range and the adjustments stay
# in the database for the later reroutes of grt_hold.tcl and eco.tcl.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0

# The router also halves M7 over the partition's M6 obstruction, as the M7
# pad of VIA78 is wider than 0.8 of the M7 pitch, so M7 takes no derating
# of its own.
set_global_routing_layer_adjustment M7 0
