# ==========================================================================
# pdn.tcl  Power grid of the top, M8 and M9 over M7 taps
# ==========================================================================

# The grid proper is a mesh of M8 (east-west) and M9 (north-south) straps;
# the M9 straps are the block's supply pins. M7 carries only single-track
# straps that take the grid down to the partitions' M6 supply pins and to
# the top's own M1 and M2 rails. M7's spacing table asks 72 nm beside any
# wire wider than 32 nm, so only minimum-width straps fit between two
# reserved tracks; each stands on the middle track of a free band and keeps
# 96 nm from the reserved tracks on either side.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Free M7 bands
# --------------------------------------------------------------------------

# The reserved tracks are the full-height M7 blockages of m7_tracks.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box getDY] == [$die dy]} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reserved [lsort -integer $reserved]
if {[llength $reserved] < 2} {
  error "pdn: the reserved M7 tracks are not blocked yet"
}

set band_pitch [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
set m7_width   [[[ord::get_db_tech] findLayer M7] getWidth]

# pdngen measures a strap's offset from the core's west edge to its centre;
# the first strap takes the first band wholly inside the core.
set band_centre [expr {[lindex $reserved 0] + $band_pitch / 2}]
while {$band_centre - $band_pitch / 2 < [$core xMin]} {
  incr band_centre $band_pitch
}
set m7_offset [expr {$band_centre - [$core xMin]}]

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# VDD and VSS take neighbouring bands every 10 bands (2.56 um), 5% of M7
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width [expr {double($m7_width) / $dbu}] \
  -spacing [expr {double($band_pitch - $m7_width) / $dbu}] -pitch [expr {10.0 * $band_pitch / $dbu}] \
  -offset [expr {double($m7_offset) / $dbu}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0

# Via arrays at the cut pitches the deck asks for: V7 at 78 nm (its
# spacing of 46 nm), V8 at 114 nm (gds/wires)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# The core grid's M7 straps cross each partition's M6 supply pins; V6
# arrays at a 78 nm pitch keep the deck's cut spacing (V6.S)
define_pdn_grid -name partition -macro -cells ilv_channel -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
