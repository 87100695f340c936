# ==========================================================================
# power_slow.tcl  Workload power of a level at one corner
# ==========================================================================

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level    [input ILV_LEVEL]
set odb      [input ILV_ODB]
set spef     [input ILV_SPEF]
set sdc      [input ILV_SDC]
set liberty  [input ILV_LIBERTY]
set activity [input ILV_ACTIVITY]
foreach file [list $odb $spef $sdc $activity {*}$liberty] {
  if {![file readable $file]} {
    puts "POWER FAIL: missing file $file"
    exit 1
  }
}

# Design and constraints
suppress_msg 1212
foreach file $liberty {
  read_liberty $file
}
read_db $odb
read_spef $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc

# Read the parasitics again, because the SDC sets its loads after them.
read_spef $spef

# Workload activity from the sign-off run
namespace eval ::so {}
source $activity

# Power report
report_power
set totals [sta::design_power [sta::cmd_scene]]
puts [format "POWER %s total %.3f mW, internal %.3f, switching %.3f, leakage %.3f" $level \
      [expr {[lindex $totals 3] * 1e3}] [expr {[lindex $totals 0] * 1e3}] \
      [expr {[lindex $totals 1] * 1e3}] [expr {[lindex $totals 2] * 1e3}]]
