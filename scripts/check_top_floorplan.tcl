# ==========================================================================
# check_top_floorplan.tcl  Holds the placed top to its floorplan targets
# ==========================================================================

# Usage, from the repository root:
#   ILV_TOP_ODB=build/ilv_top/.../3_3_place_gp.odb openroad -exit check_top_floorplan.tcl

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

proc pass {message} {
  puts "pass  $message"
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc overlaps {box lx ly ux uy} {
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

# Partition clock pin tap
proc drives_partition_clock {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "clk_core" || ![[[$load getInst] getMaster] isBlock]} {
    return 0
  }
  set reach [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set pin   [$load getBBox]
  return [overlaps [$inst getBBox] [expr {[$pin xMin] - $reach}] [expr {[$pin yMin] - $reach}] \
            [expr {[$pin xMax] + $reach}] [expr {[$pin yMax] + $reach}]]
}

# Placed top
if {![info exists ::env(ILV_TOP_ODB)] || ![file exists $::env(ILV_TOP_ODB)]} {
  error "check_top_floorplan: set ILV_TOP_ODB to a placed database of ilv_top"
}
read_db $::env(ILV_TOP_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
if {[$block getName] ne "ilv_top"} {
  error "check_top_floorplan: $::env(ILV_TOP_ODB) holds [$block getName], not ilv_top"
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < 2.8 || $aspect > 3.2} {
  fail "outline is [um [$die dx]] x [um [$die dy]] um, aspect [format %.3f $aspect], not about 3:1"
} else {
  pass "outline [um [$die dx]] x [um [$die dy]] um, aspect [format %.3f $aspect]"
}

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# Partition instances
set boxes {}
set orient_ok 1
for {set channel 0} {$channel < 8} {incr channel} {
  set inst [$block findInst u_channel_$channel]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ilv_channel"} {
    fail "u_channel_$channel is not an instance of ilv_channel"
    continue
  }
  if {![$inst isFixed]} {
    fail "u_channel_$channel is not fixed in place"
    set orient_ok 0
  }
  if {[$inst getOrient] ne "R0"} {
    fail "u_channel_$channel is in orientation [$inst getOrient], not R0"
    set orient_ok 0
  }
  dict set boxes $channel [$inst getBBox]
}
if {$orient_ok && [dict size $boxes] == 8} {
  pass "eight partitions fixed in orientation R0"
}

# Column k holds channel 2k north of 2k+1, columns west to east
if {[dict size $boxes] == 8} {
  set columns_ok 1
  for {set column 0} {$column < 4} {incr column} {
    set north [dict get $boxes [expr {2 * $column}]]
    set south [dict get $boxes [expr {2 * $column + 1}]]
    if {[$north xMin] != [$south xMin] || [$north yMin] <= [$south yMax]} {
      fail "column $column does not hold u_channel_[expr {2 * $column}] above u_channel_[expr {2 * $column + 1}]"
      set columns_ok 0
    }
    if {$column > 0} {
      set west [dict get $boxes [expr {2 * $column - 2}]]
      set gap  [expr {[$north xMin] - [$west xMax]}]
      if {$gap <= 0 || $gap > round(12.0 * $dbu)} {
        fail "channel west of column $column is [um $gap] um, not in (0, 12] um"
        set columns_ok 0
      }
      if {[$north yMin] != [$west yMin]} {
        fail "column $column is not level with column [expr {$column - 1}]"
        set columns_ok 0
      }
    }
  }
  set row_gap [expr {[[dict get $boxes 0] yMin] - [[dict get $boxes 1] yMax]}]
  if {$row_gap <= 0 || $row_gap > round(12.0 * $dbu)} {
    fail "channel between the rows is [um $row_gap] um, not in (0, 12] um"
    set columns_ok 0
  }
  if {$columns_ok} {
    pass "partitions in two rows of four, channel 2k north of 2k+1 in column k, channels at most 12 um"
  }

  # Channels hold no cell but the buffer beside each south-row partition's
  # clock pin, which drives that pin alone.
  set channels {}
  for {set column 0} {$column < 3} {incr column} {
    set west [dict get $boxes [expr {2 * $column + 1}]]
    set east [dict get $boxes [expr {2 * $column + 2}]]
    lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$east yMax]]
  }
  lappend channels [list [[dict get $boxes 1] xMin] [[dict get $boxes 1] yMax] \
                         [[dict get $boxes 7] xMax] [[dict get $boxes 0] yMin]]
  set in_channels {}
  set pin_buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[drives_partition_clock $inst]} {
      incr pin_buffers
      continue
    }
    foreach channel $channels {
      if {[overlaps [$inst getBBox] {*}$channel]} {
        lappend in_channels [$inst getName]
        break
      }
    }
  }
  if {[llength $in_channels]} {
    fail "[llength $in_channels] cells stand in the channels, first [lindex $in_channels 0]"
  } else {
    pass "no cell in the channels between partitions but $pin_buffers partition clock pin buffers"
  }
}

# --------------------------------------------------------------------------
# PLL keep-out
# --------------------------------------------------------------------------

# Keep-out box, south-east corner
set keepout [list [expr {[$die xMax] - [$die dx] / 10}] [$die yMin] [$die xMax] \
                  [expr {[$die yMin] + [$die dy] / 3}]]

set in_keepout {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend in_keepout [$inst getName]
  }
}
if {[llength $in_keepout]} {
  fail "[llength $in_keepout] cells stand in the keep-out, first [lindex $in_keepout 0]"
} else {
  pass "no cell in the keep-out [lmap value $keepout {um $value}]"
}

