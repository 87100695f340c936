// =============================================================================
// ilv_top.sv  Top level of Leedsichthys-ILV with eight channel partitions
// =============================================================================

module ilv_top (
  input  logic         clk_core,
  input  logic         clk_ahb,
  input  logic         rst_core_n,
  input  logic         rst_ahb_n,
  input  logic         ing_valid,
  input  logic [2:0]   ing_channel,
  input  logic [63:0]  ing_data,
  output logic [7:0]   ing_credit,
  output logic         ing_active,
  output logic [159:0] egr_slot,
  output logic [7:0]   egr_mark,
  output logic [7:0]   egr_row0,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_irq,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int CHANNELS = 8;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic                      core_reset_sync_n;
  logic                      core_reset_stage_n;
  logic [CHANNELS-1:0]       partition_reset_n;
  logic                      top_reset_n;
  logic                      rst_ahb_n_core;
  logic [CHANNELS-1:0]       in_valid;
  logic [CHANNELS-1:0]       in_ready;
  logic [CHANNELS-1:0][63:0] in_data;
  logic [CHANNELS-1:0]       cfg_enable;
  logic [CHANNELS-1:0]       sts_codeword;
  logic [CHANNELS-1:0]       sts_underflow;
  logic [CHANNELS-1:0]       sts_active;
  logic [CHANNELS-1:0][19:0] out_slot;
  logic [CHANNELS-1:0]       out_mark;
  logic [CHANNELS-1:0]       out_row0;
  logic [CHANNELS-1:0][3:0]  chain_out;
  logic [CHANNELS-1:0]       credit_error;
  logic                      core_ready;
  logic                      core_ready_ahb;
  logic [7:0]                ctrl_enable;
  logic                      ctrl_write;
  logic [7:0]                applied;
  logic                      cfg_busy;
  logic                      snapshot_write;
  logic                      snapshot_busy;
  logic [CHANNELS-1:0][31:0] count;
  logic [15:0]               status_set;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  ilv_reset_sync u_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_sync_n)
  );

  // Two-stage reset pipeline. The second stage is copied beside each unit
  // that it resets: one per partition here, one per FIFO in the ingress and
  // one per channel in the egress.
  always_ff @(posedge clk_core) begin
    if (!core_reset_sync_n) begin
      core_reset_stage_n <= 1'b0;
    end else begin
      core_reset_stage_n <= 1'b1;
    end
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_partition_reset
    ilv_reset_stage u_reset_stage (
      .clk         (clk_core),
      .reset_in_n  (core_reset_stage_n),
      .reset_out_n (partition_reset_n[k])
    );
  end

  ilv_reset_stage u_top_reset_stage (
    .clk         (clk_core),
    .reset_in_n  (core_reset_stage_n),
    .reset_out_n (top_reset_n)
  );

  ilv_sync u_sync_fabric_reset (
    .clk      (clk_core),
    .data_in  (rst_ahb_n),
    .data_out (rst_ahb_n_core)
  );

  // ---------------------------------------------------------------------------
  // Ingress and egress
  // ---------------------------------------------------------------------------

  ilv_ingress u_ingress (
    .clk_core     (clk_core),
    .rst_stage_n  (core_reset_stage_n),
    .scan_en      (scan_en),
    .ing_valid    (ing_valid),
    .ing_channel  (ing_channel),
    .ing_data     (ing_data),
    .ing_credit   (ing_credit),
    .ing_active   (ing_active),
    .sts_active   (sts_active),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .credit_error (credit_error)
  );

  ilv_egress u_egress (
    .clk_core    (clk_core),
    .rst_stage_n (core_reset_stage_n),
    .out_slot    (out_slot),
    .out_mark    (out_mark),
    .out_row0    (out_row0),
    .egr_slot    (egr_slot),
    .egr_mark    (egr_mark),
    .egr_row0    (egr_row0)
  );

  // ---------------------------------------------------------------------------
  // Registers and crossings
  // ---------------------------------------------------------------------------

  ilv_ahb_regs u_ahb_regs (
    .clk_ahb        (clk_ahb),
    .rst_ahb_n      (rst_ahb_n),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .ahb_irq        (ahb_irq),
    .ctrl_enable    (ctrl_enable),
    .ctrl_write     (ctrl_write),
    .cfg_busy       (cfg_busy),
    .applied        (applied),
    .core_ready     (core_ready_ahb),
    .snapshot_write (snapshot_write),
    .snapshot_busy  (snapshot_busy),
    .count          (count),
    .status_set     (status_set)
  );

  ilv_config_sync u_config_sync (
    .clk_ahb        (clk_ahb),
    .rst_ahb_n      (rst_ahb_n),
    .core_ready_ahb (core_ready_ahb),
    .ctrl_enable    (ctrl_enable),
    .ctrl_write     (ctrl_write),
    .applied        (applied),
    .busy           (cfg_busy),
    .clk_core       (clk_core),
    .rst_core_n     (top_reset_n),
    .rst_ahb_n_core (rst_ahb_n_core),
    .core_ready     (core_ready),
    .cfg_enable     (cfg_enable)
  );

  ilv_status_sync u_status_sync (
    .clk_core       (clk_core),
    .rst_core_n     (top_reset_n),
    .rst_ahb_n_core (rst_ahb_n_core),
    .scan_en        (scan_en),
    .sts_active     (sts_active),
    .sts_underflow  (sts_underflow),
    .sts_codeword   (sts_codeword),
    .credit_error   (credit_error),
    .core_ready     (core_ready),
    .clk_ahb        (clk_ahb),
    .rst_ahb_n      (rst_ahb_n),
    .snapshot_write (snapshot_write),
    .snapshot_busy  (snapshot_busy),
    .count          (count),
    .status_set     (status_set),
    .core_ready_ahb (core_ready_ahb)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  // Chain k runs through the four chains of partition k in turn.

  ilv_channel u_channel_0 (
    .clk_core      (clk_core),
    .rst_n         (partition_reset_n[0]),
    .in_valid      (in_valid[0]),
    .in_ready      (in_ready[0]),
    .in_data       (in_data[0]),
    .cfg_enable    (cfg_enable[0]),
    .sts_codeword  (sts_codeword[0]),
    .sts_underflow (sts_underflow[0]),
    .sts_active    (sts_active[0]),
    .out_slot      (out_slot[0]),
    .out_mark      (out_mark[0]),
    .out_row0      (out_row0[0]),
    .scan_en       (scan_en),
    .scan_in       ({chain_out[0][2:0], scan_in[0]}),
    .scan_out      (chain_out[0])
  );

  ilv_channel u_channel_1 (
    .clk_core      (clk_core),
    .rst_n         (partition_reset_n[1]),
    .in_valid      (in_valid[1]),
    .in_ready      (in_ready[1]),
    .in_data       (in_data[1]),
    .cfg_enable    (cfg_enable[1]),
    .sts_codeword  (sts_codeword[1]),
    .sts_underflow (sts_underflow[1]),
    .sts_active    (sts_active[1]),
    .out_slot      (out_slot[1]),
    .out_mark      (out_mark[1]),
    .out_row0      (out_row0[1]),
    .scan_en       (scan_en),
    .scan_in       ({chain_out[1][2:0], scan_in[1]}),
    .scan_out      (chain_out[1])
  );

  ilv_channel u_channel_2 (
    .clk_core      (clk_core),
    .rst_n         (partition_reset_n[2]),
    .in_valid      (in_valid[2]),
    .in_ready      (in_ready[2]),
    .in_data       (in_data[2]),
    .cfg_enable    (cfg_enable[2]),
    .sts_codeword  (sts_codeword[2]),
    .sts_underflow (sts_underflow[2]),
    .sts_active    (sts_active[2]),
    .out_slot      (out_slot[2]),
    .out_mark      (out_mark[2]),
    .out_row0      (out_row0[2]),
    .scan_en       (scan_en),
    .scan_in       ({chain_out[2][2:0], scan_in[2]}),
    .scan_out      (chain_out[2])
  );

  ilv_channel u_channel_3 (
    .clk_core      (clk_core),
    .rst_n         (partition_reset_n[3]),
    .in_valid      (in_valid[3]),
    .in_ready      (in_ready[3]),
    .in_data       (in_data[3]),
    .cfg_enable    (cfg_enable[3]),
    .sts_codeword  (sts_codeword[3]),
    .sts_underflow (sts_underflow[3]),
    .sts_active    (sts_active[3]),
    .out_slot      (out_slot[3]),
    .out_mark      (out_mark[3]),
    .out_row0      (out_row0[3]),
    .scan_en       (scan_en),
    .scan_in       ({chain_out[3][2:0], scan_in[3]}),
    .scan_out      (chain_out[3])
  );

  ilv_channel u_channel_4 (
    .clk_core      (clk_core),
    .rst_n         (partition_reset_n[4]),
    .in_valid      (in_valid[4]),
    .in_ready      (in_ready[4]),
    .in_data       (in_data[4]),
    .cfg_enable    (cfg_enable[4]),
    .sts_codeword  (sts_codeword[4]),
    .sts_underflow (sts_underflow[4]),
    .sts_active    (sts_active[4]),
    .out_slot      (out_slot[4]),
    .out_mark      (out_mark[4]),
    .out_row0      (out_row0[4]),
    .scan_en       (scan_en),
    .scan_in       ({chain_out[4][2:0], scan_in[4]}),
    .scan_out      (chain_out[4])
  );

  ilv_channel u_channel_5 (
    .clk_core      (clk_core),
    .rst_n         (partition_reset_n[5]),
    .in_valid      (in_valid[5]),
    .in_ready      (in_ready[5]),
    .in_data       (in_data[5]),
    .cfg_enable    (cfg_enable[5]),
    .sts_codeword  (sts_codeword[5]),
    .sts_underflow (sts_underflow[5]),
    .sts_active    (sts_active[5]),
    .out_slot      (out_slot[5]),
    .out_mark      (out_mark[5]),
    .out_row0      (out_row0[5]),
    .scan_en       (scan_en),
    .scan_in       ({chain_out[5][2:0], scan_in[5]}),
    .scan_out      (chain_out[5])
  );

  ilv_channel u_channel_6 (
    .clk_core      (clk_core),
    .rst_n         (partition_reset_n[6]),
    .in_valid      (in_valid[6]),
    .in_ready      (in_ready[6]),
    .in_data       (in_data[6]),
    .cfg_enable    (cfg_enable[6]),
    .sts_codeword  (sts_codeword[6]),
    .sts_underflow (sts_underflow[6]),
    .sts_active    (sts_active[6]),
    .out_slot      (out_slot[6]),
    .out_mark      (out_mark[6]),
    .out_row0      (out_row0[6]),
    .scan_en       (scan_en),
    .scan_in       ({chain_out[6][2:0], scan_in[6]}),
    .scan_out      (chain_out[6])
  );

  ilv_channel u_channel_7 (
    .clk_core      (clk_core),
    .rst_n         (partition_reset_n[7]),
    .in_valid      (in_valid[7]),
    .in_ready      (in_ready[7]),
    .in_data       (in_data[7]),
    .cfg_enable    (cfg_enable[7]),
    .sts_codeword  (sts_codeword[7]),
    .sts_underflow (sts_underflow[7]),
    .sts_active    (sts_active[7]),
    .out_slot      (out_slot[7]),
    .out_mark      (out_mark[7]),
    .out_row0      (out_row0[7]),
    .scan_en       (scan_en),
    .scan_in       ({chain_out[7][2:0], scan_in[7]}),
    .scan_out      (chain_out[7])
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------

  // Chains 8 to 15 of the top's own flip-flops are stitched by the flow.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_scan
    assign scan_out[k] = chain_out[k][3];
  end

  assign scan_out[15:8] = '0;

endmodule
