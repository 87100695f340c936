# ==========================================================================
# clock_balance.tcl  Clock groups delayed to the latest free leaf
# ==========================================================================

# The tree builder balances the top's registers and clock gates alone (the
# partition pins are released before it runs). The gates are then hung
# higher in its tree by their branch's delay, the partitions get a branch of
# their own, and every group still early is delayed, one buffer ahead of it
# at a time, until its registers' mean lies within half a buffer's delay of
# the latest free leaf at the slow corner. The groups are each leaf buffer
# of the free tree, each clock gate, and each partition pin, whose
# registers' mean stands at the pin's arrival plus the midpoint of the
# view's earliest and latest register, since the partition's port budgets
# count from that mean. A delay buffer stands beside the driver it follows,
# so every new net above the leaf level is a pin-access stub.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

# Insertion inside the partition at the slow corner, from its view (ps)
source [file join [file dirname [info script]] view_insertion.tcl]
lassign [view_insertion $::env(ILV_CHANNEL_SLOW_LIB)] insertion(min) insertion(max)
set inside [expr {($insertion(min) + $insertion(max)) / 2.0}]

# Latest rising arrival at a pin over the loaded corners, in ps
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc mean {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The clock gate above a register clock pin, or ""
source [file join [file dirname [info script]] clock_gate_above.tcl]

# The buffer that drives a register clock pin, or ""
proc leaf_buffer {pin} {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[$driver getInst] getName]
}

# A buffer ahead of one input pin, beside the pin's present driver, or
# beside the pin's own cell when ILV_DELAY_AT is load (config.mk). A driver
# that stands fixed in a pocket gets its delay buffer fixed beside it in the
# same row, since the legalizer would take it out of the pocket
proc delay_pin {iterm name master} {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {[$driver getPlacementStatus] eq "FIRM"} {
    insert_clock_buffer $iterm $master $name ${name}_clock [$driver getLocation]
    place_at_pin [[ord::get_db_block] findInst $name] [$driver getLocation]
  } elseif {$::env(ILV_DELAY_AT) eq "load"} {
    insert_clock_buffer $iterm $master $name ${name}_clock [[$iterm getInst] getLocation]
  } else {
    insert_clock_buffer $iterm $master $name ${name}_clock [$driver getLocation]
  }
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

set_propagated_clock [all_clocks]
report_worst_slack -max

# Registers under a clock gate belong to the gate's group, the others to
# their leaf buffer's group
set entries {}
set members {}
set leaves  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set entries [$inst getName] [$inst findITerm clk_core]
  }
}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[[[$pin instance] cell] name] eq "ilv_channel"} continue
  set group [clock_gate_above [[sta::sta_to_db_pin $pin] getNet]]
  if {$group ne ""} {
    dict set entries $group [[$block findInst $group] findITerm CLK]
  } else {
    set group [leaf_buffer $pin]
    if {$group eq ""} continue
    dict set entries $group [[$block findInst $group] findITerm A]
    dict set leaves $group 1
  }
  dict lappend members $group $pin
}

# report_worst_slack brings the arrivals up to date after each edit
proc group_means {entries members inside} {
  estimate_parasitics -placement
  report_worst_slack -max
  set means {}
  dict for {name iterm} $entries {
    if {[dict exists $members $name]} {
      dict set means $name [mean [lmap pin [dict get $members $name] {late_arrival $pin}]]
    } else {
      dict set means $name [expr {[late_arrival [get_pins $name/clk_core]] + $inside}]
    }
  }
  return $means
}

# --------------------------------------------------------------------------
# Tree walks and placement
# --------------------------------------------------------------------------

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  return [$driver getInst]
}

proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        $iterm disconnect
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
      return
    }
    set inst [driver_inst $net]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set parent [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $parent
  }
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A partition's tap stands fixed on the row nearest its pin, in the north
# strip or in the pin's pocket in the row channel, at the site nearest the
# pin.
proc place_at_pin {inst spot} {
  lassign $spot x y
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set gap [expr {min(abs([$box yMin] - $y), abs([$box yMax] - $y))}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $row]
    }
  }
  if {$best eq ""} {
    error "clock_balance: no row under the pin at $spot"
  }
  set row   [lindex $best 1]
  set box   [$row getBBox]
  set step  [$row getSpacing]
  set width [[$inst getMaster] getWidth]
  set site_x [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $step) * $step}]
  set site_x [expr {max([$box xMin], min($site_x, [$box xMax] - $width))}]

  # Off the fixed cells of the row, such as taps and end caps
  set fixed {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set cell [$other getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend fixed [list [$cell xMin] [$cell xMax]]
    }
  }
  for {set shift 0} {$shift < 200} {incr shift} {
    set found ""
    foreach sign {1 -1} {
      set trial [expr {$site_x + $sign * $shift * $step}]
      if {$trial < [$box xMin] || $trial + $width > [$box xMax]} continue
      set clear 1
      foreach span $fixed {
        if {[lindex $span 0] < $trial + $width && [lindex $span 1] > $trial} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set found $trial
        break
      }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} {
    error "clock_balance: no free site for [$inst getName] near $spot"
  }
  set site_x $found
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x [$box yMin]
  $inst setPlacementStatus FIRM

  # The blockage that kept a pocket free now spans the rest of it alone
  set block [ord::get_db_block]
  set cell  [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] >= [$cell xMax] || [$area xMax] <= [$cell xMin] ||
        [$area yMin] >= [$cell yMax] || [$area yMax] <= [$cell yMin]} continue
    lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] lx ly ux uy
    odb::dbBlockage_destroy $blockage
    if {$lx < [$cell xMin]} {
      odb::dbBlockage_create $block $lx $ly [$cell xMin] $uy
    }
    if {$ux > [$cell xMax]} {
      odb::dbBlockage_create $block [$cell xMax] $ly $ux $uy
    }
  }
}

# The builder balances a gate's driver like a register pin, so the gated
# registers come out later than the free ones by the gated branch, and
# delaying every free leaf to them put 1,300 delay buffers below the common
# tree (run T3). The gate's driver moves instead to the ancestor net that is
# early by the branch's delay, and the builder's buffers left without loads
# are removed. A wire costs 0.1 ps/um.
proc gate_higher {name gate target leaves} {
  set entry   [[driver_inst [$gate getNet]] findITerm A]
  set arrival [late_arrival [sta_pin $entry]]
  set spot    [[$entry getInst] getLocation]
  set chosen  "NULL"
  set net     [$entry getNet]
  set net     [[[driver_inst $net] findITerm A] getNet]
  while {$net ne "NULL"} {
    set chosen $net
    if {[$net getName] eq "clock_north_trunk"} break
    set source [driver_inst $net]
    if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} break
    set early [expr {[late_arrival [sta_pin [$source findITerm Y]]] + 0.1 * [distance [$source getLocation] $spot]}]
    if {$early <= $target && ![dict exists $leaves [$source getName]]} break
    set net [[$source findITerm A] getNet]
  }
  set old [$entry getNet]
  $entry disconnect
  $entry connect $chosen
  remove_unloaded $old
  puts [format "clock_balance: %-60s on %s, driver %.1f ps, target %.1f ps" $name [$chosen getName] $arrival $target]
}

# --------------------------------------------------------------------------
# Partition pins
# --------------------------------------------------------------------------

# The north row's partitions get a branch of their own beside the north
# tree's root: a buffer at x 289.5 um in the north strip, one for each pair
# of columns and a tap beside each pin. The south row's branch runs in the
# row channel instead: a buffer in the trunk's
# pocket, one in the pockets of columns 1 and 2 and a tap in each pin's
# pocket, fed from beside the centre buffer up the middle column channel,
# so no clock net crosses a partition. Fed from the north strip,
# the south-row taps' nets were routed through the column channels, 221 um
# for a 97 um drop, and the south-row pins came 55 to 75 ps later at global
# routing than the tree stage had balanced them (run T5). Every net above
# the taps drives buffers alone, so it routes on M6 and M7. A pin early
# against the free leaves gets delay ahead of its tap, and one late stays
# late.
proc clock_buffer_at {master name input spot} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $master $name]
  set net   [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_at_pin $inst $spot
  return $net
}

