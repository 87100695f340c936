# ==========================================================================
# chains.tcl  Netlist and scan chain table of a placed database
# ==========================================================================

foreach name {SCAN_ODB SCAN_TOP SCAN_IN SCAN_OUT SCAN_CLOCKS SCAN_HOLD SCAN_NETLIST SCAN_WORK} {
  if {![info exists ::env($name)]} {
    puts "SCAN FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(SCAN_ODB)]} {
  puts "SCAN FAIL: no database $::env(SCAN_ODB)"
  exit 1
}
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

# Partition chain tables
set partitions [dict create]
if {[info exists ::env(SCAN_PARTITIONS)]} {
  foreach path $::env(SCAN_PARTITIONS) {
    if {![file exists $path]} {
      puts "SCAN FAIL: no chain table $path"
      exit 1
    }
    set file  [open $path]
    set table [read $file]
    close $file
    dict set partitions [dict get $table module] $table
  }
}

# Database and netlist
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(SCAN_TOP)} {
  puts "SCAN FAIL: the database holds [$block getName], not $::env(SCAN_TOP)"
  exit 1
}

write_verilog $::env(SCAN_NETLIST)

# --------------------------------------------------------------------------
# Ports by bus
# --------------------------------------------------------------------------

set widths     [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    set width [expr {$index + 1}]
  } else {
    set base  $name
    set width 0
  }
  if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
    dict set widths $base $width
  }
  dict set directions $base [$bterm getIoType]
}

foreach bus [list $::env(SCAN_IN) $::env(SCAN_OUT)] {
  if {![dict exists $widths $bus] || [dict get $widths $bus] == 0} {
    puts "SCAN FAIL: $::env(SCAN_TOP) has no bus $bus"
    exit 1
  }
}
set chains [dict get $widths $::env(SCAN_IN)]
if {[dict get $widths $::env(SCAN_OUT)] != $chains} {
  puts "SCAN FAIL: $::env(SCAN_IN) and $::env(SCAN_OUT) differ in width"
  exit 1
}

# --------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------

# Each chain is followed back from its output pin to its input pin, through
# buffers and inverters and from QN to SI of every scan flop. At a partition
# instance whose chain table was given, the trace adds the length and
# inversions of the partition's chain j and goes on from its scan input j.
# Any other macro on the way stops the trace.
set in_chain  [dict create]
set max_steps [expr {[llength [$block getInsts]] + 1}]

proc trace_chain {k} {
  set block [ord::get_db_block]
  set in_name "$::env(SCAN_IN)\[$k\]"
  set net [[$block findBTerm "$::env(SCAN_OUT)\[$k\]"] getNet]
  set flops      0
  set own        0
  set inversions 0
  set steps      0
  set passes     {}
  while {1} {
    if {$net eq "NULL"} {
      error "chain $k is open after $flops flops"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $in_name} {
        return [list $flops $inversions $own [lreverse $passes]]
      }
    }
    if {[incr steps] > $::max_steps} {
      error "chain $k does not reach $in_name"
    }

    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      error "chain $k: net [$net getName] has [llength $drivers] drivers"
    }
    set inst   [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set pin    [[[lindex $drivers 0] getMTerm] getName]

    if {[dict exists $::partitions $master]} {
      set table [dict get $::partitions $master]
      if {![regexp {^(.+)\[([0-9]+)\]$} $pin -> bus j] || $bus ne [dict get $table scan_out]} {
        error "chain $k: [$inst getName] drives the chain from $pin"
      }
      set key "[$inst getName]/$pin"
      if {[dict exists $::in_chain $key]} {
        error "chain $k: $key is also in chain [dict get $::in_chain $key]"
      }
      dict set ::in_chain $key $k
      incr flops      [lindex [dict get $table lengths] $j]
      incr inversions [lindex [dict get $table inversions] $j]
      lappend passes [list [$inst getName] $j]
      set net [[$inst findITerm "[dict get $table scan_in]\[$j\]"] getNet]
      continue
    }

    switch -regexp -- $master {
      {^SDF} {
        if {$pin ne "QN"} {
          error "chain $k: [$inst getName] drives the chain from $pin"
        }
        if {[dict exists $::in_chain [$inst getName]]} {
          error "chain $k: [$inst getName] is also in chain [dict get $::in_chain [$inst getName]]"
        }
        dict set ::in_chain [$inst getName] $k
        incr flops
        incr own
        incr inversions
        set next SI
      }
      {^(BUF|HB)} {
        set next A
      }
      {^INV} {
        incr inversions
        set next A
      }
      default {
        error "chain $k: [$inst getName] ($master) drives [$net getName]"
      }
    }
    set net [[$inst findITerm $next] getNet]
  }
}

