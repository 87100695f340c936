// =============================================================================
// ilv_egress.sv  Egress retiming to the south-edge pins
// =============================================================================

module ilv_egress (
  input  logic             clk_core,
  input  logic             rst_stage_n,
  input  logic [7:0][19:0] out_slot,
  input  logic [7:0]       out_mark,
  input  logic [7:0]       out_row0,
  output logic [159:0]     egr_slot,
  output logic [7:0]       egr_mark,
  output logic [7:0]       egr_row0
);

  localparam int CHANNELS = 8;
  localparam int SLOTS    = 20;
  localparam int STAGES   = 3;
  localparam int BITS     = SLOTS + 2;

  // ---------------------------------------------------------------------------
  // Retiming stages
  // ---------------------------------------------------------------------------

  // Each channel's stages have their own reset copy, beside them at the
  // south edge.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                        channel_rst_n;
    logic [STAGES-1:0][BITS-1:0] stage;

    ilv_reset_stage u_reset_stage (
      .clk         (clk_core),
      .reset_in_n  (rst_stage_n),
      .reset_out_n (channel_rst_n)
    );

    always_ff @(posedge clk_core) begin
      if (!channel_rst_n) begin
        stage <= '0;
      end else begin
        stage[0] <= {out_row0[c], out_mark[c], out_slot[c]};
        for (int s = 1; s < STAGES; s++) begin
          stage[s] <= stage[s-1];
        end
      end
    end

    assign egr_slot[c*SLOTS +: SLOTS] = stage[STAGES-1][SLOTS-1:0];
    assign egr_mark[c]                = stage[STAGES-1][SLOTS];
    assign egr_row0[c]                = stage[STAGES-1][SLOTS+1];
  end

endmodule
