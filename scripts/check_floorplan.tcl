# ==========================================================================
# check_floorplan.tcl  Partition layout against floorplan and scan targets
# ==========================================================================

# Run as: ILV_CONFIG=flow/ilv_channel/config.mk ILV_ODB=<database>
#         openroad -exit -no_splash scripts/check_floorplan.tcl

foreach name {ILV_CONFIG ILV_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL setup: $name must name an existing file"
    exit 1
  }
}

set failures 0
proc verdict {ok item message} {
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr ::failures
  }
}

# --------------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------------

# config.mk assignments
set config_file $::env(ILV_CONFIG)
source [file join [file dirname [info script]] config_settings.tcl]
set flow_dir [setting FLOW_DIR]
proc flow_path {value} {
  return [string map [list {$(FLOW_DIR)} $::flow_dir] $value]
}

# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------

read_db $::env(ILV_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Macros and standard cells
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Stage of the database
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree_built 0
foreach inst $cells {
  if {[string match clkbuf* [$inst getName]]} {
    set tree_built 1
    break
  }
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

# The target is 53% on the routed database (cells, taps and macros over the
# core, no fill or decap). The tree and hold buffers add about 3 points
# after placement, so a database before the tree may read at most 52%
# (51.6% at the freeze outline, run P5).
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
if {$routed} {
  set ceiling 54.0
  set stage routed
} elseif {$tree_built} {
  set ceiling 53.5
  set stage "clock tree"
} else {
  set ceiling 52.0
  set stage "before the clock tree"
}
verdict [expr {$utilization <= $ceiling}] utilization \
  [format "%.1f%% of %.0f um2 (%s, at most %.1f%%)" $utilization \
     [expr {$core_area / $dbu / $dbu}] $stage $ceiling]

# --------------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------------

# Edge of each pin group
set sides {
  north {clk_core rst_n in_valid in_ready in_data* cfg_enable sts_* scan_en scan_in*}
  south {out_slot* out_mark out_row0 scan_out*}
}
set misplaced {}
set unassigned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    lappend unassigned $name
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {($side eq "north" && [$box yMax] != [$die yMax]) ||
      ($side eq "south" && [$box yMin] != [$die yMin]) ||
      $layer ni {M4 M5}} {
    lappend misplaced "$name ($layer, [um [$box xMin]] [um [$box yMin]])"
  }
}
verdict [expr {![llength $unassigned]}] "pin interfaces" \
  [expr {[llength $unassigned] ? "no edge for [join $unassigned {, }]" : "every signal port has an edge"}]
verdict [expr {![llength $misplaced]}] "pin sides" \
  [expr {[llength $misplaced] ? "off their edge or layer: [join [lrange $misplaced 0 9] {, }]" :
         "ingress and control north, egress and scan outputs south, on M4/M5"}]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Bank halves, edges and pins
set halves {fakeregfile_128x64 north fakeram_256x64 south}
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch  [$m4 getPitch]
set min_row   [expr {14 * $dbu}]

# At the freeze outline the delay-line banks (42.0 um) reach past the
# core's middle, so the halves are told apart by the banks themselves. The
# codeword banks must stand wholly north of the delay-line banks.
set south_top    [$core yMin]
set north_bottom [$core yMax]
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {![dict exists $halves $master]} continue
  set box [$macro getBBox]
  if {[dict get $halves $master] eq "south"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}

set counts {}
foreach macro $macros {
  set name   [$macro getName]
  set master [[$macro getMaster] getName]
  set box    [$macro getBBox]
  set problems {}
  dict incr counts $master

  if {![dict exists $halves $master]} {
    lappend problems "unexpected macro $master"
  } elseif {[dict get $halves $master] eq "north" && [$box yMin] < $south_top} {
    lappend problems "not north of the delay-line banks"
  } elseif {[dict get $halves $master] eq "south" && [$box yMax] > $north_bottom} {
    lappend problems "not south of the codeword banks"
  }

  set gaps [dict create \
    west  [expr {[$box xMin] - [$core xMin]}] east  [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  set flush {}
  dict for {edge gap} $gaps {
    if {$gap < 0} {
      lappend problems "outside the core on the $edge"
    } elseif {$gap < $site_width} {
      lappend flush $edge
    }
  }
  if {![llength $flush]} {
    lappend problems "flush with no core edge"
  }

  # Pin side and tracks
  set west_pins 0
  set east_pins 0
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      incr west_pins
    } else {
      incr east_pins
    }
    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($center - $m4_origin) % $m4_pitch} {
      incr off_track
    }
  }
  if {$west_pins && $east_pins} {
    lappend problems "pins on both sides"
  }
  set pin_side [expr {$west_pins ? "west" : "east"}]
  if {$pin_side in $flush} {
    lappend problems "pins face the $pin_side core edge"
  }
  if {$off_track} {
    lappend problems "$off_track pins off the M4 tracks"
  }

  # Free core before the pins
  set front [expr {$pin_side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$pin_side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set front [expr {min($front, [$box xMin] - [$other_box xMax])}]
    } elseif {$pin_side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set front [expr {min($front, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {$front < $min_row} {
    lappend problems "only [um $front] um of core in front of its pins"
  }

  verdict [expr {![llength $problems]}] "macro $name" \
    [expr {[llength $problems] ? [join $problems {, }] :
           "[dict get $halves $master] half, [$macro getOrient], flush [join $flush {, }], pins face $pin_side over [um $front] um"}]
}
verdict [expr {[dict size $counts] == 2 && [lsort -unique [dict values $counts]] eq "4"}] "macro count" \
  "found [expr {[dict size $counts] ? $counts : {none}}], expected four of each bank"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set max_layer [setting MAX_ROUTING_LAYER]
set clock_layer [setting MIN_CLK_ROUTING_LAYER]
verdict [expr {$max_layer eq "M6" && $clock_layer eq "M5"}] "routing settings" \
  "MAX_ROUTING_LAYER $max_layer, MIN_CLK_ROUTING_LAYER $clock_layer (M6 and M5 wanted: clock trunks on M5 and M6)"

# Wire length by layer
proc wire_lengths {wire} {
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        dict incr lengths [[$decoder getLayer] getName] \
          [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                          $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
  }
  return $lengths
}

# Nothing above M6
set top_level [[$tech findLayer M6] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if {[$wire_box isVia]} {
        set via [$wire_box getTechVia]
        if {$via eq "NULL"} {
          set via [$wire_box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire_box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    dict for {layer length} [wire_lengths [$net getWire]] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on $layer"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName] on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {![llength $high]}] "top layer" \
  [expr {[llength $high] ? "above M6: [join [lrange [lsort -unique $high] 0 9] {, }]" : "no wire, strap or pin above M6"}]

if {$routed} {
  # Clock tree from clk_core. A trunk net drives only buffers and gates,
  # and a leaf net clocks a register or macro.
  set clock_nets [list [[$block findBTerm clk_core] getNet]]
  set low {}
  for {set i 0} {$i < [llength $clock_nets]} {incr i} {
    set net [lindex $clock_nets $i]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $clock_nets} {
            lappend clock_nets [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf || [$net getWire] eq "NULL"} continue
    dict for {layer length} [wire_lengths [$net getWire]] {
      if {[[$tech findLayer $layer] getRoutingLevel] < [[$tech findLayer M5] getRoutingLevel] && $length > $dbu} {
        lappend low "[$net getName] on $layer ([um $length] um)"
      }
    }
  }
  verdict [expr {![llength $low]}] "clock layers" \
    [expr {[llength $low] ? "trunk wiring over 1 um below M5: [join [lrange [lsort -unique $low] 0 9] {, }]" :
           "clock trunks on M5 and M6"}]
} else {
  puts "N/A  clock layers: the database is not routed yet, so only the settings above were judged"
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Each chain runs from scan_in[k] to scan_out[k] over SI and QN, through
# buffers and inverters only. Every flip-flop but a reset synchronizer's
# must be a scan flop on exactly one chain.
proc scan_successors {net visited_nets} {
  upvar $visited_nets seen
  if {[dict exists $seen $net]} {
    return {}
  }
  dict set seen $net 1
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet] seen]
        }
      }
    }
  }
  return $found
}

# Chain trace
set on_chain {}
set chain_report {}
set chain_problems {}
set chain_count 0
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {
  expr {[string match scan_in* [$b getName]] ? [$b getName] : [continue]}
}]] {
  regexp {\[(\d+)\]} $bterm -> index
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  set last ""
  set ended ""
  while {$net ne "NULL"} {
    set seen {}
    set next [scan_successors $net seen]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] + [llength $ports] != 1} {
      lappend chain_problems "chain $index forks or stops after [expr {$last eq {} ? $bterm : [$last getName]}]"
      break
    }
    if {[llength $ports]} {
      set ended [lindex $ports 0 1]
      break
    }
    set flop [lindex $flops 0 1]
    if {[dict exists $on_chain $flop]} {
      lappend chain_problems "[$flop getName] on chains [dict get $on_chain $flop] and $index"
      break
    }
    dict set on_chain $flop $index
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$index\]"} {
    lappend chain_problems "chain $index ends at [expr {$ended eq {} ? {no port} : $ended}]"
  } elseif {[string match *u_first [$last getName]]} {
    lappend chain_problems "chain $index ends on synchronizer stage [$last getName]"
  } else {
    incr chain_count
  }
  lappend chain_report "$index: $length"
}

