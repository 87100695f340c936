# ==========================================================================
# clock_spine.tcl  Clock root, south strip tree and north trunk
# ==========================================================================

# Run T4 hung both strips on one tree in the north strip. Its nets to the
# south strip ran through the column channels, where the global router
# took M4 and M5 along the partitions' edges, and one such net gave a leaf
# buffer 883 ps of input slew. Here the clock runs from its pin along the
# south strip to a centre buffer below the middle column channel. The
# centre feeds a balanced tree of the egress registers along the south
# strip and a trunk up the middle channel, with one repeater in its pocket,
# to the north strip, where the tree builder grows the north tree alone.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster $::env(ILV_CLOCK_BUFFER)]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A clock buffer on a new net, at a spot that the legalizer settles
proc spine_buffer {name input spot} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $::spine_master $name]
  set net   [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign $spot x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $net
}
set ::spine_master $master

# --------------------------------------------------------------------------
# Run from the clock pin
# --------------------------------------------------------------------------

# Placement buffered the pin's net as a long wire; those buffers go, and
# the pin's net takes every clock sink again
set port_net [[$block findBTerm clk_core] getNet]
set chain {}
set net $port_net
while {1} {
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} break
  lappend chain $inst
  set net [[$inst findITerm Y] getNet]
}
if {[llength $chain]} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $port_net && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
}
puts "clock_spine: [llength $chain] buffers removed from the clock pin's run"

# --------------------------------------------------------------------------
# Sinks of each strip
# --------------------------------------------------------------------------

# Registers below the south row form the south strip's groups, one for
# each channel's egress, and every other sink, clock gates included, stays
# with the north tree
set south_top [[[$block findInst u_channel_1] getBBox] yMin]
set south_sinks {}
set north_sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && [lindex [$inst getLocation] 1] < $south_top} {
    lappend south_sinks $iterm
  } else {
    lappend north_sinks $iterm
  }
}

# Centre of each channel's egress registers, west to east
set centres {}
for {set channel 0} {$channel < 8} {incr channel} {
  set xs {}
  foreach iterm $south_sinks {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[string first "u_egress.g_channel\[$channel\]." $name] == 0} {
      lappend xs [lindex [[$iterm getInst] getLocation] 0]
    }
  }
  if {![llength $xs]} {
    error "clock_spine: no egress register of channel $channel in the south strip"
  }
  lappend centres [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

# --------------------------------------------------------------------------
# Centre and trunk
# --------------------------------------------------------------------------

# The trunk's pocket is the row in the middle column channel
set pocket ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [[[$block findInst u_channel_1] getBBox] yMax] &&
      [$box yMax] < [[[$block findInst u_channel_0] getBBox] yMin] &&
      [$box xMin] >= [[[$block findInst u_channel_3] getBBox] xMax] &&
      [$box xMax] <= [[[$block findInst u_channel_5] getBBox] xMin]} {
    set pocket $box
    set pocket_row $row
  }
}
if {$pocket eq ""} {
  error "clock_spine: no trunk pocket in the middle column channel"
}
set trunk_x   [expr {([$pocket xMin] + [$pocket xMax]) / 2}]
set row_step  [[[lindex [$block getRows] 0] getBBox] dy]
set spine_y   [expr {[$core yMin] + 12 * $row_step}]
set spine_y   [expr {min($spine_y, $south_top - [um 2.0])}]
set north_y   [expr {[[[$block findInst u_channel_0] getBBox] yMax] + [um 2.16]}]

# Buffers on the run from the pin to the centre stand at most 100 um apart
lassign [lindex [[$block findBTerm clk_core] getBPins] 0] bpin
set pin_x  [expr {([[$bpin getBBox] xMin] + [[$bpin getBBox] xMax]) / 2}]
set hops   [expr {int(ceil(abs($pin_x - $trunk_x) / double([um 100.0])))}]
set net    $port_net
for {set hop 0} {$hop < $hops} {incr hop} {
  set x   [expr {$pin_x + ($trunk_x - $pin_x) * $hop / $hops}]
  set net [spine_buffer clock_run_$hop $net [list $x $spine_y]]
}
set centre [spine_buffer clock_centre $net [list $trunk_x $spine_y]]