proc pin_spot {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set source [$block findNet clock_north_trunk]
if {$source eq "NULL" || [$block findInst clock_centre] eq "NULL"} {
  error "clock_balance: no clock_north_trunk net or clock_centre buffer from clock_spine.tcl"
}
set repeater_spot [[$block findInst clock_trunk_repeater] getLocation]

# Pins west to east, one list a row
set north_pins [lmap channel {0 2 4 6} {[$block findInst u_channel_$channel] findITerm clk_core}]
set south_pins [lmap channel {1 3 5 7} {[$block findInst u_channel_$channel] findITerm clk_core}]
set strip_y [lindex [pin_spot [lindex $north_pins 0]] 1]
set xs      [lmap pin $north_pins {lindex [pin_spot $pin] 0}]
set pair_xs [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]]

# A partition is delayed ahead of its tap, beside the tap's driver: a
# delay buffer between a pocket's tap and its pin was legalized out of the
# pocket into the south strip, and the pin's net then ran 90 um back up
# (run T5, 843 ps at the south-row pins against 550)
set taps 0
proc hang_tap {master pin input} {
  upvar taps taps entries entries
  set tap_net [clock_buffer_at $master clock_tap_$taps $input [pin_spot $pin]]
  $pin connect $tap_net
  dict set entries [[$pin getInst] getName] [[[ord::get_db_block] findInst clock_tap_$taps] findITerm A]
  incr taps
}

# The north-row branch takes the trunk end's input: hung on the trunk's
# output, it came 27 ps later than the free leaves once the gate feeds below
# had taken the load off the north tree's root net (trial s8 on R1's
# placement), and a late branch gets no delay.
set north_feed [[[driver_inst $source] findITerm A] getNet]
set branch [clock_buffer_at $master partition_clock_root $north_feed \
              [list [expr {([lindex $pair_xs 0] + [lindex $pair_xs 1]) / 2}] $strip_y]]
foreach pair {0 1} {
  set pair_net [clock_buffer_at $master partition_clock_pair_$pair $branch [list [lindex $pair_xs $pair] $strip_y]]
  foreach pin [lrange $north_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    hang_tap $master $pin $pair_net
  }
}

# The south row's feed stands beside the centre buffer in the south strip,
# where its delay chain goes, and its net runs up the middle column channel
# beside the trunk to the branch's root in the trunk's pocket
set centre      [$block findInst clock_centre]
set feed_net    [clock_buffer_at $master partition_clock_south_feed [[$centre findITerm Y] getNet] [$centre getLocation]]
set south_branch [clock_buffer_at $master partition_clock_south_root $feed_net $repeater_spot]
foreach pair {0 1} inner {1 2} outer {0 3} {
  set inner_pin [lindex $south_pins $inner]
  set pair_net [clock_buffer_at $master partition_clock_south_pair_$pair $south_branch [pin_spot $inner_pin]]
  hang_tap $master $inner_pin $pair_net
  hang_tap $master [lindex $south_pins $outer] $pair_net
}
puts "clock_balance: partition branches from [$north_feed getName] and [$feed_net getName], $taps taps"

# --------------------------------------------------------------------------
# Gates
# --------------------------------------------------------------------------

