// =============================================================================
// ilv_reset_stage.sv  Local copy of the core reset pipeline's last stage
// =============================================================================

module ilv_reset_stage (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic reset_in;

  // A kit flip-flop, because synthesis merges equal RTL registers and a
  // single merged stage would drive every synchronous reset of the die.
  assign reset_in = !reset_in_n;

  DFFHQNx1_ASAP7_75t_R u_stage (
    .CLK (clk),
    .D   (reset_in),
    .QN  (reset_out_n)
  );

endmodule