# The repeater stands fixed in the middle of its pocket, and the pocket's
# blockage keeps the rest of it free
set repeater [spine_buffer clock_trunk_repeater $centre [list $trunk_x [$pocket yMin]]]
set inst     [[$repeater getFirstOutput] getInst]
set step     [$pocket_row getSpacing]
set site_x   [expr {[$pocket xMin] + ($trunk_x - [[$inst getMaster] getWidth] / 2 - [$pocket xMin]) / $step * $step}]
$inst setOrient [$pocket_row getOrient]
$inst setLocation $site_x [$pocket yMin]
$inst setPlacementStatus FIRM
set cell [$inst getBBox]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  if {[$area xMin] >= [$pocket xMin] && [$area xMax] <= [$pocket xMax] &&
      [$area yMin] >= [$pocket yMin] && [$area yMax] <= [$pocket yMax]} {
    lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] lx ly ux uy
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block $lx $ly [$cell xMin] $uy
    odb::dbBlockage_create $block [$cell xMax] $ly $ux $uy
  }
}
set trunk    [spine_buffer clock_north_trunk_end $repeater [list $trunk_x $north_y]]
# The partition branch of clock_balance.tcl hangs on this net as well
$trunk rename clock_north_trunk

# --------------------------------------------------------------------------
# South strip tree
# --------------------------------------------------------------------------

# A binary tree over the eight channel centres, each node at the middle of
# its two children, so that both branches of every node are equally long
proc tree_level {nodes} {
  set parents {}
  foreach {left right} $nodes {
    lappend parents [expr {($left + $right) / 2}]
  }
  return $parents
}
set level_1 [tree_level $centres]
set level_2 [tree_level $level_1]
set south_root [spine_buffer clock_south_root $centre [list [lindex [tree_level $level_2] 0] $spine_y]]
set taps {}
foreach x2 $level_2 half {0 1} {
  set net2 [spine_buffer clock_south_half_$half $south_root [list $x2 $spine_y]]
  foreach x1 [lrange $level_1 [expr {2 * $half}] [expr {2 * $half + 1}]] quarter {0 1} {
    set index [expr {2 * $half + $quarter}]
    set net1 [spine_buffer clock_south_quarter_$index $net2 [list $x1 $spine_y]]
    foreach x [lrange $centres [expr {2 * $index}] [expr {2 * $index + 1}]] channel [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
      lappend taps [spine_buffer clock_south_tap_$channel $net1 [list $x $spine_y]]
    }
  }
}

# Leaf clusters of at most 12 registers along each tap's stretch, each
# register to the tap whose centre is nearest
set cluster_size 12
set groups {}
foreach iterm $south_sinks {
  set x [lindex [[$iterm getInst] getLocation] 0]
  set best 0
  for {set channel 1} {$channel < 8} {incr channel} {
    if {abs($x - [lindex $centres $channel]) < abs($x - [lindex $centres $best])} {
      set best $channel
    }
  }
  dict lappend groups $best [list $x $iterm]
}
set leaves 0
dict for {channel members} $groups {
  set members [lsort -integer -index 0 $members]
  set count   [expr {int(ceil([llength $members] / double($cluster_size)))}]
  set size    [expr {int(ceil([llength $members] / double($count)))}]
  for {set start 0} {$start < [llength $members]} {incr start $size} {
    set cluster [lrange $members $start [expr {$start + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $cluster {
      lassign [[[lindex $member 1] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set spot [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    set leaf [spine_buffer clock_south_leaf_$leaves [lindex $taps $channel] $spot]
    foreach member $cluster {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr leaves
  }
}
puts "clock_spine: [llength $south_sinks] south strip registers on 8 taps and $leaves leaf buffers"

# --------------------------------------------------------------------------
# North tree
# --------------------------------------------------------------------------

if {$::env(ILV_NORTH_TREE) eq "spine"} {
  source [file join [file dirname [info script]] north_spine.tcl]
  set north_nets {}
} else {
  set north_root [spine_buffer clock_north_root $trunk [list $trunk_x $north_y]]
  $north_root rename clock_north
  foreach iterm $north_sinks {
    $iterm disconnect
    $iterm connect $north_root
  }
  set north_nets [list clock_north]
}
puts "clock_spine: [llength $north_sinks] sinks on the north tree"

# The tree builder grows trees below the listed nets alone: the north
# strip, the fabric clock and every gate's output. It splits the list at
# spaces and takes the names as the database spells them, so the names go
# in as one string.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
set clock_nets [join [concat $north_nets [[[$block findBTerm clk_ahb] getNet] getName] $gated] " "]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
puts "clock_spine: builder trees below [llength $north_nets] north nets, clk_ahb and [llength $gated] gates"

detailed_placement {*}$::env(ILV_DETAIL_PLACEMENT_ARGS)
