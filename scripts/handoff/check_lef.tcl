# ==========================================================================
# check_lef.tcl  LEF abstract against its routed database
# ==========================================================================

set failures 0
proc fail {text} {
  incr ::failures
  if {$::failures <= 20} {
    puts "FAIL: $text"
  }
}

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "LEF FAIL: $name is not set"
  exit 1
}

set odb            [input ILV_ODB]
set lef            [input ILV_LEF]
set blocked_layers [input ILV_BLOCKED_LAYERS]
set supply_layers  [input ILV_SUPPLY_LAYERS]
set reserved_layer [input ILV_RESERVED_LAYER none]
foreach file [list $odb $lef] {
  if {![file readable $file]} {
    puts "LEF FAIL: missing file $file"
    exit 1
  }
}

# Routed database and its abstract
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
if {[catch {read_lef $lef} message]} {
  puts "LEF FAIL: $lef does not read: $message"
  exit 1
}
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "LEF FAIL: $lef defines no macro [$block getName]"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc shape {layer box} {
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [um [$master getWidth]] x [um [$master getHeight]] um, the database's\
        [um [$die dx]] x [um [$die dy]] um"
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set database_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape [[$box getTechLayer] getName] $box]
    }
  }
  dict set database_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
}

set abstract_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape [[$box getTechLayer] getName] $box]
    }
  }
  dict set abstract_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
}

foreach name [dict keys $database_pins] {
  if {![dict exists $abstract_pins $name]} {
    fail "pin $name of the database is missing from the abstract"
  }
}
foreach name [dict keys $abstract_pins] {
  if {![dict exists $database_pins $name]} {
    fail "pin $name of the abstract is not in the database"
  }
}

set signal_count 0
dict for {name entry} $database_pins {
  if {![dict exists $abstract_pins $name]} continue
  lassign $entry type direction shapes
  lassign [dict get $abstract_pins $name] lef_type lef_direction lef_shapes
  if {$type in {POWER GROUND}} {
    # Supply pin shapes and layers
    if {$lef_type ne $type} {
      fail "supply pin $name is $lef_type in the abstract, $type in the database"
    }
    foreach item $shapes {
      if {$item ni $lef_shapes} {
        fail "supply pin $name: [lindex $item 0] shape at ([um [lindex $item 1]], [um [lindex $item 2]])\
              is missing from the abstract"
      }
    }
    set layers [lsort -unique [lmap item $lef_shapes {lindex $item 0}]]
    if {$layers ne [lsort $supply_layers]} {
      fail "supply pin $name is on $layers in the abstract, expected $supply_layers"
    }
    puts "lef: $name on $layers, [llength $lef_shapes] shapes"
    continue
  }
  incr signal_count
  if {$lef_direction ne $direction} {
    fail "pin $name is $lef_direction in the abstract, $direction in the database"
  }
  if {$lef_shapes ne $shapes} {
    set found [lmap item $lef_shapes {list [lindex $item 0] [um [lindex $item 1]] [um [lindex $item 2]]}]
    set wanted [lmap item $shapes {list [lindex $item 0] [um [lindex $item 1]] [um [lindex $item 2]]}]
    fail "pin $name: abstract $found, database $wanted"
  }
}
puts "lef: $signal_count signal pins compared by name, direction, layer and position"

# --------------------------------------------------------------------------
# Obstructions
# --------------------------------------------------------------------------

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [dict keys $obstructions] {
  if {$layer ni $blocked_layers} {
    fail "the abstract obstructs $layer, which the level leaves free"
  }
}

proc covers {boxes x y} {
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return 1
    }
  }
  return 0
}

# Reserved tracks and keep-outs
set reserved {}
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer eq $reserved_layer && [$box getDY] == [$die dy]} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    dict lappend keepouts $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set reserved [lsort -integer $reserved]

# A probe of points over the outline on each blocked layer. On the reserved
# layer the probe stands between the reserved tracks.
set columns 64
set rows    16
foreach layer $blocked_layers {
  if {![dict exists $obstructions $layer]} {
    fail "the abstract has no obstruction on $layer"
    continue
  }
  set boxes [dict get $obstructions $layer]
  set uncovered 0
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$die xMin] + ($column * 2 + 1) * [$die dx] / (2 * $columns)}]
    if {$layer eq $reserved_layer} {
      set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
      set x [expr {[lindex $reserved 0] + 2 * $pitch + ($x - [lindex $reserved 0]) / (4 * $pitch) * 4 * $pitch}]
    }
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {[$die yMin] + ($row * 2 + 1) * [$die dy] / (2 * $rows)}]
      if {![covers $boxes $x $y]} {
        incr uncovered
      }
    }
  }
  if {$uncovered} {
    fail "$layer: $uncovered of [expr {$columns * $rows}] probe points are not obstructed"
  }
}

# Keep-outs in the abstract
dict for {layer boxes} $keepouts {
  foreach box $boxes {
    lassign $box lx ly ux uy
    foreach {x y} [list $lx $ly $ux $uy [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]] {
      if {![dict exists $obstructions $layer] || ![covers [dict get $obstructions $layer] $x $y]} {
        fail "$layer: the database's obstruction at ([um $lx], [um $ly]) to ([um $ux], [um $uy]) is open at\
              ([um $x], [um $y])"
        break
      }
    }
  }
}
if {[dict size $keepouts]} {
  puts "lef: keep-out obstructions of the database on [lsort [dict keys $keepouts]] covered"
}

# Reserved tracks left open
if {$reserved_layer ne "none"} {
  if {![llength $reserved]} {
    fail "no reserved $reserved_layer track in the database"
  }
  set boxes [dict get $obstructions $reserved_layer]
  set closed 0
  set keepout_boxes [expr {[dict exists $keepouts $reserved_layer] ? [dict get $keepouts $reserved_layer] : {}}]
  foreach track $reserved {
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$track <= $lx || $track >= $ux} continue
      if {[lsearch -exact $keepout_boxes $box] >= 0} continue
      incr closed
      if {$closed <= 5} {
        fail "reserved $reserved_layer track at x = [um $track] um is obstructed from y = [um $ly] to [um $uy]"
      }
      break
    }
  }
  if {$closed} {
    fail "$closed of [llength $reserved] reserved $reserved_layer tracks are obstructed"
  }
  puts "lef: [llength $reserved] reserved $reserved_layer tracks, $closed obstructed outside the keep-out"
}

if {$failures} {
  if {$failures > 20} {
    puts "... [expr {$failures - 20}] more failures"
  }
  puts "LEF FAIL [$block getName]"
  exit 1
}
puts "LEF PASS [$block getName]"
