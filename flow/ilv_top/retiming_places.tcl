# ==========================================================================
# retiming_places.tcl  Status and reset stages beside their partitions
# ==========================================================================

# Each partition's status outputs pass two register stages on the way to
# the status block, and its reset leaves a stage of its own. The placer put
# the first status stage beside the second, 300 um and more from the
# eastern partitions (codeword_near[7] missed setup by 186 ps at global
# route, run T4), and the reset stages of the south row in the south strip,
# 150 um of wire from their pins. Each stage, with the gate that feeds it
# alone and the buffers between it and the pin, moves to the first row of
# the north strip above its partition's pin, and the detailed placer
# legalizes it there. sts_active has two readers, the ingress and the
# status block, and both move: with one left behind, the shared pin drove
# two registers 300 um apart and the one far away missed by 311 ps.
set block [ord::get_db_block]

set strip_ly [north_strip_row]

# The placer's buffers on the wire between a partition pin and its stage,
# which stay behind on the old route when the stage moves
proc pin_buffers {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set inst [$other getInst]
      set input [expr {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]}]
      if {$input && [string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 2} {
        lappend buffers $inst
        set iterm [$inst findITerm [expr {[$iterm isOutputSignal] ? "Y" : "A"}]]
        set next  [$iterm getNet]
      }
    }
    set net $next
  }
  return $buffers
}

# The stages stay where they are put here; strip_spread.tcl leaves them
set ::retimed_cells {}
set moved 0
for {set channel 0} {$channel < 8} {incr channel} {
  set partition [$block findInst u_channel_$channel]
  set stages [list \
    sts_active    "u_status_sync.active\[$channel\]" \
    sts_active    "u_ingress.active\[$channel\]" \
    sts_codeword  "u_status_sync.codeword_near\[$channel\]" \
    sts_underflow "u_status_sync.event_near\[$channel\]" \
    rst_n         "g_partition_reset\[$channel\].u_reset_stage.u_stage"]
  foreach {pin prefix} $stages {
    set found {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "retiming_places: [llength $found] registers named $prefix"
    }

    # The register and the gate that feeds it alone
    set inst  [lindex $found 0]
    set cells [list $inst]
    set d     [$inst findITerm D]
    if {[$d getNet] ne "NULL" && [llength [[$d getNet] getITerms]] == 2} {
      foreach iterm [[$d getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && ![$master isSequential] && ![$master isBlock]} {
          lappend cells [$iterm getInst]
        }
      }
    }
    set cells [concat $cells [pin_buffers [$partition findITerm $pin]]]
    set box [[$partition findITerm $pin] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach cell $cells {
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $strip_ly
      lappend ::retimed_cells $cell
      incr moved
    }
  }
}
puts "retiming_places: $moved status and reset cells moved above their partitions"