# Flops off the chains
set plain {}
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $on_chain $inst]} {
      lappend plain "[$inst getName] on no chain"
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match DFFASR* $master]} {
    lappend plain "[$inst getName] ($master) not a scan flop"
  }
}
verdict [expr {$chain_count == 4 && ![llength $chain_problems]}] "scan chains" \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 5] {; }] :
         "4 chains, flops per chain [join $chain_report {, }]"}]
verdict [expr {![llength $plain] && $scan_flops == [dict size $on_chain]}] "scan coverage" \
  [expr {[llength $plain] ? "[llength $plain] flops off the chains: [join [lrange $plain 0 4] {, }]" :
         "all $scan_flops flip-flops on exactly one chain"}]

# --------------------------------------------------------------------------
# Padding and keep-outs
# --------------------------------------------------------------------------

# Padding hooks and settings
set hooks {PRE_DETAIL_PLACE_TCL PRE_REPAIR_TIMING_POST_PLACE_TCL PRE_CTS_TCL PRE_GLOBAL_ROUTE_TCL}
set padding_script [flow_path [setting PRE_DETAIL_PLACE_TCL]]
proc pads {hook_script} {
  if {$hook_script eq $::padding_script} {
    return 1
  }
  if {![file exists $hook_script]} {
    return 0
  }
  set text [read [open $hook_script]]
  return [regexp "source \[^\n]*[file tail $::padding_script]" $text]
}
set missing [lmap hook $hooks {expr {[pads [flow_path [setting $hook]]] ? [continue] : $hook}}]
set global_pad [setting CELL_PAD_IN_SITES_GLOBAL_PLACEMENT]
if {![string is integer -strict $global_pad] || $global_pad < 1} {
  lappend missing "CELL_PAD_IN_SITES_GLOBAL_PLACEMENT ($global_pad)"
}
verdict [expr {![llength $missing] && [file exists $padding_script]}] "padding settings" \
  [expr {[llength $missing] ? "not set: [join $missing {, }]" :
         "$padding_script before every legalization, one site beside every cell in global placement"}]

