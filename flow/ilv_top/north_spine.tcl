# ==========================================================================
# north_spine.tcl  Balanced clock spine along the north strip
# ==========================================================================

# Sourced by clock_spine.tcl, whose block, core, trunk, trunk_x, north_y,
# north_sinks, spine_buffer and tree_level it uses. The builder's tree of
# the north strip ended its leaves at different depths, so nearly every
# group needed a delay chain of its own against the latest leaf. Here the
# strip is cut into eight sections of equal width, and a binary tree along
# the strip feeds a tap at the middle of each, so that every tap lies
# equally far from the root. Below a tap every group is four cells deep: a
# gate's driver, the gate, its root buffer and its clusters, or for free
# registers a driver, a group buffer, a branch buffer of at most three
# leaves and leaf buffers of at most 12 registers each, so that the groups
# arrive together by construction.
source [file join [file dirname [info script]] strip_rows.tcl]

# --------------------------------------------------------------------------
# Strip and sections
# --------------------------------------------------------------------------

set strip_ly [north_strip_row]
set strip_uy [$core yMax]
set strip_lx [$core xMax]
set strip_ux [$core xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_ly} continue
  set strip_lx [expr {min($strip_lx, [$box xMin])}]
  set strip_ux [expr {max($strip_ux, [$box xMax])}]
}
set row_step [[[lindex [$block getRows] 0] getBBox] dy]
set spine_y  [expr {$strip_ly + (($strip_uy - $strip_ly) / 2 / $row_step) * $row_step}]
set sections 8
set width    [expr {double($strip_ux - $strip_lx) / $sections}]
set tap_xs   {}
for {set section 0} {$section < $sections} {incr section} {
  lappend tap_xs [expr {round($strip_lx + ($section + 0.5) * $width)}]
}

# --------------------------------------------------------------------------
# Spine
# --------------------------------------------------------------------------

set north_root [spine_buffer clock_north_root $trunk [list $trunk_x $north_y]]
$north_root rename clock_north
set quarters [tree_level $tap_xs]
set halves   [tree_level $quarters]
set taps {}
foreach half_x $halves half {0 1} {
  set half_net [spine_buffer clock_north_half_$half $north_root [list $half_x $spine_y]]
  foreach quarter {0 1} {
    set index [expr {2 * $half + $quarter}]
    set quarter_net [spine_buffer clock_north_quarter_$index $half_net [list [lindex $quarters $index] $spine_y]]
    foreach section [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
      lappend taps [spine_buffer clock_north_tap_$section $quarter_net [list [lindex $tap_xs $section] $spine_y]]
    }
  }
}

# --------------------------------------------------------------------------
# Sinks by section
# --------------------------------------------------------------------------

set gates 0
set free  {}
foreach iterm $north_sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set section [expr {int(($x - $strip_lx) / $width)}]
  set section [expr {max(0, min($sections - 1, $section))}]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [lindex $taps $section]
    incr gates
  } else {
    dict lappend free $section [list $iterm $x $y]
  }
}

source [file join [file dirname [info script]] .. common bisect.tcl]

proc centre_of {points} {
  set xs [lmap point $points {lindex $point end-1}]
  set ys [lmap point $points {lindex $point end}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# --------------------------------------------------------------------------
# Free registers: driver, group buffer, leaves
# --------------------------------------------------------------------------

set leaf_size  12
set group_size  8
set branch_size 3
set leaves      0
set branches    0
set groups      0
dict for {section points} $free {
  set clusters [bisect $points $leaf_size]
  set heads {}
  foreach cluster $clusters {
    lappend heads [list $cluster {*}[centre_of $cluster]]
  }
  foreach group [bisect $heads $group_size] {
    set spot   [centre_of $group]
    set driven [spine_buffer clock_north_drive_$groups [lindex $taps $section] $spot]
    set group_net [spine_buffer clock_north_group_$groups $driven $spot]
    foreach branch [bisect $group $branch_size] {
      set branch_net [spine_buffer clock_north_branch_$branches $group_net [centre_of $branch]]
      foreach head $branch {
        set leaf_net [spine_buffer clock_north_leaf_$leaves $branch_net [lrange $head 1 2]]
        foreach point [lindex $head 0] {
          [lindex $point 0] connect $leaf_net
        }
        incr leaves
      }
      incr branches
    }
    incr groups
  }
}
puts [format "north_spine: 8 taps %.1f um apart at y %.2f um, %d gates, %d free groups, %d branches, %d leaves" \
      [expr {$width / $dbu}] [expr {double($spine_y) / $dbu}] $gates $groups $branches $leaves]
