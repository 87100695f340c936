# ==========================================================================
# leaf_sinks.tcl  Far registers moved to their nearest leaf
# ==========================================================================

# The tree builder clusters the strips' registers by load as well as by
# place, and left some register 60 to 150 um from its leaf buffer, such as
# an ingress pin register with 242 ps of clock slew and 80 ps of wire (run
# T6 trial at global routing). A register farther than the reach below from
# its leaf moves to the nearest leaf buffer under the same root, the clock
# port or the same gate, so its function stays, and the balance that
# follows sees the leaves as they end.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]

# The net at the top of a leaf's chain of buffers
proc leaf_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# Named apart from clock_balance.tcl's distance, which takes places in um
proc leaf_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Leaf buffers: clock buffers that drive registers
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      dict lappend leaves [[leaf_root $net] getName] $buffer
      break
    }
  }
}

set moved 0
dict for {root buffers} $leaves {
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      set register [$iterm getInst]
      if {![[$register getMaster] isSequential]} continue
      if {$::env(ILV_NORTH_TREE) eq "spine" && [string match ICG* [[$register getMaster] getName]]} continue
      if {[leaf_distance $register $buffer] <= $reach} continue
      set nearest $buffer
      foreach other $buffers {
        if {[leaf_distance $register $other] < [leaf_distance $register $nearest]} {
          set nearest $other
        }
      }
      if {$nearest eq $buffer} continue
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      incr moved
    }
  }
}
puts "leaf_sinks: $moved registers moved to a leaf buffer within reach"