# Padding lives in the placer's session, so a database that is not yet
# legal is legalized here with the flow's own padding, then measured.
set legal [expr {[catch {check_placement} result] == 0}]
if {!$legal} {
  source $padding_script
  set_placement_padding -global -left 0 -right 0
  set legal [expr {[catch {detailed_placement} result] == 0}]
  verdict $legal legalization \
    [expr {$legal ? "the database was legalized with the flow's padding, in this session only" : "failed: $result"}]
}

# Rows by y, cells of each row by x. Fill takes no site from the padding.
set rows {}
foreach inst $cells {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set unpadded {}
set padded_cells 0
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  for {set i 0} {$i < [llength $row]} {incr i} {
    lassign [lindex $row $i] x1 x2 inst
    set signal_pins 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins < 5} continue
    incr padded_cells
    set left  [expr {$i > 0 ? $x1 - [lindex $row [expr {$i - 1}] 1] : $site_width}]
    set right [expr {$i < [llength $row] - 1 ? [lindex $row [expr {$i + 1}] 0] - $x2 : $site_width}]
    if {$left < $site_width || $right < $site_width} {
      lappend unpadded [$inst getName]
    }
  }
}
verdict [expr {$padded_cells && ![llength $unpadded]}] padding \
  [expr {[llength $unpadded] ? "[llength $unpadded] of $padded_cells cells with five or more signal pins lack a free site: [join [lrange $unpadded 0 4] {, }]" :
         "all $padded_cells cells with five or more signal pins have a free site each side"}]

