# ==========================================================================
# post_floorplan.tcl  Floorplan, reserved tracks and scan flops
# ==========================================================================

set flow_dir [file dirname [info script]]

# The partition's flop swap serves here unchanged. It rebuilds every flop,
# so it runs before the floorplan gives cells to regions.
source [file join $flow_dir .. common scan_replace.tcl]

source [file join $flow_dir floorplan.tcl]
source [file join $flow_dir m7_tracks.tcl]
