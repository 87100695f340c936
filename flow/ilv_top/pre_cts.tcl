# ==========================================================================
# pre_cts.tcl  Padding and clock gate places before the tree
# ==========================================================================

source [file join [file dirname [info script]] .. ilv_channel padding.tcl]

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# The placer leaves each FIFO word's gate beside the write logic, away from
# the word's registers. Each gate moves to the middle of the registers it
# clocks, where post_cts.tcl starts its branch, so its output net stays
# short on M6 and M7.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement {*}$::env(ILV_DETAIL_PLACEMENT_ARGS)
puts "pre_cts: $moved clock gates moved to their registers"