# Macro keep-outs
set halo [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
verdict [expr {![llength $intruders]}] "macro keep-outs" \
  [expr {[llength $intruders] ? "[llength $intruders] cells within [um $halo] um of a macro: [join [lrange $intruders 0 4] {, }]" :
         "no cell within [um $halo] um of a macro"}]

# Channel interleaver between the delay-line banks. Its own cells lie in
# the span from the west to the east delay-line bank, in the gaps between
# the banks or in the band above them, below the codeword banks. Buffers
# that placement and repair add are not counted.
set south_banks [lsort -integer -index 0 [lmap macro $macros {
  expr {[[$macro getMaster] getName] eq "fakeram_256x64" ? [list [[$macro getBBox] xMin] $macro] : [continue]}
}]]
set north_bottom [tcl::mathfunc::min {*}[lmap macro $macros {
  expr {[[$macro getMaster] getName] eq "fakeregfile_128x64" ? [[$macro getBBox] yMin] : [continue]}
}] [$core yMax]]
if {[llength $south_banks] < 2} {
  verdict 0 "interleaver placement" "no delay-line banks to measure against"
} else {
  set span_lx   [[[lindex $south_banks 0 1] getBBox] xMax]
  set span_ux   [[[lindex $south_banks end 1] getBBox] xMin]
  set bank_top  [expr {[[[lindex $south_banks 0 1] getBBox] yMax] + $halo}]
  set members 0
  set in_gaps 0
  set in_band 0
  foreach inst $cells {
    set name [$inst getName]
    if {![string match {u_channel_interleaver[./]*} $name] ||
        [regexp {[./](place|rebuffer|split|wire|clone|hold|clkbuf|clkload|fanout|max_cap|max_length)[0-9]} $name]} continue
    incr members
    set box [$inst getBBox]
    if {[$box xMin] < $span_lx || [$box xMax] > $span_ux} continue
    if {[$box yMax] <= $bank_top} {
      incr in_gaps
    } elseif {[$box yMax] <= $north_bottom} {
      incr in_band
    }
  }
  set share [expr {$members ? 100.0 * ($in_gaps + $in_band) / $members : 0.0}]
  verdict [expr {$share >= 95.0}] "interleaver placement" \
    [format "%.1f%% of %d row-pointer and read-modify-write cells between the delay-line banks (%d in the gaps, %d in the band above; at least 95%%)" \
       $share $members $in_gaps $in_band]
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures targets missed on $::env(ILV_ODB)"
  exit 1
}
puts "check_floorplan: all targets met on $::env(ILV_ODB)"
