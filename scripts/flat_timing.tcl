# ==========================================================================
# flat_timing.tcl  Flat timing of ilv_top across its partitions
# ==========================================================================

set started [clock milliseconds]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

proc elapsed {} {
  global started
  return [format "%.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

proc verdict {} {
  global failures
  puts ""
  puts [string repeat = 74]
  puts "Verdict"
  puts [string repeat = 74]
  foreach text $failures {
    puts "  $text"
  }
  puts "run time [elapsed]"
  if {[llength $failures]} {
    puts "FLAT FAIL"
    exit 1
  }
  puts "FLAT PASS"
  exit 0
}

proc title {text} {
  puts ""
  puts [string repeat - 74]
  puts $text
  puts [string repeat - 74]
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

proc input {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner  [input ILV_CORNER]
set mode    [input ILV_MODE]
set liberty [input ILV_LIBERTY]
set channel_netlist [input ILV_CHANNEL_NETLIST build/ilv_channel/results/asap7/ilv_channel/base/6_final.v]
set channel_spef    [input ILV_CHANNEL_SPEF    build/ilv_channel/results/asap7/ilv_channel/base/6_final.spef]
set top_netlist     [input ILV_TOP_NETLIST     build/ilv_top/results/asap7/ilv_top/base/6_final.v]
set top_spef        [input ILV_TOP_SPEF        build/ilv_top/results/asap7/ilv_top/base/6_final.spef]
set top_sdc         [input ILV_TOP_SDC         flow/ilv_top/ilv_top.sdc]
set crossing_spef   [input ILV_CROSSING_SPEF]

title "Flat timing of ilv_top, corner $corner, mode $mode"

if {$corner ni {slow fast}} {
  fail "ILV_CORNER is '$corner', not slow or fast"
}
if {$mode ni {func shift}} {
  fail "ILV_MODE is '$mode', not func or shift"
}
if {![llength $liberty]} {
  fail "ILV_LIBERTY names no Liberty file"
}
foreach file [list {*}$liberty $channel_netlist $channel_spef $top_netlist $top_sdc] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
if {$top_spef ne "" && ![file readable $top_spef]} {
  fail "missing file $top_spef"
}
if {$top_spef ne "" && ![file readable $crossing_spef]} {
  fail "missing crossing-net SPEF '$crossing_spef'"
}
if {[llength $failures]} {
  verdict
}

# An empty ILV_TOP_SPEF lets the run go on without the top's parasitics,
# for figures before the top is routed, and it never passes.
if {$top_spef eq ""} {
  puts "note: ILV_TOP_SPEF is empty, so the top's nets have no parasitics and this run can't pass"
  fail "no top SPEF read"
}

foreach {label value} [list "Liberty files" [llength $liberty] \
                            "partition netlist" $channel_netlist \
                            "partition SPEF" $channel_spef \
                            "top netlist" $top_netlist \
                            "top SPEF" [expr {$top_spef eq "" ? "(none)" : $top_spef}] \
                            "crossing SPEF" [expr {$top_spef eq "" ? "(none)" : $crossing_spef}] \
                            "top SDC" $top_sdc] {
  puts [format "  %-18s %s" $label $value]
}

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------

# ASAP7's timing groups on output ports are harmless and repeat by the hundred
suppress_msg 1212

# The ASAP7 cells go first, so that the session's units are ps and fF as in the SDC
foreach file $liberty {
  read_liberty $file
}

read_verilog $channel_netlist
read_verilog $top_netlist
if {[catch {link_design ilv_top} message]} {
  fail "link_design: $message"
  verdict
}

set leaf_count 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
puts [format "  %-18s %d" "leaf instances" $leaf_count]
if {[llength $unlinked]} {
  foreach name [lrange $unlinked 0 9] {
    puts "  unlinked $name"
  }
  fail "[llength $unlinked] instances have no Liberty cell"
}

set channels [get_cells -filter "ref_name == ilv_channel"]
puts [format "  %-18s %s" "partitions" [lmap channel $channels {get_full_name $channel}]]
if {![llength $channels]} {
  fail "no ilv_channel instance at the top"
}
puts "loaded at [elapsed]"

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# A net or pin that the SPEF names and the netlist lacks means the two
# come from different runs. The reader's messages are caught here, since
# with_output_to_variable would run the reads out of this scope.
sta::redirect_string_begin
set spef_status [catch {
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  foreach channel $channels {
    read_spef -path [get_full_name $channel] $channel_spef
  }

  # Each crossing net as one wire from its driver to every load, in place
  # of the two halves read above
  if {$top_spef ne ""} {
    read_spef $crossing_spef
  }
} spef_error]
set spef_messages [sta::redirect_string_end]
if {$spef_status} {
  fail "read_spef: $spef_error"
}
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_messages]
foreach line [lrange $spef_warnings 0 9] {
  puts "  $line"
}
if {[llength $spef_warnings]} {
  fail "[llength $spef_warnings] warnings while reading SPEF"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# With SE held at 1, OpenSTA takes the ICG's conditional arc, which has no
# rising edge, so the gated registers lose their clock. In shift the gates
# are transparent, so their SE pins are left free for the timer instead,
# before the SDC is read: its port budgets count from the register nearest
# the mean clock arrival, and with the gated registers unclocked that was an
# ungated one 170 ps early in clk_ahb (u_status_sync.status_set[2]), which
# failed hold at the gated counters by 48.5 ps (run R2).
if {$mode eq "shift"} {
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_logic_dc [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $top_sdc
if {![get_property [get_clocks clk_core] is_propagated]} {
  fail "the SDC left clk_core ideal"
}

# The SRAM views are typical only, so they keep the partition's 10% derate
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# The SDC's set_load comes after the parasitics, and OpenSTA times such a
# net wrongly until its SPEF is read again, so the top's is read twice.
if {$top_spef ne ""} {
  read_spef $top_spef
  read_spef $crossing_spef
}

title "Parasitic annotation"
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n(.*)$} \
      $report -> unannotated_count unannotated_list partial_count partial_list]} {
  fail "report_parasitic_annotation gave no count"
  set unannotated_list {}
  set partial_list {}
  set partial_count 0
}

# Drivers of loadless nets, such as the tree's dummy loads and unused
# input ports, have no SPEF net
set unannotated {}
set floating 0
foreach name [regexp -all -inline -line {^ \S+$} $unannotated_list] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
    set own_ports 0
  } else {
    set net [get_nets -quiet $name]
    set own_ports 1
  }
  if {$net in {"" NULL} || ([llength [get_pins -quiet -of_objects $net]] <= [llength $driver]
                           && [llength [get_ports -quiet -of_objects $net]] <= $own_ports)} {
    incr floating
    continue
  }
  lappend unannotated $name
}
puts [format "  %-34s %d" "unannotated drivers with loads" [llength $unannotated]]
puts [format "  %-34s %d" "unannotated drivers of no load" $floating]
puts [format "  %-34s %d" "partially unannotated drivers" $partial_count]
foreach name [lrange $unannotated 0 9] {
  puts "  unannotated $name"
}
foreach name [lrange [regexp -all -inline -line {^ \S+$} $partial_list] 0 4] {
  puts "  partially unannotated [string trim $name]"
}
set missing [expr {[llength $unannotated] + $partial_count}]
if {$missing > 0} {
  fail "$missing drivers lack parasitics, wholly or in part"
}
puts "annotated at [elapsed]"

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

proc judge_slack {check side} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  if {$worst > 1e29} {
    fail "$check: no timed path"
    return
  }
  puts [format "  %-6s worst %10.1f ps   TNS %12.1f ps   failing endpoints %d" $check $worst $total $count]
  if {$worst < 0} {
    fail [format "%s slack %.1f ps at %d endpoints" $check $worst $count]
  }
}

