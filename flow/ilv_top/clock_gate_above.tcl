# ==========================================================================
# clock_gate_above.tcl  The clock gate above a clock net
# ==========================================================================

# Sourced by clock_balance.tcl and eco.tcl. The name of the clock gate that
# drives a register's clock net, through the tree's buffers, or "" for a
# register on the free tree.
proc clock_gate_above {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      return [$inst getName]
    }
    if {![string match BUF* $name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
