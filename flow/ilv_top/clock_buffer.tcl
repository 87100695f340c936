# ==========================================================================
# clock_buffer.tcl  A clock buffer ahead of one pin
# ==========================================================================

# The pin moves to the buffer's new output net, and the buffer takes the
# pin's old net at its input. The buffer stands at location, for the
# legalizer to settle.
proc insert_clock_buffer {pin master name net_name location} {
  set block  [ord::get_db_block]
  set parent [$pin getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}
