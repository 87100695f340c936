#!/usr/bin/env tclsh
# ==========================================================================
# compare_boundary.tcl  Top view's boundary slacks against flat timing
# ==========================================================================

# Run as: tclsh compare_boundary.tcl FLAT.tsv VIEW.tsv TOLERANCE_PS LABEL
lassign $argv flat_file view_file tolerance label
set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

proc read_slacks {path} {
  if {![file readable $path]} {
    puts "TIMING FAIL $::label: missing file $path"
    exit 1
  }
  set channel [open $path]
  gets $channel header
  if {$header ne "port\tclock\tsetup_ps\thold_ps"} {
    puts "TIMING FAIL $::label: $path has the header '$header'"
    exit 1
  }
  set slacks {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port clock setup hold
    dict set slacks $port [list $clock $setup $hold]
  }
  close $channel
  return $slacks
}

# Both slack tables
set flat [read_slacks $flat_file]
set view [read_slacks $view_file]
if {[lsort [dict keys $flat]] ne [lsort [dict keys $view]]} {
  fail "the two files list different ports"
}

# Worst difference per port group and check. A positive difference
# (view - flat) means the view is optimistic.
set groups {}
set compared 0
set unread {}
dict for {port entry} $flat {
  if {![dict exists $view $port]} continue
  lassign $entry clock flat_setup flat_hold
  lassign [dict get $view $port] view_clock view_setup view_hold
  regsub {\[\d+\]$} $port {} group
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] view_slack [list $view_setup $view_hold] {
    if {$flat_slack eq "none" && $view_slack eq "none"} {
      lappend unread $port
      continue
    }
    if {$flat_slack eq "none" || $view_slack eq "none"} {
      fail "$port $check: flat $flat_slack, view $view_slack"
      continue
    }
    incr compared
    set difference [expr {$view_slack - $flat_slack}]
    set key [list $group $check]
    if {![dict exists $groups $key] || abs($difference) > abs([lindex [dict get $groups $key] 0])} {
      dict set groups $key [list $difference $port $flat_slack $view_slack]
    }
  }
}

# Group table
puts [format "%-14s %-6s %10s %10s %10s  %s" group check flat_ps view_ps diff_ps "worst port"]
dict for {key entry} [lsort -stride 2 -index 0 $groups] {
  lassign $key group check
  lassign $entry difference port flat_slack view_slack
  puts [format "%-14s %-6s %10.1f %10.1f %10.1f  %s" $group $check $flat_slack $view_slack $difference $port]
  if {abs($difference) > $tolerance} {
    fail [format "%s %s: the view differs from flat timing by %.1f ps at %s (tolerance %s ps)" \
          $group $check $difference $port $tolerance]
  }
}
puts "$label: $compared slacks compared, [llength [lsort -unique $unread]] ports without a path on either side"

if {$failures} {
  puts "TIMING FAIL $label"
  exit 1
}
puts "TIMING PASS $label"
