# ==========================================================================
# eco_extract.tcl  Extraction of the ECO stage's database, in its own session
# ==========================================================================

# eco.tcl runs this on a copy of its database after each round and reads
# the SPEF back (ILV_EXTRACT_ODB in, ILV_EXTRACT_SPEF out).
read_db $::env(ILV_EXTRACT_ODB)

# The extractor takes each cut's resistance from the technology, which has
# none. The platform's estimate (setRC.tcl) gives one a cut in kilo-ohm for
# V1 to V8; V9 takes V8's figure.
set cut_ohms {}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $rc_file line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(V[0-9])\s+-resistance\s+(\S+)} $line -> via kohm]} {
    dict set cut_ohms $via [expr {$kohm * 1000.0}]
  }
}
close $rc_file
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $cut_ohms $via]} {
    error "eco_extract: setRC.tcl gives no resistance for $via"
  }
}
dict set cut_ohms V9 [dict get $cut_ohms V8]

set tech [ord::get_db_tech]
dict for {via ohms} $cut_ohms {
  [$tech findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ILV_EXTRACT_SPEF)
