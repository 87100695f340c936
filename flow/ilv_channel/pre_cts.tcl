# ==========================================================================
# pre_cts.tcl  Padding and SRAM clock pins before the tree
# ==========================================================================

source [file join [file dirname [info script]] .. common padding.tcl]

# The tree builder puts SRAM clock pins on a macro tree of their own, which
# it balances poorly against the registers. Their pins are taken off the
# clock before the tree is built, and post_cts.tcl drives each from the
# register tree. The list lives in a global, as this hook runs in a proc.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off [$clock_net getName]"


# --------------------------------------------------------------------------
# Pointer clock gates
# --------------------------------------------------------------------------

# Placement leaves the 16 gates together beside their enable logic, where
# their trunk wires, held to M5 and M6, crowded a few square microns and the
# router moved them to lower layers. Each gate moves to the middle of the
# registers it clocks, where its branch starts.
source [file join [file dirname [info script]] .. common clock_gate_places.tcl]

# Every group's pointers spread over the whole datapath, so the means of
# the 16 groups lie within a few microns, and in run P4 14 gates with their
# drivers and root buffers stood in 5 x 7 um. Every root net left that spot
# on M5 and M6, and the router took some of them down to M4 there. The gates
# are therefore spread over a grid of slots around their common mean, one
# M5 strap pitch apart, the group with the westmost mean in the west column.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list $inst {*}[$inst getLocation]]
  }
}
if {![llength $gates]} {
  error "pre_cts: no clock gate found"
}
set columns [expr {int(ceil(sqrt([llength $gates])))}]
set rows    [expr {([llength $gates] + $columns - 1) / $columns}]
set pitch   [expr {round(4.32 * [$block getDbUnitsPerMicron])}]
set mean_x  [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex $gate 1}]] / [llength $gates]}]
set mean_y  [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex $gate 2}]] / [llength $gates]}]
set by_x    [lsort -integer -index 1 $gates]
for {set column 0} {$column < $columns} {incr column} {
  set members [lsort -integer -index 2 [lrange $by_x [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]]
  set row 0
  foreach member $members {
    set x [expr {$mean_x + round(($column - ($columns - 1) / 2.0) * $pitch)}]
    set y [expr {$mean_y + round(($row - ($rows - 1) / 2.0) * $pitch)}]
    [lindex $member 0] setLocation $x $y
    incr row
  }
}
set dbu [$block getDbUnitsPerMicron]
puts "pre_cts: [llength $gates] clock gates spread over $columns x $rows slots around\
      ([expr {double($mean_x) / $dbu}], [expr {double($mean_y) / $dbu}]) um"
detailed_placement
puts "pre_cts: $::clock_gates_moved clock gates moved to their registers"