# Every gate moves, never below a free leaf buffer, whose delay buffers
# would then delay it too. Removing the builder's buffers for them speeds
# up the free leaves that shared their nets, so a second pass takes the
# gates that then stand late higher again.
set moved 0
set passes [expr {$::env(ILV_NORTH_TREE) eq "spine" ? 0 : 2}]
for {set pass 0} {$pass < $passes} {incr pass} {
  set means     [group_means $entries $members $inside]
  set reference [tcl::mathfunc::max {*}[lmap name [dict keys $leaves] {dict get $means $name}]]
  dict for {name entry} $entries {
    if {[dict exists $leaves $name] || ![dict exists $members $name]} continue
    set late [expr {[dict get $means $name] - $reference}]
    if {$pass > 0 && $late < 10.0} continue
    set driver [[driver_inst [$entry getNet]] findITerm A]
    gate_higher $name $entry [expr {[late_arrival [sta_pin $driver]] - $late}] $leaves
    incr moved
  }
}
puts "clock_balance: $moved gate moves"

# --------------------------------------------------------------------------
# Gate feeds
# --------------------------------------------------------------------------

# The moves above hung 28 gate drivers on the north tree's root net, which
# then ran 440 um with 30 loads (113 fF at FF); the west gates saw 352 ps
# of slew at SS against the limit of 320, and FIFO 0's gate driver took
# 157.7 ps at FF (run R2). Fed from clock_north instead, the same gates
# left that net with 14 loads over 467 um and 319 ps at global routing
# (trial s8). So the gate drivers that the moves hang on clock_north or on
# a net that the builder's root buffer drives go to a feed of their own:
# one buffer for each cluster of drivers within 30 um in x, at the
# cluster's centre. The feeds west of the north tree's root hang on one
# side buffer at their mean place, those east of it on another, and the
# side buffers take clock_north_trunk beside clock_north_root. A gate thus
# sits one buffer deeper than a driver on clock_north and as deep as one on
# the root net, and only clock_north_trunk runs to both sides of the strip.
# A gate that then stands 10 ps or more late goes past its feed onto the
# side buffer's net.
set north_net  [$block findNet clock_north]
set north_root [driver_inst $north_net]
set hung_nets  [list $north_net]
foreach iterm [$north_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clkbuf_* [$inst getName]]} {
    lappend hung_nets [[$inst findITerm Y] getNet]
  }
}
set fed {}
foreach net $hung_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match clock_gate_driver_* [$inst getName]]} {
      lappend fed [list [lindex [$inst getLocation] 0] $iterm]
    }
  }
}

# A clock buffer on input (NULL leaves its input free), placed for the
# legalizer at the mean place of the pins' instances, driving the pins
proc clock_buffer_over {name input iterms} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set inst [odb::dbInst_create $block $::clock_balance_master $name]
  set net  [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}
set ::clock_balance_master $master

set fed     [lsort -integer -index 0 $fed]
set reach   [expr {30 * [$block getDbUnitsPerMicron]}]
set clusters {}
set cluster {}
foreach member $fed {
  if {[llength $cluster] && [lindex $member 0] - [lindex [lindex $cluster 0] 0] > $reach} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $member
}
if {[llength $cluster]} {
  lappend clusters $cluster
}
set feeds {}
foreach cluster $clusters {
  set name clock_gate_feed_[llength $feeds]
  lappend feeds [clock_buffer_over $name NULL [lmap member $cluster {lindex $member 1}]]
}
set root_x [lindex [$north_root getLocation] 0]
set sides 0
foreach side {west east} {
  set inputs {}
  foreach feed $feeds {
    set x [lindex [$feed getLocation] 0]
    if {($side eq "west") == ($x < $root_x)} {
      lappend inputs [$feed findITerm A]
    }
  }
  if {[llength $inputs]} {
    clock_buffer_over clock_gate_$side $source $inputs
    incr sides
  }
}
puts "clock_balance: [llength $fed] gate drivers on [llength $feeds] feeds below $sides side buffers"