# Trace of every chain
set lengths    {}
set inversions {}
set inverted   {}
for {set k 0} {$k < $chains} {incr k} {
  if {[catch {trace_chain $k} result]} {
    puts "SCAN FAIL: $result"
    exit 1
  }
  lassign $result flops count own passes
  lappend lengths    $flops
  lappend inversions $count
  lappend inverted   [expr {$count % 2}]
  set line [format "chain %2d  %5d flops  %5d inversions" $k $flops $count]
  if {[llength $passes]} {
    set through [dict create]
    foreach pass $passes {
      dict lappend through {*}$pass
    }
    append line [format "  %5d own" $own]
    dict for {name parts} $through {
      append line ", $name chains [join $parts]"
    }
  }
  puts $line
}

# --------------------------------------------------------------------------
# Flop count
# --------------------------------------------------------------------------

set flop_count 0
set left_out   0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  if {$exclude ne "" && [string match $exclude $master]} {
    incr left_out
  } else {
    incr flop_count
  }
}
puts "flops: $flop_count, left out by pattern '$exclude': $left_out"

# Partition flops from chain tables
set partition_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $partitions $master]} {
    incr flop_count [dict get $partitions $master flops]
    incr partition_count
  }
}
if {$partition_count} {
  puts "flops with $partition_count partition instances: $flop_count"
}

# --------------------------------------------------------------------------
# Chain table
# --------------------------------------------------------------------------

# Read back through SCAN_PARTITIONS when this design is a partition of a
# higher level.
set table [open $::env(SCAN_WORK)/scan_chains.txt w]
puts $table [format "%-10s %s" module     $::env(SCAN_TOP)]
puts $table [format "%-10s %s" scan_in    $::env(SCAN_IN)]
puts $table [format "%-10s %s" scan_out   $::env(SCAN_OUT)]
puts $table [format "%-10s %s" flops      $flop_count]
puts $table [format "%-10s %s" lengths    [list $lengths]]
puts $table [format "%-10s %s" inversions [list $inversions]]
close $table

# --------------------------------------------------------------------------
# Testbench includes
# --------------------------------------------------------------------------

# Chain k sits at bits 16k to 16k + 15 of LENGTHS and at bit k of INVERTED.
set table [open $::env(SCAN_WORK)/scan_chains.svh w]
puts $table "localparam int                    CHAINS     = $chains;"
puts $table "localparam int                    FLOPS      = $flop_count;"
puts $table "localparam int                    MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];"
puts $table "localparam bit \[CHAINS*16-1:0\]    LENGTHS    = {[join [lmap length [lreverse $lengths] {format "16'd%d" $length}] {, }]};"
puts $table "localparam bit \[CHAINS-1:0\]       INVERTED   = $chains'b[join [lreverse $inverted] {}];"
close $table

# Clock and held inputs
set holds [dict create]
foreach hold $::env(SCAN_HOLD) {
  lassign [split $hold =] port value
  dict set holds $port $value
}
foreach port [concat $::env(SCAN_CLOCKS) [dict keys $holds]] {
  if {![dict exists $directions $port] || [dict get $directions $port] ne "INPUT"} {
    puts "SCAN FAIL: $::env(SCAN_TOP) has no input $port"
    exit 1
  }
}

# Inputs that are neither clock, chain nor held are unknown in shift.
set connections {}
foreach base [lsort [dict keys $directions]] {
  if {$base eq $::env(SCAN_IN)} {
    set signal chain_in
  } elseif {$base eq $::env(SCAN_OUT)} {
    set signal chain_out
  } elseif {[dict get $directions $base] ne "INPUT"} {
    set signal ""
  } elseif {$base in $::env(SCAN_CLOCKS)} {
    set signal shift_clock
  } elseif {[dict exists $holds $base]} {
    set signal "'[dict get $holds $base]"
  } else {
    set signal "'x"
  }
  lappend connections [format "    .%-14s (%s)" $base $signal]
}

# Design instance
set instance [open $::env(SCAN_WORK)/scan_dut.svh w]
puts $instance "  $::env(SCAN_TOP) dut ("
puts $instance [join $connections ",\n"]
puts $instance "  );"
close $instance
