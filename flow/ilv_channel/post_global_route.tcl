# ==========================================================================
# post_global_route.tcl  Trunk guides on M5 and M6, M6 back for signals
# ==========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
set m5    [$tech findLayer M5]
set m6    [$tech findLayer M6]

# --------------------------------------------------------------------------
# Gcell grid and legal M6 tracks
# --------------------------------------------------------------------------

set ::row_edges [$grid getGridY]
lappend ::row_edges [[$block getDieArea] yMax]
set ::column_edges [$grid getGridX]
lappend ::column_edges [[$block getDieArea] xMax]

proc gcell_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# The global router leaves M6 out of its obstructions while signals stop at
# M5, so it sees no power straps there and lays trunks along gcell rows that
# the strap pairs fill. A track counts only where it keeps the wide-metal
# spacing to every strap, as the detailed router requires.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      lappend straps [list [$box yMin] [$box yMax] [$m6 getSpacing [$box getDY]]]
    }
  }
}
set half_width [expr {[$m6 getWidth] / 2}]
set legal_tracks [lrepeat [expr {[llength $::row_edges] - 1}] 0]
foreach track [[$block findTrackGrid $m6] getGridY] {
  set legal 1
  foreach strap $straps {
    lassign $strap strap_low strap_high spacing
    if {$track + $half_width + $spacing > $strap_low && $track - $half_width - $spacing < $strap_high} {
      set legal 0
      break
    }
  }
  if {$legal} {
    set row [gcell_index $::row_edges $track]
    lset legal_tracks $row [expr {[lindex $legal_tracks $row] + 1}]
  }
}

# --------------------------------------------------------------------------
# Trunk nets, found from clk_core through buffers, inverters and gates
# --------------------------------------------------------------------------

set clock_nets [list [[$block findBTerm clk_core] getNet]]
set trunks {}
for {set i 0} {$i < [llength $clock_nets]} {incr i} {
  set net [lindex $clock_nets $i]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [[$iterm getInst] findITerm Y]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$iterm getInst] findITerm GCLK]
    } else {
      set leaf 1
      continue
    }
    if {[$output getNet] ne "NULL" && [$output getNet] ni $clock_nets} {
      lappend clock_nets [$output getNet]
    }
  }
  if {!$leaf} {
    lappend trunks $net
  }
}

# --------------------------------------------------------------------------
# Guide edits
# --------------------------------------------------------------------------

proc add_guide {net layer via_layer x0 y0 x1 y1} {
  odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

# Via guides from one layer up to another over one gcell
proc add_stack {net low_level high_level x0 y0 x1 y1} {
  set tech [ord::get_db_tech]
  for {set level $low_level} {$level < $high_level} {incr level} {
    add_guide $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] $x0 $y0 $x1 $y1
  }
}

