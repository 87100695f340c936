# ==========================================================================
# eco_trim.tcl  Clock trim of the routed top against the partitions
# ==========================================================================

# The tree stage balances on placement estimates, which routing does not
# keep: in run R3 the top's registers came about 34 ps earlier than the
# partitions' and the partition pins spread over 37 ps, so the hierarchy
# skew read 116.0 ps at SS (specification, section 8.2). Early parts of the
# routed tree are delayed here by giving LVT clock buffers the RVT flavour
# of the same cell, which keeps every cell and wire in place.
#
# A top branch (a subtree with no partition) moves by whole levels, each a
# set of buffers that every path from its root crosses once, so its own
# skew changes only by the level's spread (ILV_ECO_TRIM_LEVEL_SPREAD). A
# partition pin moves while its registers' latest arrival stays within the
# latest end of the hierarchy, which no swap moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. .. scripts clock_arrival.tcl]

set block  [ord::get_db_block]
set target $::env(ILV_ECO_TRIM_SKEW)
set report [open $::env(REPORTS_DIR)/5_4_trim.rpt w]

proc note {text} {
  puts "eco_trim: $text"
  puts $::report $text
  flush $::report
}

# Insertion inside the partition at the slow corner, from its view (ps)
source [file join [file dirname [info script]] view_insertion.tcl]
lassign [view_insertion $::env(ILV_CHANNEL_SLOW_LIB)] insertion(min) insertion(max)

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The extractor runs in a session of its own (eco_extract.tcl), as in the
# ECO rounds; a flavour swap leaves every wire, so one extraction serves
# the whole stage
set spef [file join $::env(RESULTS_DIR) 5_4_trim.spef]
set ::env(ILV_EXTRACT_ODB)  [file join $::env(RESULTS_DIR) 5_route.odb]
set ::env(ILV_EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] eco_extract.tcl] \
  > [file join $::env(LOG_DIR) 5_4_trim_extract.log] 2>@1
read_spef $spef

# --------------------------------------------------------------------------
# The tree
# --------------------------------------------------------------------------

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Sinks below an instance's output: {top_register_pins partition_names}
proc cone {inst} {
  if {[info exists ::cone_of([$inst getName])]} {
    return $::cone_of([$inst getName])
  }
  set out [expr {[is_clock_buffer $inst] ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
  set regs  {}
  set parts {}
  if {$out ne "NULL" && [$out getNet] ne "NULL"} {
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        lappend parts [$load getName]
      } elseif {[is_clock_buffer $load] || [string match ICG* [$master getName]]} {
        lassign [cone $load] r p
        lappend regs {*}$r
        lappend parts {*}$p
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend regs "[$load getName]/CLK"
      }
    }
  }
  set ::cone_of([$inst getName]) [list $regs $parts]
  return $::cone_of([$inst getName])
}

# Every clock buffer of clk_core, from the port down
set buffers {}
set port_net [[$block findBTerm clk_core] getNet]
set todo [list $port_net]
while {[llength $todo]} {
  set net  [lindex $todo 0]
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_clock_buffer $inst]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    lappend buffers $inst
    lappend todo $out
  }
}

# Partition candidates: buffers whose cone holds partition pins alone.
# Branch roots: the highest buffers whose cone holds no partition.
set partition_candidates {}
set branch_roots {}
foreach inst $buffers {
  lassign [cone $inst] regs parts
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set parent_parts 1
  if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
    set parent_parts [llength [lindex [cone [$driver getInst]] 1]]
  }
  if {[llength $parts] && ![llength $regs]} {
    lappend partition_candidates $inst
  } elseif {![llength $parts] && [llength $regs] && $parent_parts} {
    lappend branch_roots $inst
  }
}

# A branch's levels: the root, then each set of buffers one stage further
# down, for as long as every register of the branch lies below one buffer
# of the set. Dummy loads (an output with no net) are passed over.
proc children {inst} {
  set found {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set out  [$load findITerm Y]
    if {$out ne "NULL" && [$out getNet] eq "NULL"} continue
    if {![is_clock_buffer $load]} {
      return ""
    }
    lappend found $load
  }
  return $found
}
set branch_levels {}
foreach root $branch_roots {
  set levels [list [list $root]]
  set level [list $root]
  while {[llength $levels] < 12} {
    set next {}
    foreach inst $level {
      set below [children $inst]
      if {$below eq ""} {
        set next {}
        break
      }
      lappend next {*}$below
    }
    if {![llength $next]} break
    lappend levels $next
    set level $next
  }
  dict set branch_levels [$root getName] $levels
}
note "[llength $buffers] clock buffers, [llength $partition_candidates] above partition pins alone,\
      [llength $branch_roots] top branches"

# --------------------------------------------------------------------------
# Arrivals at the slow corner
# --------------------------------------------------------------------------

# The timer brings its arrivals up to date after an edit only when asked
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  return [clock_arrival [sta::find_pin $name] clk_core]
}

# {branch {min max}} over each branch's registers, and {partition pin}
proc measure {} {
  set branches {}
  dict for {root levels} $::branch_levels {
    set times {}
    foreach name [lindex [cone [$::block findInst $root]] 0] {
      set time [pin_arrival $name]
      if {$time ne ""} {
        lappend times $time
      }
    }
    dict set branches $root [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set pins [$inst getName] [pin_arrival "[$inst getName]/clk_core"]
    }
  }
  return [list $branches $pins]
}

