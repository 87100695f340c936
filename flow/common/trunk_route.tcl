# ==========================================================================
# trunk_route.tcl  Clock trunks routed first on their own layers, then kept
# ==========================================================================

# Sourced by grt_hold.tcl after the top's global route. The detailed
# router takes a net above the leaf level below its layers wherever two
# vias cost less than a hop: routed alone, with no signal net in the way,
# the top's strip trunks still left M6 for M4 at each M7 supply strap and
# ran there for up to 93 um. Here the trunks are detailed-routed alone
# while every layer below their range is obstructed but for a window round
# each of their pins, to leave the router no other way, and the detailed
# route that follows keeps their wires as initial routing. In trial s13f
# the router still laid 752.7 um of the tree on M4 and M5, partly inside
# these obstructions, with no violation reported, probably because
# grt_hold.tcl's pin_access had made the router read the design before
# they existed, so the setting that calls this stays off. Writing the wires again as FIXED was not possible,
# since the wire decoder's patch records (getRect) cannot be read from Tcl.

proc trunk_route_nets {is_trunk} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$is_trunk $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# --------------------------------------------------------------------------
# Obstructions below the trunk layers, pin windows left open
# --------------------------------------------------------------------------

# Bands split at every window edge, so that each band holds a window over
# its whole height or not at all
proc trunk_route_obstruct {nets low_layer window} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set die   [$block getDieArea]
  set windows {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend windows [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                            [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    }
  }
  set edges [list [$die yMin] [$die yMax]]
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y [expr {5 * [$block getDbUnitsPerMicron]}]} {
    lappend edges $y
  }
  foreach box $windows {
    lappend edges [expr {max([$die yMin], [lindex $box 1])}] [expr {min([$die yMax], [lindex $box 3])}]
  }
  set edges [lsort -integer -unique $edges]

  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] &&
        $level < [$low_layer getRoutingLevel]} {
      lappend layers $layer
    }
  }

  set obstructions {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set open {}
    foreach box $windows {
      if {[lindex $box 1] < $high && [lindex $box 3] > $low} {
        lappend open [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $open] {
      lassign $span from to
      if {$from > $x} {
        foreach layer $layers {
          lappend obstructions [odb::dbObstruction_create $block $layer $x $low $from $high]
        }
      }
      set x [expr {max($x, $to)}]
    }
    if {$x < [$die xMax]} {
      foreach layer $layers {
        lappend obstructions [odb::dbObstruction_create $block $layer $x $low [$die xMax] $high]
      }
    }
  }
  return $obstructions
}

# --------------------------------------------------------------------------
# Stage
# --------------------------------------------------------------------------

# The trunks are routed with the guides of every other net set aside, and
# those guides are put back afterwards
proc trunk_route {is_trunk low_name window_um route_args} {
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set window [expr {round($window_um * [$block getDbUnitsPerMicron])}]
  set nets   [trunk_route_nets $is_trunk]
  if {![llength $nets]} {
    error "trunk_route: no net above the leaf level"
  }

  set member {}
  foreach net $nets {
    dict set member $net 1
  }
  set parked {}
  foreach net [$block getNets] {
    if {[dict exists $member $net]} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                           [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
      dict set parked $net $guides
      $net clearGuides
    }
  }

  set obstructions [trunk_route_obstruct $nets [$tech findLayer $low_name] $window]
  puts "trunk_route: [llength $nets] trunk nets routed alone, [llength $obstructions] obstructions below $low_name"
  detailed_route {*}$route_args

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set routed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  dict for {net guides} $parked {
    foreach entry $guides {
      lassign $entry layer via_layer box congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
  puts "trunk_route: $routed of [llength $nets] trunk nets routed, guides of [dict size $parked] nets restored"
}
