# ==========================================================================
# extract.tcl  One corner's parasitics and the netlist of a level
# ==========================================================================

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set odb    [input ILV_ODB]
set corner [input ILV_CORNER]
set rules  [input ILV_RCX_RULES]
set spef   [expr {[info exists ::env(ILV_SPEF)] ? $::env(ILV_SPEF) : ""}]

foreach file [list $odb $rules] {
  if {![file readable $file]} {
    puts "HANDOFF FAIL: missing file $file"
    exit 1
  }
}

# Routed database
read_db $odb
set block [ord::get_db_block]
puts "extract: [$block getName] from $odb, corner $corner"

# The platform's rules hold one process corner, which serves both the
# slow and the fast file.
if {$spef ne ""} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  file mkdir [file dirname $spef]
  write_spef $spef
  puts "extract: wrote $spef"
}

# Netlist without physical-only cells
if {[info exists ::env(ILV_VERILOG)] && $::env(ILV_VERILOG) ne ""} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  file mkdir [file dirname $::env(ILV_VERILOG)]
  write_verilog -remove_cells $physical $::env(ILV_VERILOG)
  puts "extract: wrote $::env(ILV_VERILOG)"
}
