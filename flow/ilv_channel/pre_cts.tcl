# ==========================================================================
# pre_cts.tcl  Padding and SRAM clock pins before the tree
# ==========================================================================

source [file join [file dirname [info script]] padding.tcl]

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
detailed_placement
puts "pre_cts: $::clock_gates_moved clock gates moved to their registers"
