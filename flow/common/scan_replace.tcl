# ==========================================================================
# scan_replace.tcl  Plain flip-flops to scan flip-flops
# ==========================================================================

# ORFS's scan_replace crashes on asap7, and odb can't swap to a master with
# more pins, so each DFFHQN is rebuilt in place as the SDFH of the same
# drive and Vt under its own name. Both have CLK, D and QN (SDFH has no Q),
# so the function is unchanged and the chains invert at every stage. SE
# joins scan_en here; SI is stitched once the cells are placed.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $plain -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr replaced
}

puts "scan_replace: $replaced flip-flops replaced by SDFH"
