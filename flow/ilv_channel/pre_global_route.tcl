# ==========================================================================
# pre_global_route.tcl  Padding, and M6 kept for the clock tree
# ==========================================================================

source [file join [file dirname [info script]] .. common padding.tcl]

# The clock tree above the leaf level may use M5 and M6 only. With signals
# free to take M6 as well, horizontal trunks over the row pointers found it
# full, and the global router moved 200 um of trunk wiring to M4. Signals
# are limited to M2 to M5 while the router places the trunks, which cut
# that to 20 um. The router then also leaves the M6 power straps out of its
# model, so post_global_route.tcl moves trunk guides off the rows they fill
# before it restores M6 for the detailed router.
set_routing_layers -signal M2-M5 -clock M5-M6