# Columns of a horizontal box where another guide of the net meets it
proc meeting_columns {net guide} {
  set box [$guide getBox]
  set columns {}
  foreach other [$net getGuides] {
    if {$other eq $guide} continue
    set other_box [$other getBox]
    set x0 [expr {max([$box xMin], [$other_box xMin])}]
    set x1 [expr {min([$box xMax], [$other_box xMax])}]
    if {$x0 >= $x1 || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    for {set column [gcell_index $::column_edges $x0]} {[lindex $::column_edges $column] < $x1} {incr column} {
      if {$column ni $columns} {
        lappend columns $column
      }
    }
  }
  lappend columns [gcell_index $::column_edges [$box xMin]] [gcell_index $::column_edges [expr {[$box xMax] - 1}]]
  return [lsort -integer -unique $columns]
}

# Rows of a vertical box where another guide of the net meets it
proc meeting_rows {net guide} {
  set box [$guide getBox]
  set rows {}
  foreach other [$net getGuides] {
    if {$other eq $guide} continue
    set other_box [$other getBox]
    set y0 [expr {max([$box yMin], [$other_box yMin])}]
    set y1 [expr {min([$box yMax], [$other_box yMax])}]
    if {$y0 >= $y1 || [$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
    for {set row [gcell_index $::row_edges $y0]} {[lindex $::row_edges $row] < $y1} {incr row} {
      if {$row ni $rows} {
        lappend rows $row
      }
    }
  }
  lappend rows [gcell_index $::row_edges [$box yMin]] [gcell_index $::row_edges [expr {[$box yMax] - 1}]]
  return [lsort -integer -unique $rows]
}

# Gcells of a run
proc run_cells {edges low high} {
  set cells {}
  for {set index [gcell_index $edges $low]} {[lindex $edges $index] < $high} {incr index} {
    lappend cells $index
  }
  return $cells
}

# Trunk load of a gcell
proc load_of {loads key} {
  return [expr {[dict exists $loads $key] ? [dict get $loads $key] : 0}]
}

# --------------------------------------------------------------------------
# Trunk runs below M5
# --------------------------------------------------------------------------

# The global router's layer assignment still drops a few trunk segments to
# M3 and M4 where M5 and M6 are full in its own model. Such a run moves up
# to M6 (horizontal) or M5 (vertical), with a via stack wherever another
# guide of the net meets it. Pin access guides of one gcell stay.
set lifted 0
foreach net $trunks {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    if {$level > 4 || $layer ne [$guide getViaLayer]} continue
    set box [$guide getBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      if {[gcell_index $::column_edges [$box xMin]] == [gcell_index $::column_edges [expr {[$box xMax] - 1}]]} continue
      set row_low  [$box yMin]
      set row_high [$box yMax]
      foreach column [meeting_columns $net $guide] {
        add_stack $net $level 6 [lindex $::column_edges $column] $row_low [lindex $::column_edges [expr {$column + 1}]] $row_high
      }
      add_guide $net $m6 $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } else {
      if {[gcell_index $::row_edges [$box yMin]] == [gcell_index $::row_edges [expr {[$box yMax] - 1}]]} continue
      foreach row [meeting_rows $net $guide] {
        add_stack $net $level 5 [$box xMin] [lindex $::row_edges $row] [$box xMax] [lindex $::row_edges [expr {$row + 1}]]
      }
      add_guide $net $m5 $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    odb::dbGuide_destroy $guide
    incr lifted
  }
}

# --------------------------------------------------------------------------
# Trunk runs on crowded M6 rows
# --------------------------------------------------------------------------

set m6_load [dict create]
foreach net $trunks {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6 || [$guide getViaLayer] ne $m6} continue
    set box [$guide getBox]
    set row [gcell_index $::row_edges [$box yMin]]
    foreach column [run_cells $::column_edges [$box xMin] [$box xMax]] {
      dict incr m6_load $row,$column
    }
  }
}

# A run in a row with more trunks than legal tracks moves to the
# neighbouring row with the most room. An M5 guide over both rows joins
# each place where the net met the old run.
set moved 0
foreach net $trunks {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6 || [$guide getViaLayer] ne $m6} continue
    set box [$guide getBox]
    set row [gcell_index $::row_edges [$box yMin]]
    set columns [run_cells $::column_edges [$box xMin] [$box xMax]]
    set crowded 0
    foreach column $columns {
      if {[load_of $m6_load $row,$column] > [lindex $legal_tracks $row]} {
        set crowded 1
      }
    }
    if {!$crowded} continue
    set target ""
    set best_room 0
    foreach candidate [list [expr {$row - 1}] [expr {$row + 1}]] {
      if {$candidate < 0 || $candidate >= [llength $legal_tracks]} continue
      set room [lindex $legal_tracks $candidate]
      foreach column $columns {
        set room [expr {min($room, [lindex $legal_tracks $candidate] - [load_of $m6_load $candidate,$column])}]
      }
      if {$room > $best_room} {
        set target $candidate
        set best_room $room
      }
    }
    if {$target eq ""} continue
    set span_low  [lindex $::row_edges [expr {min($row, $target)}]]
    set span_high [lindex $::row_edges [expr {max($row, $target) + 1}]]
    foreach column [meeting_columns $net $guide] {
      set x0 [lindex $::column_edges $column]
      set x1 [lindex $::column_edges [expr {$column + 1}]]
      add_guide $net $m5 $m5 $x0 $span_low $x1 $span_high
      add_guide $net $m5 $m6 $x0 [lindex $::row_edges $target] $x1 [lindex $::row_edges [expr {$target + 1}]]
    }
    add_guide $net $m6 $m6 [$box xMin] [lindex $::row_edges $target] [$box xMax] [lindex $::row_edges [expr {$target + 1}]]
    odb::dbGuide_destroy $guide
    foreach column $columns {
      dict incr m6_load $row,$column -1
      dict incr m6_load $target,$column
    }
    incr moved
  }
}
puts "post_global_route: [llength $trunks] trunk nets, $lifted guides lifted to M5 and M6, $moved M6 guides moved off the straps"

# --------------------------------------------------------------------------
# Signal layers
# --------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M5-M6
