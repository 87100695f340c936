# ==========================================================================
# post_resize.tcl  Setup repair of the placed top
# ==========================================================================

# The top's long wires run between strips and partitions up to 600 um
# apart, and the placement stage buffers them for slew only. Setup is
# repaired here, with ideal clocks, so that the tree and its repair start
# from placed timing near the period.
repair_timing -setup -verbose
