# ==========================================================================
# eco_route.tcl  Detailed route of an ECO round, in its own session
# ==========================================================================

# eco.tcl runs this on a copy of its database, with the global router's
# guides for the touched nets (ILV_ROUTE_IN), and reads the routed database
# in its next round (ILV_ROUTE_OUT). The router keeps the other nets' wires.
read_db $::env(ILV_ROUTE_IN)
source $::env(PRE_DETAIL_ROUTE_TCL)
detailed_route -output_drc $::env(ILV_ROUTE_DRC) -verbose 1 \
  -droute_end_iter $::env(ILV_ECO_ROUTE_END_ITERATION)
if {![design_is_routed]} {
  error "eco_route: design has unrouted nets"
}
puts "eco_route: [check_antennas] nets over the antenna ratio after the reroute"
write_db $::env(ILV_ROUTE_OUT)