title "Slack"
if {$corner eq "slow"} {
  judge_slack setup max
}
judge_slack hold min
puts "timed at [elapsed]"

if {$corner eq "slow"} {
  title "Worst setup paths"
  report_checks -path_delay max -group_path_count 8 -format end
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

title "Worst hold paths"
report_checks -path_delay min -group_path_count 8 -format end
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

# --------------------------------------------------------------------------
# Clock skew
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_arrival.tcl]

proc report_spread {label arrivals limit} {
  if {![dict size $arrivals]} {
    fail "$label: no clk_core register or macro clock pin"
    return
  }
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $sorted 0 1] early_pin early
  lassign [lrange $sorted end-1 end] late_pin late
  set skew [expr {$late - $early}]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set bar [expr {$limit eq "" ? "not judged" : "limit $limit"}]
  puts [format "  %-12s %6d pins   min %7.1f   mean %7.1f   max %7.1f   skew %6.1f ps  (%s)" \
        $label [dict size $arrivals] $early $mean $late $skew $bar]
  puts [format "  %-12s earliest %s, latest %s" "" $early_pin $late_pin]
  if {$limit ne "" && $skew > $limit} {
    fail [format "%s skew %.1f ps over %d ps" $label $skew $limit]
  }
}

title "Clock skew of clk_core"
set clock_pins [all_registers -edge_triggered -clock clk_core -clock_pins]
set arrivals {}
set unreached 0
foreach pin $clock_pins {
  set time [clock_arrival $pin clk_core]
  if {$time eq ""} {
    incr unreached
    continue
  }
  dict set arrivals [get_full_name $pin] $time
}
if {$unreached} {
  fail "$unreached clk_core clock pins have no propagated arrival"
}

report_spread hierarchy $arrivals 100

# The top's own registers alone, which the limit does not bind
set top_arrivals [dict filter $arrivals script {pin time} {
  expr {![string match u_channel_* $pin]}
}]
report_spread top $top_arrivals ""

# The top balances each partition by its pin and the view's insertion, so
# the insertion inside each copy is shown against its pin's arrival
foreach channel $channels {
  set name [get_full_name $channel]
  set pin_time {}
  foreach pin [get_pins -quiet -of_objects [get_nets $name/clk_core] -filter "direction == input"] {
    set time [clock_arrival $pin clk_core]
    if {$time ne ""} {
      lappend pin_time $time
    }
  }
  set inside [dict values [dict filter $arrivals key "$name/*"]]
  if {![llength $pin_time] || ![llength $inside]} {
    fail "$name: no clock arrival at its clk_core pin or registers"
    continue
  }
  set pin_time [tcl::mathfunc::min {*}$pin_time]
  puts [format "  %-12s pin %7.1f   inside %6.1f to %6.1f ps" $name $pin_time \
        [expr {[tcl::mathfunc::min {*}$inside] - $pin_time}] [expr {[tcl::mathfunc::max {*}$inside] - $pin_time}]]
}
foreach channel $channels {
  set name [get_full_name $channel]
  report_spread $name [dict filter $arrivals key "$name/*"] 80
}
puts "measured at [elapsed]"

verdict
