# ==========================================================================
# abstract_lef.tcl  LEF abstract of a routed level
# ==========================================================================

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "HANDOFF FAIL: $name is not set"
  exit 1
}

set odb            [input ILV_ODB]
set output         [input ILV_LEF]
set blocked_layers [input ILV_BLOCKED_LAYERS]
set supply_layers  [input ILV_SUPPLY_LAYERS]
set reserved_layer [input ILV_RESERVED_LAYER none]

if {![file readable $odb]} {
  puts "HANDOFF FAIL: missing file $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# LEF numbers and shapes
proc um {value} {
  set text [format %.4f [expr {double($value) / $::dbu}]]
  return [regsub {\.?0+$} $text ""]
}

proc rect {box} {
  return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc signal_pin {bterm} {
  set lines [list "  PIN [$bterm getName]" \
                  "    DIRECTION [$bterm getIoType] ;" \
                  "    USE [$bterm getSigType] ;"]
  foreach bpin [$bterm getBPins] {
    lappend lines "    PORT"
    foreach box [$bpin getBoxes] {
      lappend lines "      LAYER [[$box getTechLayer] getName] ;" "        [rect [corners $box]]"
    }
    lappend lines "    END"
  }
  lappend lines "  END [$bterm getName]"
  return $lines
}

# A supply pin holds the net's straps on every supply layer, the database's
# own pin layer among them.
proc supply_pin {bterm layers} {
  set shapes {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in $layers} {
        dict lappend shapes $layer [corners $box]
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [corners $box]
    }
  }
  set use [expr {[$bterm getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  set lines [list "  PIN [$bterm getName]" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer $layers {
    if {![dict exists $shapes $layer]} {
      puts "HANDOFF FAIL: [$bterm getName] has no shape on $layer"
      exit 1
    }
    lappend lines "      LAYER $layer ;"
    foreach box [lsort -unique [dict get $shapes $layer]] {
      lappend lines "        [rect $box]"
    }
  }
  lappend lines "    END" "  END [$bterm getName]"
  return $lines
}

# Pins by name
set pins {}
set signal_count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend pins {*}[supply_pin $bterm $supply_layers]
  } else {
    lappend pins {*}[signal_pin $bterm]
    incr signal_count
  }
}

# --------------------------------------------------------------------------
# Obstructions
# --------------------------------------------------------------------------

# Every signal layer of the level is blocked over the whole outline. On the
# reserved layer the tracks that the database blocks over its full height
# stay open for the chip's wires. Each opening reaches the edges of the
# wires on the neighbouring tracks. The database's other obstructions on
# that layer, such as the PLL keep-out, close the openings where they lie.
set die_box [corners $die]
set obstructions {}
foreach layer $blocked_layers {
  if {$layer ne $reserved_layer} {
    dict lappend obstructions $layer $die_box
    continue
  }
  set tech_layer [$tech findLayer $layer]
  set pitch      [$tech_layer getPitch]
  set half_width [expr {[$tech_layer getWidth] / 2}]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer} continue
    if {[$box getDY] == [$die dy]} {
      lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      dict lappend obstructions $layer [corners $box]
    }
  }
  if {![llength $reserved]} {
    puts "HANDOFF FAIL: no reserved $layer track in the database"
    exit 1
  }
  set x [$die xMin]
  foreach track [lsort -integer $reserved] {
    set open_lx [expr {$track - $pitch + $half_width}]
    set open_ux [expr {$track + $pitch - $half_width}]
    if {$open_lx > $x} {
      dict lappend obstructions $layer [list $x [$die yMin] $open_lx [$die yMax]]
    }
    set x $open_ux
  }
  if {$x < [$die xMax]} {
    dict lappend obstructions $layer [list $x [$die yMin] [$die xMax] [$die yMax]]
  }
  puts "abstract: [llength $reserved] reserved $layer tracks left open"
}

# --------------------------------------------------------------------------
# File
# --------------------------------------------------------------------------

file mkdir [file dirname $output]
set lef [open $output w]
puts $lef "# Written by scripts/handoff/abstract_lef.tcl from [file tail $odb]"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"
puts $lef [join $pins \n]
puts $lef "  OBS"
dict for {layer boxes} $obstructions {
  puts $lef "    LAYER $layer ;"
  foreach box $boxes {
    puts $lef "      [rect $box]"
  }
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "abstract: wrote $output, $signal_count signal pins, supply on $supply_layers,\
      obstructions on [dict keys $obstructions]"
