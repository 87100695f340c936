# ==========================================================================
# timing_view.tcl  One corner and mode's Liberty view or SDC
# ==========================================================================

# One session writes one view, because with several corners loaded the
# fast view gets the slow corner's delays.
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level   [input ILV_LEVEL]
set corner  [input ILV_CORNER]
set mode    [input ILV_MODE]
set odb     [input ILV_ODB]
set spef    [input ILV_SPEF]
set sdc     [input ILV_SDC]
set liberty [input ILV_LIBERTY]
set output  [input ILV_OUTPUT]
set write   [input ILV_WRITE]
if {$write ni {view sdc}} {
  puts "HANDOFF FAIL: ILV_WRITE is '$write', not view or sdc"
  exit 1
}

foreach file [list $odb $spef $sdc {*}$liberty] {
  if {![file readable $file]} {
    puts "HANDOFF FAIL: missing file $file"
    exit 1
  }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

suppress_msg 1212
foreach file $liberty {
  read_liberty $file
}
read_db $odb
if {[[ord::get_db_block] getName] ne $level} {
  puts "HANDOFF FAIL: $odb holds [[ord::get_db_block] getName], not $level"
  exit 1
}
read_spef $spef

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into the port's arcs and
# constraints, and the chip drives the view's pins with its own cells, so
# in a view every port is left undriven whatever the SDC asks. Driven, the
# clock ports added 25 ps to every arc, and ahb_wdata[7], which carries
# 10.9 fF, came out 15 to 17 ps off flat timing at SS (run R2).
proc drive_none {args} {
  puts "view: [llength [lindex $args end]] ports left undriven"
}
if {$write eq "view"} {
  rename ::set_driving_cell ::handoff_set_driving_cell
  rename drive_none ::set_driving_cell
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set ::timing_view [expr {$write eq "view"}]
read_sdc $sdc

# OpenSTA times a net whose load is set after its parasitics wrongly until
# the SPEF is read again. The outputs' arcs were 14 ps late without this.
read_spef $spef

# Clock summary
foreach clock [all_clocks] {
  puts [format "view: clock %-9s period %8.1f ps, sources %s" [get_name $clock] \
        [get_property $clock period] [get_full_name [get_property $clock sources]]]
}

# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

file mkdir [file dirname $output]
if {$write eq "sdc"} {
  write_sdc -no_timestamp $output
} else {
  write_timing_model -library_name [file rootname [file tail $output]] -cell_name $level $output
}
puts "view: wrote $output ($level, $corner, $mode)"

# --------------------------------------------------------------------------
# Early view
# --------------------------------------------------------------------------

# write_timing_model takes each clock-to-output arc from the latest
# arrival, so at an output fed by paths of different lengths the view is
# optimistic for hold at the chip (519 ps at ahb_rdata[1] at SS, run R2).
# The early view shifts each output's arcs by the difference between its
# earliest and latest arrival, per transition, measured in this session
# without derates (the view leaves them out as well). It serves hold
# (read_liberty -min), the view above serves setup (read_liberty -max).
if {$write ne "view" || ![info exists ::env(ILV_EARLY_OUTPUT)]} {
  exit 0
}
set early_output $::env(ILV_EARLY_OUTPUT)
unset_timing_derate

proc arrival {port transition delay} {
  set ends [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

set shifts {}
foreach port [all_outputs] {
  foreach transition {rise fall} {
    set late  [arrival $port $transition max]
    set early [arrival $port $transition min]
    if {$late eq "" || $early eq ""} continue
    dict set shifts [get_full_name $port] $transition [expr {$early - $late}]
  }
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Last index of the group that opens after start
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
  }
  puts "HANDOFF FAIL: unbalanced group in the view at $start"
  exit 1
}

# Every number of the values statements in a table group moved by shift
proc shift_values {text shift} {
  set result ""
  set at 0
  foreach match [regexp -all -inline -indices {values\([^)]*\)} $text] {
    lassign $match first last
    append result [string range $text $at [expr {$first - 1}]]
    set statement [string range $text $first $last]
    set moved ""
    set from 0
    foreach number [regexp -all -inline -indices {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $statement] {
      lassign $number start end
      append moved [string range $statement $from [expr {$start - 1}]]
      append moved [format %.5f [expr {[string range $statement $start $end] + $shift}]]
      set from [expr {$end + 1}]
    }
    append result $moved [string range $statement $from end]
    set at [expr {$last + 1}]
  }
  return [append result [string range $text $at end]]
}

set view    [read_text $output]
set shifted 0
set groups  {}
set start   0
while {[regexp -start $start -indices {pin\("([^"]+)"\)\s*\{} $view whole name]} {
  set first [lindex $whole 0]
  set last  [group_end $view $first]
  lappend groups [list [string range $view {*}$name] $first $last]
  set start [expr {$last + 1}]
}
foreach group [lreverse $groups] {
  lassign $group name first last
  if {![dict exists $shifts $name]} continue
  set body [string range $view $first $last]
  foreach table {cell_rise cell_fall} transition {rise fall} {
    if {![dict exists $shifts $name $transition]} continue
    set shift [dict get $shifts $name $transition]
    set at 0
    set edited ""
    while {[regexp -start $at -indices [string cat $table {\([^)]*\)\s*\{}] $body opening]} {
      set end [group_end $body [lindex $opening 0]]
      append edited [string range $body $at [expr {[lindex $opening 0] - 1}]]
      append edited [shift_values [string range $body [lindex $opening 0] $end] $shift]
      set at [expr {$end + 1}]
    }
    set body [append edited [string range $body $at end]]
  }
  set view [string replace $view $first $last $body]
  incr shifted
}
if {!$shifted} {
  puts "HANDOFF FAIL: no output of the view has a path to shift"
  exit 1
}
set library [file rootname [file tail $early_output]]
if {![regsub {library\s*\(\s*[^)]*\)} $view "library ($library)" view]} {
  puts "HANDOFF FAIL: the view has no library group"
  exit 1
}
set stream [open $early_output w]
puts -nonewline $stream $view
close $stream
set worst [tcl::mathfunc::min {*}[lmap {port entry} $shifts {tcl::mathfunc::min {*}[dict values $entry]}]]
puts [format "view: wrote %s, %d outputs shifted, the largest by %.1f ps" $early_output $shifted $worst]
