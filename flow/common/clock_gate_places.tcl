# ==========================================================================
# clock_gate_places.tcl  Clock gates moved to the middle of their registers
# ==========================================================================

# Sourced by both levels' pre_cts.tcl, which legalize afterwards. Each gate
# moves to the mean location of the registers on its output, where its
# branch of the tree starts.
set ::clock_gates_moved 0
foreach inst [[ord::get_db_block] getInsts] {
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
  incr ::clock_gates_moved
}
