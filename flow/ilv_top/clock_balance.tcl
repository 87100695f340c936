# ==========================================================================
# clock_balance.tcl  Clock groups delayed to the latest free leaf
# ==========================================================================

# The tree builder delays the top's free registers to each partition pin's
# arrival plus the partition's latest register inside, the view's
# max_clock_tree_path. Its tree over the strips is uneven all the same: the
# south strip's leaves come out about 150 ps before the north strip's, and
# the gated branches rebuilt after it come out early. The groups below are
# therefore delayed, one buffer ahead of each at a time, until each
# group's mean lies within half a buffer's delay of the latest free leaf
# at the slow corner. The groups are each leaf buffer of the free tree,
# each clock gate, and each partition pin, whose registers' mean stands at
# the pin's arrival plus the midpoint of the view's earliest and latest
# register, since the partition's port budgets count from that mean. A
# delay buffer stands beside the driver it follows, so every new net above
# the leaf level is a pin-access stub and the long wire to a south-row
# partition pin stays a leaf net.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

# Insertion inside the partition at the slow corner, from its view (ps)
set stream [open $::env(ILV_CHANNEL_SLOW_LIB)]
set view   [read $stream]
close $stream
foreach side {min max} {
  set pattern [string cat {timing_type\s*:\s*} $side {_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)}]
  if {![regexp $pattern $view -> insertion($side)]} {
    error "clock_balance: no ${side}_clock_tree_path in $::env(ILV_CHANNEL_SLOW_LIB)"
  }
}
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

# The clock gate above a register clock pin, through the tree's buffers,
# or "" for a register on the free tree
proc clock_gate_above {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      return [$inst getName]
    }
    if {![string match BUF* $name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The buffer that drives a register clock pin, or ""
proc leaf_buffer {pin} {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[$driver getInst] getName]
}

# A buffer ahead of one input pin, beside the pin's present driver
proc delay_pin {iterm name master} {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  insert_clock_buffer $iterm $master $name ${name}_clock [$driver getLocation]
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
  set group [clock_gate_above $pin]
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
# Delay ahead of early groups
# --------------------------------------------------------------------------

# A BUFx12 with a light load takes about 20 ps at the slow corner; each
# round measures it again. The reference is the latest free leaf before
# any delay. Taken afresh each round, it crept later by half a buffer a
# round, as groups just below it overtook it.
set buffer_delay 20.0
set inserted     0
set means        [group_means $entries $members $inside]
set reference    [tcl::mathfunc::max {*}[lmap name [dict keys $leaves] {dict get $means $name}]]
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
    set buffer_delay [expr {max($buffer_delay, 5.0)}]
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
