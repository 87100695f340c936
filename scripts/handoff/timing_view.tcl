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

# write_timing_model adds the clock port's driving cell to every arc, and
# the chip drives that pin with its own tree, so the clock ports are left
# undriven in the view whatever the SDC asks.
proc drive_all_but_clocks {args} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set kept {}
  foreach object [lindex $args end] {
    if {[get_full_name $object] ni $clock_sources} {
      lappend kept $object
    } else {
      puts "view: [get_full_name $object] left undriven"
    }
  }
  if {[llength $kept]} {
    ::handoff_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
if {$write eq "view"} {
  rename ::set_driving_cell ::handoff_set_driving_cell
  rename drive_all_but_clocks ::set_driving_cell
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
