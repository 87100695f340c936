# ==========================================================================
# boundary_timing.tcl  Top boundary slacks, flat or from its view
# ==========================================================================

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "HANDOFF FAIL: $name is not set"
  exit 1
}

set side    [input ILV_SIDE]
set corner  [input ILV_CORNER]
set liberty [input ILV_LIBERTY]
set output  [input ILV_SLACKS]
if {$side ni {flat view}} {
  puts "HANDOFF FAIL: ILV_SIDE is '$side', not flat or view"
  exit 1
}

# Input files
set inputs $liberty
if {$side eq "flat"} {
  set channel_netlist [input ILV_CHANNEL_NETLIST]
  set channel_spef    [input ILV_CHANNEL_SPEF]
  set top_netlist     [input ILV_TOP_NETLIST]
  set top_spef        [input ILV_TOP_SPEF]
  set crossing_spef   [input ILV_CROSSING_SPEF]
  set clock_report    [input ILV_CLOCK_REPORT]
  lappend inputs $channel_netlist $channel_spef $top_netlist $top_spef $crossing_spef
} else {
  set view       [input ILV_VIEW]
  set early_view [input ILV_EARLY_VIEW]
  lappend inputs $view $early_view
}
foreach file $inputs {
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

if {$side eq "flat"} {
  read_verilog $channel_netlist
  read_verilog $top_netlist
  link_design ilv_top
} else {
  # The view times setup and the early view hold, as the chip reads them
  read_liberty -max $view
  read_liberty -min $early_view

  # Wrapper around the view's cell
  set widths {}
  foreach pin [get_lib_pins ilv_top/*] {
    set name [get_name $pin]
    if {$name in {VDD VSS}} continue
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set width [expr {max($bit + 1, [dict exists $widths $base] ? [lindex [dict get $widths $base] 1] : 0)}]
      dict set widths $base [list $direction $width]
    } else {
      dict set widths $name [list $direction 0]
    }
  }
  set declarations {}
  set connections {}
  dict for {name entry} $widths {
    lassign $entry direction width
    set kind [expr {$direction eq "output" ? "output" : "input"}]
    lappend declarations [expr {$width ? "  $kind \[[expr {$width - 1}]:0\] $name;" : "  $kind $name;"}]
    lappend connections "    .$name\($name\)"
  }
  set wrapper [file join [file dirname $output] ilv_top_wrapper_$corner.v]
  file mkdir [file dirname $wrapper]
  set out [open $wrapper w]
  puts $out "module ilv_top_wrapper ([join [dict keys $widths] {, }]);"
  puts $out [join $declarations \n]
  puts $out "  ilv_top u_view (\n[join $connections ,\n]\n  );"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ilv_top_wrapper
}

# --------------------------------------------------------------------------
# Constraints (ps, fF)
# --------------------------------------------------------------------------

# Both sides get the same plain constraints, so that their slacks differ
# only by the view. Each port delay is 0 from its clock at the port, and
# the clock ports are undriven, as in the view. write_timing_model leaves
# the derates out of the view's arcs, so neither side has them.
create_clock -name clk_core -period 909.0  [get_ports clk_core]
create_clock -name clk_ahb  -period 2500.0 [get_ports clk_ahb]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# Boundary ports by clock (no rst_core_n, scan or clocks)
set boundary [dict create \
  clk_core [list inputs  [get_ports {ing_valid ing_channel[*] ing_data[*]}] \
                 outputs [get_ports {ing_credit[*] ing_active egr_slot[*] egr_mark[*] egr_row0[*]}]] \
  clk_ahb  [list inputs  [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*]
                                     ahb_wdata[*] ahb_ready rst_ahb_n}] \
                 outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*] ahb_irq}]]]
dict for {clock ports} $boundary {
  foreach bound {-max -min} {
    set_input_delay  -clock $clock $bound 0.0 [dict get $ports inputs]
    set_output_delay -clock $clock $bound 0.0 [dict get $ports outputs]
  }
}

if {$side eq "flat"} {
  read_spef $top_spef
  foreach channel [get_cells -filter "ref_name == ilv_channel"] {
    read_spef -path [get_full_name $channel] $channel_spef
  }

  # Nets that cross a partition edge, joined into one wire each
  read_spef $crossing_spef
}

# --------------------------------------------------------------------------
# Slacks
# --------------------------------------------------------------------------

# Worst slack of a port
proc port_slack {port clock delay} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slack table
file mkdir [file dirname $output]
set out [open $output w]
puts $out "port\tclock\tsetup_ps\thold_ps"
set count 0
dict for {clock ports} $boundary {
  foreach port [concat [dict get $ports inputs] [dict get $ports outputs]] {
    set setup [port_slack $port $clock max]
    set hold  [port_slack $port $clock min]
    puts $out [join [list [get_full_name $port] $clock \
                          [expr {$setup eq "" ? "none" : [format %.2f $setup]}] \
                          [expr {$hold eq "" ? "none" : [format %.2f $hold]}]] \t]
    incr count
  }
}
close $out
puts "boundary: $side, $corner, $count ports written to $output"

# --------------------------------------------------------------------------
# Clock insertion (flat side)
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] .. clock_arrival.tcl]

if {$side eq "flat"} {
  set out [open $clock_report w]
  puts $out "clock\tregisters\tcount\tmin_ps\tmean_ps\tmax_ps"
  foreach clock {clk_core clk_ahb} {
    set groups {}
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
      set time [clock_arrival $pin $clock]
      if {$time eq ""} continue
      set group [expr {[string match u_channel_* [get_full_name $pin]] ? "partitions" : "top"}]
      dict lappend groups $group $time
    }
    dict for {group times} $groups {
      set line [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock $group [llength $times] \
                [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [tcl::mathfunc::max {*}$times]]
      puts $out $line
      puts "insertion: $corner [string map {\t { }} $line]"
    }
  }
  close $out
}