# Hierarchy skew, the latest end and the earliest start
proc spread {branches pins} {
  set ends {}
  set starts {}
  dict for {root range} $branches {
    lappend starts [lindex $range 0]
    lappend ends   [lindex $range 1]
  }
  dict for {name time} $pins {
    lappend starts [expr {$time + $::insertion(min)}]
    lappend ends   [expr {$time + $::insertion(max)}]
  }
  set hi [tcl::mathfunc::max {*}$ends]
  set lo [tcl::mathfunc::min {*}$starts]
  return [list [expr {$hi - $lo}] $hi $lo]
}

proc describe {tag branches pins} {
  lassign [spread $branches $pins] skew hi lo
  set text [format "%s: hierarchy skew %.1f ps (%.1f to %.1f ps);" $tag $skew $lo $hi]
  dict for {root range} $branches {
    append text [format " branch %s %.1f to %.1f," $root {*}$range]
  }
  append text " pins"
  dict for {name time} $pins {
    append text [format " %.1f" $time]
  }
  note $text
}

proc flavour {inst suffix} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$suffix" other
  return $other
}

proc swap {inst suffix} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[flavour $inst $suffix]] 0]
}

# --------------------------------------------------------------------------
# Trim
# --------------------------------------------------------------------------

lassign [measure] branches pins
describe "routed" $branches $pins
set swapped {}

proc swappable {inst} {
  return [expr {[lsearch -exact $::swapped [$inst getName]] < 0 &&
                [string match *_ASAP7_75t_L [[$inst getMaster] getName]] &&
                [get_lib_cells -quiet */[flavour $inst R]] ne ""}]
}

for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [spread $branches $pins] skew hi lo
  if {$skew <= $target} break
  set floor [expr {$hi - $target}]
  set taken [llength $swapped]

  # Branches: a level is taken whole, so that every register of the branch
  # moves by about the same delay; the level's delay is read at one
  # register below each of its buffers, and a level whose buffers differ
  # by more than the stage's bound is passed over
  dict for {root levels} $branch_levels {
    lassign [dict get $branches $root] first last
    set need [expr {$floor - $first}]
    set room [expr {$hi - $last}]
    set sum 0.0
    foreach level $levels {
      if {$sum >= $need} break
      if {![llength $level] || [lsearch -exact [lmap inst $level {swappable $inst}] 0] >= 0} continue
      set probes [lmap inst $level {lindex [cone $inst] 0 0}]
      set before [lmap probe $probes {pin_arrival $probe}]
      foreach inst $level { swap $inst R }
      set shifts {}
      foreach probe $probes time $before {
        lappend shifts [expr {[pin_arrival $probe] - $time}]
      }
      set low  [tcl::mathfunc::min {*}$shifts]
      set high [tcl::mathfunc::max {*}$shifts]
      if {$high - $low > $::env(ILV_ECO_TRIM_LEVEL_SPREAD) || $sum + $high > $room} {
        foreach inst $level { swap $inst L }
        note [format "pass %d: branch %s, level of %d buffers (%s) passed over, +%.1f to +%.1f ps" $pass $root \
                [llength $level] [join [lmap inst [lrange $level 0 2] {$inst getName}] ", "] $low $high]
        continue
      }
      foreach inst $level { lappend swapped [$inst getName] }
      set sum [expr {$sum + $low}]
      note [format "pass %d: branch %s, %d buffers to RVT (%s), +%.1f to +%.1f ps" $pass $root \
              [llength $level] [join [lmap inst [lrange $level 0 2] {$inst getName}] ", "][expr {[llength $level] > 3 ? ", ..." : ""}] $low $high]
    }
  }

  # Pins: buffers above more pins first, each taken where the latest
  # register of every pin that it feeds stays within the latest end and
  # one of those pins still lies at least half the buffer's delay short of
  # the floor
  set ceiling [expr {$hi - $insertion(max)}]
  set ranked {}
  foreach inst $partition_candidates {
    lappend ranked [list $inst [llength [lindex [cone $inst] 1]]]
  }
  set shifted $pins
  foreach entry [lsort -integer -decreasing -index 1 $ranked] {
    set inst [lindex $entry 0]
    if {![swappable $inst]} continue
    set parts [lindex [cone $inst] 1]
    set probe "[lindex $parts 0]/clk_core"
    set before [pin_arrival $probe]
    swap $inst R
    set delta [expr {[pin_arrival $probe] - $before}]
    set short 0.0
    set fits 1
    foreach part $parts {
      set time [dict get $shifted $part]
      set short [expr {max($short, $floor - $insertion(min) - $time)}]
      if {$time + $delta > $ceiling} {
        set fits 0
      }
    }
    if {$short < $delta / 2.0 || !$fits} {
      swap $inst L
      continue
    }
    lappend swapped [$inst getName]
    foreach part $parts {
      dict set shifted $part [expr {[dict get $shifted $part] + $delta}]
    }
    note [format "pass %d: %s to RVT, +%.1f ps at %s" $pass [$inst getName] $delta [join $parts " "]]
  }

  lassign [measure] branches pins
  describe "after pass $pass" $branches $pins
  if {[llength $swapped] == $taken} break
}

lassign [spread $branches $pins] skew hi lo
if {$skew > $target} {
  note [format "hierarchy skew %.1f ps left above the stage's target of %.1f ps" $skew $target]
}
note "[llength $swapped] buffers to RVT: [join $swapped {, }]"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_trim.odb
