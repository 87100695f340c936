// =============================================================================
// ilv_ingress.sv  Framer ingress, credits and channel FIFOs
// =============================================================================

module ilv_ingress (
  input  logic             clk_core,
  input  logic             rst_stage_n,
  input  logic             scan_en,
  input  logic             ing_valid,
  input  logic [2:0]       ing_channel,
  input  logic [63:0]      ing_data,
  output logic [7:0]       ing_credit,
  output logic             ing_active,
  input  logic [7:0]       sts_active,
  output logic [7:0]       in_valid,
  input  logic [7:0]       in_ready,
  output logic [7:0][63:0] in_data,
  output logic [7:0]       credit_error
);

  localparam int CHANNELS = 8;
  localparam int COLUMNS  = CHANNELS / 2;
  localparam int WIDTH    = 64;
  localparam int WORDS    = 4;
  localparam int CREDITS  = 4;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic                          rst_n;
  logic                          pin_valid;
  logic [2:0]                    pin_channel;
  logic [WIDTH-1:0]              pin_data;
  logic [CHANNELS-1:0]           active;
  logic                          activate;
  logic [CHANNELS-1:0]           pin_hit;
  logic [CHANNELS-1:0]           accept;
  logic [CHANNELS-1:0]           drop;
  logic [CHANNELS-1:0][2:0]      available;
  logic [CHANNELS-1:0][2:0]      owed;
  logic [CHANNELS-1:0]           issue;
  logic [CHANNELS-1:0]           credit_given;
  logic [CHANNELS-1:0]           pop;
  logic [CHANNELS-1:0]           pop_near;
  logic [CHANNELS-1:0]           pop_far;
  logic                          stage1_valid;
  logic [2:0]                    stage1_channel;
  logic [WIDTH-1:0]              stage1_data;
  logic [COLUMNS-1:0]            stage2_valid;
  logic [COLUMNS-1:0]            stage2_odd;
  logic [COLUMNS-1:0][WIDTH-1:0] stage2_data;

  // ---------------------------------------------------------------------------
  // Reset of the pins, credits and first stage
  // ---------------------------------------------------------------------------

  ilv_reset_stage u_reset_stage (
    .clk         (clk_core),
    .reset_in_n  (rst_stage_n),
    .reset_out_n (rst_n)
  );

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pin_valid   <= 1'b0;
      pin_channel <= '0;
      pin_data    <= '0;
    end else begin
      pin_valid   <= ing_valid;
      pin_channel <= ing_channel;
      pin_data    <= ing_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Core ready
  // ---------------------------------------------------------------------------

  assign activate = (&active) && !ing_active;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active     <= '0;
      ing_active <= 1'b0;
    end else begin
      active     <= sts_active;
      ing_active <= &active;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit accounting
  // ---------------------------------------------------------------------------

  // A word is judged against the credits given up to the cycle before its
  // own, so the pulse of the word's cycle is added one cycle late through
  // credit_given.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_credit
    assign pin_hit[c] = pin_valid && (pin_channel == c);
    assign accept[c]  = pin_hit[c] && ing_active && (available[c] != '0);
    assign drop[c]    = pin_hit[c] && !accept[c];
    assign issue[c]   = ing_active && (owed[c] != '0);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        available[c]    <= '0;
        owed[c]         <= '0;
        ing_credit[c]   <= 1'b0;
        credit_given[c] <= 1'b0;
        credit_error[c] <= 1'b0;
      end else begin
        available[c]    <= available[c] + {2'b00, credit_given[c]} - {2'b00, accept[c]};
        ing_credit[c]   <= issue[c];
        credit_given[c] <= ing_credit[c];
        credit_error[c] <= drop[c];
        if (activate) begin
          owed[c] <= 3'(CREDITS);
        end else begin
          owed[c] <= owed[c] + {2'b00, pop_far[c]} - {2'b00, issue[c]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // North strip pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage1_valid   <= 1'b0;
      stage1_channel <= '0;
      stage1_data    <= '0;
    end else begin
      stage1_valid   <= |accept;
      stage1_channel <= pin_channel;
      stage1_data    <= pin_data;
    end
  end

  // One register per column of partitions
  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    logic column_rst_n;

    ilv_reset_stage u_reset_stage (
      .clk         (clk_core),
      .reset_in_n  (rst_stage_n),
      .reset_out_n (column_rst_n)
    );

    always_ff @(posedge clk_core) begin
      if (!column_rst_n) begin
        stage2_valid[k] <= 1'b0;
        stage2_odd[k]   <= 1'b0;
        stage2_data[k]  <= '0;
      end else begin
        stage2_valid[k] <= stage1_valid && (stage1_channel[2:1] == k);
        stage2_odd[k]   <= stage1_channel[0];
        stage2_data[k]  <= stage1_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Channel FIFOs
  // ---------------------------------------------------------------------------

  // Four words addressed by write and read pointers. A word is written
  // only on a push, through its own clock gate, and the partition reads the
  // word under the read pointer, so a pop moves two pointer bits and no
  // data. The FIFO never overflows, because a word is accepted only on a
  // credit and every credit stands for a free word. Every word is clocked
  // during reset so that the reset lands.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_fifo
    logic                        fifo_rst_n;
    logic                        push;
    logic [WIDTH-1:0]            push_data;
    logic [WORDS-1:0]            fill;
    logic [WORDS-1:0]            kept;
    logic [1:0]                  write_pointer;
    logic [1:0]                  read_pointer;
    logic [WORDS-1:0]            load;
    logic [WORDS-1:0][WIDTH-1:0] word;

    ilv_reset_stage u_reset_stage (
      .clk         (clk_core),
      .reset_in_n  (rst_stage_n),
      .reset_out_n (fifo_rst_n)
    );

    assign push      = stage2_valid[c/2] && (stage2_odd[c/2] == 1'(c % 2));
    assign push_data = stage2_data[c/2];
    assign pop[c]    = fill[0] && in_ready[c];
    assign kept      = pop[c] ? {1'b0, fill[WORDS-1:1]} : fill;

    always_ff @(posedge clk_core) begin
      if (!fifo_rst_n) begin
        fill          <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        fill          <= push ? {kept[WORDS-2:0], 1'b1} : kept;
        write_pointer <= write_pointer + 2'(push);
        read_pointer  <= read_pointer + 2'(pop[c]);
      end
    end

    for (genvar i = 0; i < WORDS; i++) begin : g_word
      logic             word_clock;
      logic [WIDTH-1:0] stored;

      assign load[i] = (push && (write_pointer == 2'(i))) || !fifo_rst_n;

      ilv_clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (load[i]),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        if (!fifo_rst_n) begin
          stored <= '0;
        end else begin
          stored <= push_data;
        end
      end

      assign word[i] = stored;
    end

    assign in_valid[c] = fill[0];
    assign in_data[c]  = word[read_pointer];
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pop_near <= '0;
      pop_far  <= '0;
    end else begin
      pop_near <= pop;
      pop_far  <= pop_near;
    end
  end

endmodule
