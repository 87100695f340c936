# ==========================================================================
# gated_branches.tcl  Pointer clock branches rebuilt on location clusters
# ==========================================================================

# The tree builder clusters the registers behind each pointer gate by load
# alone. A group's pointers spread over 70 um of the datapath, so its leaf
# nets reached 50 um, with buffers up to 45 um from their registers, and
# clock slew 89 ps at the typical corner (sign-off allows 60). Below each
# gate's root buffer, the builder's buffers and dummy loads are removed,
# and the registers are split by location into clusters of at most eight,
# each with a leaf buffer at its middle.
set block        [ord::get_db_block]
set master       [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set cluster_size 8

source [file join [file dirname [info script]] bisect.tcl]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set index 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue

  # Root buffer
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set root [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
    error "gated_branches: [$gate getName] does not drive one root buffer"
  }
  set root_net [output_net $root]

  # The builder gave this net, once its root, double spacing. It now spans
  # the whole group on M5 and M6, where the doubled tracks made the router
  # detour it by 40 um, so it keeps the normal rule.
  $root_net setNonDefaultRule NULL

  # Registers, buffers and dummy loads below the root
  set sinks   {}
  set removed {}
  set nets    [list $root_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
          lappend removed $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend removed $inst
          lappend next [output_net $inst]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets [lsearch -all -inline -not -exact $next NULL]
  }
  foreach inst $removed {
    set net [output_net $inst]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach sink $sinks {
    $sink disconnect
  }

  # Clusters: the registers split at the middle x into two columns, each cut
  # along y into runs of at most eight. A run spans half the group's width
  # on its leaf net, which may use M2 to M4, and the root net then crosses
  # only half the width on M6, where the trunks of all 16 groups compete.
  # At the top a FIFO word spreads over 70 um and more of the strip, where
  # such runs reached registers 60 to 70 um from their leaf (run T6 trial),
  # so the top asks for clusters by bisection instead.
  set points {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend points [list $sink $x $y]
  }
  set members {}
  if {[info exists ::gated_bisect] && $::gated_bisect} {
    set members [bisect $points $cluster_size]
  } else {
    set by_x [lsort -integer -index 1 $points]
    set half [expr {([llength $by_x] + 1) / 2}]
    foreach column [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
      if {![llength $column]} continue
      set by_y  [lsort -integer -index 2 $column]
      set count [expr {([llength $by_y] + $cluster_size - 1) / $cluster_size}]
      for {set k 0} {$k < $count} {incr k} {
        set from [expr {$k * [llength $by_y] / $count}]
        set to   [expr {($k + 1) * [llength $by_y] / $count - 1}]
        lappend members [lrange $by_y $from $to]
      }
    }
  }
  set centers {}
  foreach group $members {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    lappend centers [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
  set count [llength $members]

  # Leaf buffers
  set leaves 0
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {![llength $group]} continue
    set buffer [odb::dbInst_create $block $master "gated_leaf_buffer_$index"]
    set net    [odb::dbNet_create $block "gated_leaf_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach point $group {
      [lindex $point 0] connect $net
    }
    $buffer setLocation {*}[lindex $centers $k]
    $buffer setPlacementStatus PLACED
    incr index
    incr leaves
  }

  # The root stands beside its gate; both are legalized later
  $root setLocation {*}[$gate getLocation]
  puts "gated_branches: [$gate getName] clocks [llength $sinks] registers over $leaves leaf buffers"
}
