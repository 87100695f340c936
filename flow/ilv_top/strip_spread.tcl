# ==========================================================================
# strip_spread.tcl  North strip spread evenly over its height
# ==========================================================================

# Global placement pulls the north strip's cells down to the partitions'
# pins, and the FIFO columns land on top of the west end's logic. In run T5
# the rows 3 to 12 um above partition 0's pins were 85 to 94% full while
# the upper half of the strip held 20 to 40%, and the detailed router left
# 388 of its 391 violations there. The strip's cells are swept upwards in
# slabs and then eastwards in bands until no part is fuller than the
# target, with the rows next to the pins kept at a lower share for the
# pins' own wires. Cells keep their order along each sweep, and where the
# strip is below the target nothing moves.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set strip_ly   [north_strip_row]
set strip_uy   [[$block getCoreArea] yMax]
set slab_width [expr {round(10.0 * $dbu)}]

# Shared with the two procs below, since the flow sources this inside a proc
set ::strip_band       [expr {round(3.0 * $dbu)}]
set ::strip_density    0.55
set ::strip_band_share 0.30

# Cells swept along one axis from a start: each cell stands at its own
# place or on the fill behind it, whichever is further, and moves the fill
# on by its area at the density of that place. Within the pin band next to
# the strip's foot the density is a share of the target.
proc strip_sweep {places areas start density} {
  set band_top [expr {$::strip_ly + $::strip_band}]
  set fill $start
  set swept {}
  foreach place $places area $areas {
    set place [expr {max($place, round($fill))}]
    lappend swept $place
    set share [expr {$start == $::strip_ly && $place < $band_top ? $::strip_band_share : 1.0}]
    set fill [expr {$place + $area / ($density * $share)}]
  }
  return [list $fill $swept]
}

# Each member's area over the width of its group, in the sweep's units
proc strip_areas {members width} {
  return [lmap member $members {
    set master [[lindex $member 0] getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $width}
  }]
}

set pinned {}
if {[info exists ::retimed_cells]} {
  foreach cell $::retimed_cells {
    dict set pinned [$cell getName] 1
  }
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $pinned [$inst getName]]} continue
  if {[lindex [$inst getLocation] 1] >= $strip_ly} {
    lappend cells $inst
  }
}
set ::strip_ly $strip_ly
set moved {}

# Upwards in slabs of 10 um. A slab whose fill ends above the strip is
# swept again at a higher density, and the horizontal sweep below takes
# its excess east.
set slabs {}
foreach inst $cells {
  lassign [$inst getLocation] x y
  dict lappend slabs [expr {($x + [[$inst getMaster] getWidth] / 2) / $slab_width}] [list $inst $y]
}
dict for {slab members} $slabs {
  set members [lsort -integer -index 1 $members]
  set areas   [strip_areas $members $slab_width]
  set places  [lmap member $members {lindex $member 1}]
  set density $::strip_density
  lassign [strip_sweep $places $areas $strip_ly $density] fill swept
  while {$fill > $strip_uy && $density < 0.95} {
    set density [expr {min(0.95, $density * 1.1)}]
    lassign [strip_sweep $places $areas $strip_ly $density] fill swept
  }
  foreach member $members y $swept {
    set inst [lindex $member 0]
    set y [expr {min($y, $strip_uy - [[$inst getMaster] getHeight])}]
    if {$y != [lindex $member 1]} {
      $inst setLocation [lindex [$inst getLocation] 0] $y
      dict set moved [$inst getName] 1
    }
  }
}

# Eastwards in bands of eight rows, from the west end of the core
set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core_lx [[$block getCoreArea] xMin]
set bands {}
foreach inst $cells {
  lassign [$inst getLocation] x y
  dict lappend bands [expr {($y - $strip_ly) / $band_height}] [list $inst $x]
}
dict for {band members} $bands {
  set members [lsort -integer -index 1 $members]
  set areas   [strip_areas $members $band_height]
  set places  [lmap member $members {lindex $member 1}]
  lassign [strip_sweep $places $areas $core_lx $::strip_density] fill swept
  foreach member $members x $swept {
    set inst [lindex $member 0]
    if {$x != [lindex $member 1]} {
      $inst setLocation $x [lindex [$inst getLocation] 1]
      dict set moved [$inst getName] 1
    }
  }
}
puts "strip_spread: [dict size $moved] cells of the north strip moved to hold\
      [expr {round($::strip_density * 100)}]% ([expr {round($::strip_density * $::strip_band_share * 100)}]% next to the pins)"
