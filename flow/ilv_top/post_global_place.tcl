# ==========================================================================
# post_global_place.tcl  FIFO columns, retiming stages, then scan chains
# ==========================================================================

set flow_dir [file dirname [info script]]

# Chains follow the registers' final places, so they are stitched last,
# and the scan outputs' nets exist only then
source [file join $flow_dir strip_rows.tcl]
source [file join $flow_dir fifo_columns.tcl]
source [file join $flow_dir retiming_places.tcl]
source [file join $flow_dir strip_sides.tcl]
source [file join $flow_dir strip_spread.tcl]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir crossing_nets.tcl]