# Cells above the keep-out
set above {}
foreach inst [$block getInsts] {
  if {![overlaps [$inst getBBox] [lindex $keepout 0] [lindex $keepout 3] [$die xMax] [$die yMax]]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} continue
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {!$clock_cell} {
    lappend above [$inst getName]
  }
}
if {[llength $above]} {
  fail "[llength $above] cells other than the clock root and decap above the keep-out, first [lindex $above 0]"
} else {
  pass "above the keep-out only taps, clock cells and decap"
}

# Blockages below M8
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer &&
        [$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
        [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no routing blockage on $layer covers the keep-out"
  }
}

# Signal wiring in the keep-out
set low_layers {M1 M2 M3 M4 M5 M6 M7}
set signal_shapes {}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $low_layers &&
          [overlaps $shape {*}$keepout]} {
        lappend signal_shapes [$net getName]
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $low_layers && [overlaps $box {*}$keepout]} {
        lappend signal_shapes [$bterm getName]
      }
    }
  }
}
if {[llength $signal_shapes]} {
  fail "signal wires or pins below M8 in the keep-out: [lrange [lsort -unique $signal_shapes] 0 4]"
} else {
  pass "no signal wire or pin below M8 in the keep-out ($routed_nets nets routed)"
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc pin_box {bterm} {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return {}
  }
  return [lindex [[lindex $bpins 0] getBoxes] 0]
}

proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Edge of each pin group
set sides {
  ing_*        north
  egr_*        south
  clk_core     south
  ahb_*        west
  clk_ahb      west
  rst_ahb_n    west
  rst_core_n   west
  scan_*       west
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name (unplaced)"
  } elseif {$wanted eq ""} {
    lappend misplaced "$name (no side given)"
  } elseif {[edge_of $box] ne $wanted} {
    lappend misplaced "$name ([edge_of $box], not $wanted)"
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins on the wrong side: [lrange $misplaced 0 4]"
} else {
  pass "every pin on its edge"
}

# Ingress pins, middle third
set outside {}
foreach bterm [$block getBTerms] {
  if {![string match ing_* [$bterm getName]]} continue
  set box [pin_box $bterm]
  if {$box ne "" && ([$box xMin] < [$die dx] / 3 || [$box xMax] > 2 * [$die dx] / 3)} {
    lappend outside [$bterm getName]
  }
}
if {[llength $outside]} {
  fail "ingress pins outside the middle third of the north edge: [lrange $outside 0 4]"
} else {
  pass "ingress pins in the middle third of the north edge"
}

# clk_core pin position
set clock_box [pin_box [$block findBTerm clk_core]]
if {$clock_box ne "" && [dict size $boxes] == 8 &&
    ([$clock_box xMin] < [[dict get $boxes 7] xMax] || [$clock_box xMax] > [lindex $keepout 0])} {
  fail "clk_core at x = [um [$clock_box xMin]] um is not just west of the keep-out"
} else {
  pass "clk_core just west of the keep-out"
}

# Egress order and columns
set csv [open flow/ilv_top/serializer_pins.csv]
set order {}
foreach line [split [read $csv] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match position,* $line]} continue
  lappend order [lrange [split $line ,] 1 2]
}
close $csv
set last_x -1
set order_ok 1
foreach entry $order {
  lassign $entry name channel
  set bterm [$block findBTerm $name]
  set box [expr {$bterm eq "NULL" ? "" : [pin_box $bterm]}]
  if {$box eq ""} {
    fail "egress pin $name of serializer_pins.csv is missing"
    set order_ok 0
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x <= $last_x} {
    fail "egress pin $name is not east of the one before it"
    set order_ok 0
  }
  set last_x $x
  if {[dict size $boxes] == 8} {
    set column_box [dict get $boxes [expr {$channel | 1}]]
    if {$x < [$column_box xMin] || $x > [$column_box xMax]} {
      fail "egress pin $name of channel $channel is not below its partition"
      set order_ok 0
    }
  }
}
if {[llength $order] != 176} {
  fail "serializer_pins.csv lists [llength $order] pins, not 176"
} elseif {$order_ok} {
  pass "176 egress pins west to east in the serializer order, below their partitions"
}

# --------------------------------------------------------------------------
# Reserved M7 tracks
# --------------------------------------------------------------------------

# Blockage on every fourth track
set m7     [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half   [expr {[$m7 getWidth] / 2}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
  }
}
set missing {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
  set x [lindex $tracks $index]
  if {![dict exists $blocked $x] ||
      [lindex [dict get $blocked $x] 0] > $x - $half || [lindex [dict get $blocked $x] 1] < $x + $half} {
    lappend missing [um $x]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] reserved M7 tracks are not blocked, first at x = [lindex $missing 0] um"
} else {
  pass "[expr {([llength $tracks] + 3) / 4}] of [llength $tracks] M7 tracks blocked over the full height"
}

# Supply metal off the reserved tracks
set on_reserved {}
set reserved_spans [lsort -integer -index 0 [dict values $blocked]]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # A via counts with its whole outline if M7 is one of its layers
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$m7 ni [list [$via getTopLayer] [$via getBottomLayer]]} continue
      } elseif {[$box getTechLayer] ne $m7} {
        continue
      }
      foreach span $reserved_spans {
        if {[lindex $span 0] >= [$box xMax]} break
        if {[lindex $span 1] > [$box xMin]} {
          lappend on_reserved [$net getName]
          break
        }
      }
    }
  }
}
if {[llength $on_reserved]} {
  fail "[llength $on_reserved] special M7 shapes touch a reserved track, on [lsort -unique $on_reserved]"
} else {
  pass "no special M7 shape on a reserved track"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {[llength $failures]} {
  error "check_top_floorplan: [llength $failures] floorplan targets missed in $::env(ILV_TOP_ODB)"
}
puts "check_top_floorplan: every floorplan target holds in $::env(ILV_TOP_ODB)"