set means     [group_means $entries $members $inside]
set reference [tcl::mathfunc::max {*}[lmap name [dict keys $leaves] {dict get $means $name}]]
set lifted    0
dict for {name entry} $entries {
  if {[dict exists $leaves $name] || ![dict exists $members $name]} continue
  set driver [driver_inst [$entry getNet]]
  if {$driver eq "NULL" || ![string match clock_gate_driver_* [$driver getName]]} continue
  set feed_net [[$driver findITerm A] getNet]
  set feed     [driver_inst $feed_net]
  if {![string match clock_gate_feed_* [$feed getName]]} continue
  if {[dict get $means $name] - $reference < 10.0} continue
  set side_net [[$feed findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $side_net
  remove_unloaded $feed_net
  incr lifted
}
puts [format "clock_balance: reference %.1f ps, %d late gates past their feeds" $reference $lifted]

# --------------------------------------------------------------------------
# Branches delayed as a whole
# --------------------------------------------------------------------------

# The south strip's tree from clock_spine.tcl is shallower than the north
# tree by about 270 ps. Delayed leaf by leaf, its 48 leaves took 576 of
# the 754 delay buffers, so the whole tree is delayed first, by a chain
# ahead of its root, until its leaves' mean lies within a buffer's delay
# of the latest leaf of the north tree. The partition branches are early
# by 140 to 170 ps and are delayed so too, the south row's ahead of its
# feed buffer in the south strip, since the pockets hold no such chain.
set north_leaves [lsearch -all -inline -not -glob [dict keys $leaves] clock_south_leaf_*]
if {![llength $north_leaves]} {
  error "clock_balance: no leaf of the north tree"
}
proc delay_branch {root_name groups label} {
  upvar entries entries members members inside inside north_leaves north_leaves master master
  set root [[ord::get_db_block] findInst $root_name]
  if {$root eq "NULL" || ![llength $groups]} {
    error "clock_balance: no $root_name or no group below it"
  }
  set chain 0
  while {1} {
    set means     [group_means $entries $members $inside]
    set reference [tcl::mathfunc::max {*}[lmap name $north_leaves {dict get $means $name}]]
    set branch    [mean [lmap name $groups {dict get $means $name}]]
    set step [expr {$chain > 0 ? max($branch - $previous, 5.0) : 20.0}]
    puts [format "clock_balance: %s %.1f ps, north %.1f ps, %d chained" $label $branch $reference $chain]
    if {$branch > $reference - $step || $chain >= 24} break
    delay_pin [$root findITerm A] ${root_name}_delay_$chain $master
    set previous $branch
    incr chain
  }
}
# The spine's groups arrive at one depth, but the north-row partitions
# need their pins about 180 ps ahead of their registers, so when the spine
# is shallower than their branch it is delayed as a whole, ahead of its
# root buffer beside the trunk's end.
if {$::env(ILV_NORTH_TREE) eq "spine"} {
  set chain 0
  while {$chain < 12} {
    set means     [group_means $entries $members $inside]
    set reference [tcl::mathfunc::max {*}[lmap name $north_leaves {dict get $means $name}]]
    set pins      [mean [lmap name {u_channel_0 u_channel_2 u_channel_4 u_channel_6} {dict get $means $name}]]
    puts [format "clock_balance: north spine, latest leaf %.1f ps, north-row partitions %.1f ps, %d chained" \
          $reference $pins $chain]
    if {$reference > $pins - 12.0} break
    delay_pin [[$block findInst clock_north_root] findITerm A] clock_north_root_delay_$chain $master
    incr chain
  }
}

delay_branch clock_south_root [lsearch -all -inline -glob [dict keys $leaves] clock_south_leaf_*] "south strip leaves"
delay_branch partition_clock_south_feed {u_channel_1 u_channel_3 u_channel_5 u_channel_7} "south-row partitions"
delay_branch partition_clock_root {u_channel_0 u_channel_2 u_channel_4 u_channel_6} "north-row partitions"

# --------------------------------------------------------------------------
# Delay ahead of early groups
# --------------------------------------------------------------------------

# On the spine a gate that comes out late by more than most of a buffer
# moves its driver up one level, from its tap onto the tap's input net.
# Free leaves that are early then share their delay: a group buffer or a
# branch buffer whose leaves' mean is early by more than half a buffer is
# delayed ahead of its input, so that only what is left is delayed leaf by
# leaf below, against the same reference.
if {$::env(ILV_NORTH_TREE) eq "spine"} {
  set means     [group_means $entries $members $inside]
  set reference [tcl::mathfunc::max {*}[lmap name [dict keys $leaves] {dict get $means $name}]]
  set raised 0
  dict for {name entry} $entries {
    if {[dict exists $leaves $name] || ![dict exists $members $name]} continue
    if {[dict get $means $name] - $reference < 18.0} continue
    set driver [driver_inst [$entry getNet]]
    if {$driver eq "NULL" || ![string match clock_gate_driver_* [$driver getName]]} continue
    set tap [driver_inst [[$driver findITerm A] getNet]]
    if {$tap eq "NULL" || ![string match clock_north_tap_* [$tap getName]]} continue
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [[$tap findITerm A] getNet]
    puts [format "clock_balance: %-60s %.1f ps, raised above %s" $name [dict get $means $name] [$tap getName]]
    incr raised
  }
  set shared 0
  foreach level {group branch} {
    for {set round 0} {$round < 8} {incr round} {
      set means [group_means $entries $members $inside]
      set early {}
      foreach inst [$block getInsts] {
        if {![string match clock_north_${level}_* [$inst getName]]} continue
        set below {}
        set nets [list [[$inst findITerm Y] getNet]]
        while {[llength $nets]} {
          set next {}
          foreach net $nets {
            foreach iterm [$net getITerms] {
              if {[$iterm isOutputSignal]} continue
              set load [[$iterm getInst] getName]
              if {[dict exists $means $load] && [dict exists $leaves $load]} {
                lappend below [dict get $means $load]
              } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend next [[[$iterm getInst] findITerm Y] getNet]
              }
            }
          }
          set nets $next
        }
        if {[llength $below] && [mean $below] < $reference - 12.0} {
          lappend early $inst
        }
      }
      puts [format "clock_balance: spine %s round %d, reference %.1f ps, %d early" \
            $level $round $reference [llength $early]]
      if {![llength $early]} break
      foreach inst $early {
        delay_pin [$inst findITerm A] clock_${level}_delay_${round}_$shared $master
        incr shared
      }
    }
  }
  puts "clock_balance: spine, $raised gates raised, $shared shared delay buffers"
}

# A BUFx12 with a light load takes about 20 ps at the slow corner; each
# round measures it again. The reference is the latest free leaf before
# any delay. Taken afresh each round, it crept later by half a buffer a
# round, as groups just below it overtook it.
set buffer_delay 20.0
set inserted     0
set means        [group_means $entries $members $inside]
if {$::env(ILV_NORTH_TREE) ne "spine"} {
  set reference [tcl::mathfunc::max {*}[lmap name [dict keys $leaves] {dict get $means $name}]]
}
for {set round 0} {$round < 16} {incr round} {
  if {$round > 0} {
    set means [group_means $entries $members $inside]
  }
  set early {}
  dict for {name value} $means {
    if {$value < $reference - 0.5 * $buffer_delay} {
      lappend early $name
    }
  }
  puts [format "clock_balance: round %d, reference %.1f ps, groups %.1f to %.1f ps, %d of %d early" \
        $round $reference [tcl::mathfunc::min {*}[dict values $means]] \
        [tcl::mathfunc::max {*}[dict values $means]] [llength $early] [dict size $means]]
  if {![llength $early]} break
  if {$round > 0} {
    set buffer_delay [mean [lmap name $early {expr {[dict get $means $name] - [dict get $previous $name]}}]]
    set buffer_delay [expr {max($buffer_delay, $::env(ILV_NORTH_TREE) eq "spine" ? 15.0 : 5.0)}]
  }
  foreach name $early {
    delay_pin [dict get $entries $name] clock_delay_${round}_$inserted $master
    incr inserted
  }
  set previous $means
}
foreach name [dict keys $entries] {
  if {![dict exists $leaves $name]} {
    puts [format "clock_balance: %-60s %.1f ps" $name [dict get $means $name]]
  }
}
puts "clock_balance: $inserted delay buffers, view insertion $insertion(min) to $insertion(max) ps"
