# ==========================================================================
# ilv_top.sdc  Constraints of the top level by mode
# ==========================================================================

# Mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# then times the func clocks with scan_en and scan_mode free, so that the
# shift paths get hold repair together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "ilv_top.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks (ps, fF)
# --------------------------------------------------------------------------

# Both clock ports carry the 100 MHz shift clock in mode shift
if {$mode eq "shift"} {
  set core_period 10000.0
  set core_setup  300.0
  set ahb_period  10000.0
  set ahb_setup   300.0
} else {
  set core_period 909.0
  set core_setup  27.3
  set ahb_period  2500.0
  set ahb_setup   75.0
}
set hold_margin   10.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb  -period $ahb_period  [get_ports clk_ahb]

set_clock_uncertainty -setup $core_setup  [get_clocks clk_core]
set_clock_uncertainty -hold  $hold_margin [get_clocks clk_core]
set_clock_uncertainty -setup $ahb_setup   [get_clocks clk_ahb]
set_clock_uncertainty -hold  $hold_margin [get_clocks clk_ahb]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Boundary drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# --------------------------------------------------------------------------
# Test ports
# --------------------------------------------------------------------------

# scan_en and scan_mode are 0 in func and 1 in shift; the flow leaves them
# free (see above)
set test_ports [get_ports {scan_en scan_mode}]
if {$mode eq "func"} {
  set_case_analysis 0 $test_ports
} elseif {$mode eq "shift"} {
  set_case_analysis 1 $test_ports
}

# --------------------------------------------------------------------------
# Core clock interfaces
# --------------------------------------------------------------------------

# Delays count from the mean clock arrival at the top's registers
set core_outside [at_mean_arrival clk_core]

# Ingress from the framer, north edge
set ingress_inputs  [get_ports {ing_valid ing_channel[*] ing_data[*]}]
set ingress_outputs [get_ports {ing_credit[*] ing_active}]
set_input_delay  {*}$core_outside -max 500.0 $ingress_inputs
set_input_delay  {*}$core_outside -min 0.0   $ingress_inputs
set_output_delay {*}$core_outside -max 500.0 $ingress_outputs
set_output_delay {*}$core_outside -min 0.0   $ingress_outputs

# Egress to the serializers, south edge
set egress_outputs [get_ports {egr_slot[*] egr_mark[*] egr_row0[*]}]
set_output_delay {*}$core_outside -max 365.0 $egress_outputs
set_output_delay {*}$core_outside -min 0.0   $egress_outputs

# --------------------------------------------------------------------------
# Fabric clock interfaces
# --------------------------------------------------------------------------

set ahb_outside [at_mean_arrival clk_ahb]

# AHB-Lite, west edge. HRESETn is sampled like the other inputs.
set ahb_inputs  [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*]
                            ahb_wdata[*] ahb_ready rst_ahb_n}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*] ahb_irq}]
set_input_delay  {*}$ahb_outside -max 1250.0 $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0.0    $ahb_inputs
set_output_delay {*}$ahb_outside -max 1250.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0    $ahb_outputs

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Chains 0 to 7 pass through the partitions and 9 to 15 hold the top's
# clk_core flops; chain 8 holds its clk_ahb flops. In shift the chains have
# 3.0 ns of the 10 ns cycle outside. In func and in the flow the ports are
# static, so they leave only 50 ps outside and nearly the whole cycle
# inside: the pins stand on the west edge, and the chains of the eastern
# partitions cross 550 um to reach them.
if {$mode eq "shift"} {
  set scan_budget 3000.0
} else {
  set scan_budget 50.0
}

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10]
                                  scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10]
                                  scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0          $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0          $core_scan_outputs

set_input_delay  {*}$ahb_outside  -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$ahb_outside  -min 0.0          [get_ports {scan_in[8]}]
set_output_delay {*}$ahb_outside  -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ahb_outside  -min 0.0          [get_ports {scan_out[8]}]

# scan_en and scan_mode in the flow only; both are constants in sign-off.
# They change only between shift and capture, under the 100 MHz shift
# clock, so the flow bounds their setup by the shift period and keeps
# their hold check.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0.0 $test_ports
  set_input_delay {*}$core_outside -min 0.0 $test_ports
  set_max_delay 10000.0 -from $test_ports
}

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# rst_core_n is asynchronous and reaches only the set and reset pins of the
# core reset synchronizer, so it has no input delay. Its assertion is
# bounded by one core cycle from the pin; with no clocked arrival it has no
# removal check, and the synchronizer takes the release.
set core_reset_pins [get_pins {u_reset_sync.u_first/RESETN u_reset_sync.u_second/SETN}]
set_max_delay 909.0 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_pins

# rst_ahb_n is timed above as a fabric input to every fabric flop. Its copy
# into the core domain enters a two-stage synchronizer, bounded to one
# fabric cycle from the clk_ahb edge (1.25 ns outside and 1.25 ns inside);
# its hold check is dropped with the other crossings below.
set fabric_reset_sync [get_pins {u_sync_fabric_reset.g_bit[0].u_first/D}]
set_max_delay 2500.0 -ignore_clock_latency -from [get_ports rst_ahb_n] -to $fabric_reset_sync

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# clk_core and clk_ahb are asynchronous. Every path between them ends in a
# synchronizer or in data held stable by a four-phase handshake whose
# request crosses through a synchronizer. Each is bounded by one core cycle
# from the launching pin, so held data settles before the request can be
# seen, and has no hold check, which is meaningless between the clocks.
set_max_delay 909.0 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_max_delay 909.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
