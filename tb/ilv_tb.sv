// ===========================================================================
// ilv_tb.sv  Self-checking top-level testbench of ilv_top
// ===========================================================================

`timescale 1ns/1ps

module ilv_tb;

  import ilv_tb_pkg::*;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam bit [11:0] ADDR_ID       = 12'h000;
  localparam bit [11:0] ADDR_PARAM    = 12'h004;
  localparam bit [11:0] ADDR_CTRL     = 12'h010;
  localparam bit [11:0] ADDR_STATUS   = 12'h014;
  localparam bit [11:0] ADDR_STATE    = 12'h018;
  localparam bit [11:0] ADDR_SNAP     = 12'h01C;
  localparam bit [11:0] ADDR_COUNT    = 12'h020;

  localparam bit [31:0] ID_VALUE      = 32'h494C5601;
  localparam bit [31:0] CTRL_MASK     = 32'h0000_03FF;
  localparam int        STATE_BUSY    = 8;
  localparam int        STATE_READY   = 9;
  localparam int        STATE_SNAP    = 10;

  localparam int        LATENCY       = 13;
  localparam int        TIMELINE      = 65536;
  localparam int        MAX_ROWS      = 256;
  localparam int        CLEAR_CYCLES  = 256;
  localparam int        READY_LIMIT   = 512;
  localparam int        CREDIT_LIMIT  = 64;
  localparam int        CONFIG_LIMIT  = 16;
  localparam int        STATUS_LIMIT  = 16;
  localparam int        DISABLE_SLACK = 4;
  localparam int        ENABLE_SLACK  = 24;
  localparam int        TAKE_SPACING  = 16;
  localparam int        TAKE_BURST    = 4;
  localparam int        SNAP_POLLS    = 8;
  localparam int        SPLIT_WINDOW  = 64;
  localparam int        VECTOR_WORDS  = 353;
  localparam int        VECTOR_BLOCKS = 3;
  localparam int        MESSAGES      = 40;
  localparam int        STARVE_TAIL   = 6;
  localparam int        STARVE_WAIT   = 2400;
  localparam longint    NEVER         = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam bit [1:0]  TRANS_IDLE    = 2'b00;
  localparam bit [1:0]  TRANS_BUSY    = 2'b01;
  localparam bit [1:0]  TRANS_NONSEQ  = 2'b10;
  localparam bit [2:0]  SIZE_BYTE     = 3'd0;
  localparam bit [2:0]  SIZE_HALF     = 3'd1;
  localparam bit [2:0]  SIZE_WORD     = 3'd2;

  typedef enum int {
    FRAMER_OFF,
    FRAMER_EAGER,
    FRAMER_RANDOM,
    FRAMER_SPRAY
  } framer_mode_t;

  // =========================================================================
  // Run options
  // =========================================================================
  string     test_name;
  int        seed;
  real       period_ns;
  realtime   core_high;
  realtime   core_low;
  realtime   ahb_offset;
  bit [63:0] random_state;

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  initial begin : options
    string text;
    test_name = "workload";
    seed      = 1;
    period_ns = 0.909;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(random64());
    core_high  = $floor(period_ns * 500.0) / 1000.0;
    core_low   = period_ns - core_high;
    ahb_offset = real'(random_range(100, 2400)) / 1000.0;
  end

  // =========================================================================
  // Clocks
  // =========================================================================
  logic clk_core = 1'b0;
  logic clk_ahb  = 1'b0;

  initial begin : core_clock
    clk_core = 1'b0;
    #(1ps);
    forever begin
      #(core_low) clk_core = 1'b1;
      #(core_high) clk_core = 1'b0;
    end
  end

  initial begin : ahb_clock
    clk_ahb = 1'b0;
    #(1ps);
    #(ahb_offset);
    forever begin
      #(1.25) clk_ahb = 1'b1;
      #(1.25) clk_ahb = 1'b0;
    end
  end

  longint cycle;
  longint ahb_cycle;

  initial begin
    cycle     = 0;
    ahb_cycle = 0;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_ahb)
    ahb_cycle <= ahb_cycle + 1;

  // =========================================================================
  // Design under test
  // =========================================================================
  logic         rst_core_n = 1'b0;
  logic         rst_ahb_n  = 1'b0;
  logic         ing_valid;
  logic [2:0]   ing_channel;
  logic [63:0]  ing_data;
  logic [7:0]   ing_credit;
  logic         ing_active;
  logic [159:0] egr_slot;
  logic [7:0]   egr_mark;
  logic [7:0]   egr_row0;
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;
  logic         ahb_irq;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Single slave, so the bus ready is the slave's own
  assign ahb_ready = ahb_readyout;

  ilv_top dut (
    .clk_core     (clk_core),
    .clk_ahb      (clk_ahb),
    .rst_core_n   (rst_core_n),
    .rst_ahb_n    (rst_ahb_n),
    .ing_valid    (ing_valid),
    .ing_channel  (ing_channel),
    .ing_data     (ing_data),
    .ing_credit   (ing_credit),
    .ing_active   (ing_active),
    .egr_slot     (egr_slot),
    .egr_mark     (egr_mark),
    .egr_row0     (egr_row0),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .ahb_irq      (ahb_irq),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    ing_valid   = 1'b0;
    ing_channel = '0;
    ing_data    = '0;
    ahb_sel     = 1'b0;
    ahb_addr    = '0;
    ahb_trans   = TRANS_IDLE;
    ahb_write   = 1'b0;
    ahb_size    = SIZE_WORD;
    ahb_wdata   = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
  end

  // =========================================================================
  // Failure reporting
  // =========================================================================
  int errors   = 0;
  int messages = 0;

  function automatic void fail(string text);
    errors++;
    if (messages < MESSAGES)
      $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
    else if (messages == MESSAGES)
      $display("ERROR further messages suppressed");
    messages++;
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // =========================================================================
  // Interleaver size, read from PARAM
  // =========================================================================
  int rows;
  int depth;
  int longest_delay;

  initial begin
    rows          = 0;
    depth         = 0;
    longest_delay = 0;
  end

  // =========================================================================
  // Reference models and framer state
  // =========================================================================
  ilv_channel_model model   [CHANNELS];
  ilv_codeword      history [CHANNELS][$];

  framer_mode_t framer_mode   [CHANNELS];
  int          framer_percent [CHANNELS];
  int          framer_limit   [CHANNELS];
  bit          framer_vector  [CHANNELS];
  bit          illegal_request[CHANNELS];
  bit          words_when_inactive;
  int          credits        [CHANNELS];
  int          words_legal    [CHANNELS];
  int          words_illegal  [CHANNELS];
  int          vector_next    [CHANNELS];
  longint      last_credit    [CHANNELS];
  int          ready_credits  [CHANNELS];
  longint      first_credit   [CHANNELS];
  longint      first_word     [CHANNELS];
  int          take_budget    [CHANNELS];
  int          take_low       [CHANNELS];
  int          hold_block     [CHANNELS];
  int          hold_word      [CHANNELS];
  longint      hold_cycle     [CHANNELS];
  longint      hold_sent      [CHANNELS];
  int          round_robin;
  bit          sent_last;
  int          sent_channel_last;
  bit          sent_legal_last;
  int          meet_legal;
  int          meet_illegal;

  bit [63:0]   vector_words   [VECTOR_WORDS];
  bit [3:0]    vector_symbols [VECTOR_BLOCKS * SYMBOLS];
  bit [31:0]   vector_crc     [VECTOR_BLOCKS];
  bit [63:0]   vector_coded   [VECTOR_BLOCKS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      model[c]                 = new();
      model[c].clear();
      framer_mode[c]           = FRAMER_OFF;
      framer_percent[c]        = 100;
      framer_limit[c]          = -1;
      framer_vector[c]         = 1'b0;
      illegal_request[c]       = 1'b0;
      credits[c]               = 0;
      words_legal[c]           = 0;
      words_illegal[c]         = 0;
      vector_next[c]           = 0;
      last_credit[c]           = -1;
      ready_credits[c]         = 0;
      first_credit[c]          = -1;
      first_word[c]            = -1;
      take_budget[c]           = TAKE_SPACING * TAKE_BURST;
      take_low[c]              = TAKE_SPACING * TAKE_BURST;
      hold_block[c]            = -1;
      hold_word[c]             = -1;
      hold_cycle[c]            = 0;
      hold_sent[c]             = -1;
    end
    words_when_inactive = 1'b0;
    round_robin         = 0;
    sent_last           = 1'b0;
    sent_channel_last   = 0;
    sent_legal_last     = 1'b0;
    meet_legal          = 0;
    meet_illegal        = 0;
  end

  // =========================================================================
  // Core reset view shared by the monitors
  // =========================================================================
  bit     core_in_reset;
  int     reset_edges;
  longint reset_cycle;
  longint release_cycle;
  longint ready_cycle;
  bit     core_ready;

  initial begin
    core_in_reset = 1'b0;
    reset_edges   = 0;
    reset_cycle   = 0;
    release_cycle = 0;
    ready_cycle   = -1;
    core_ready    = 1'b0;
  end

  // Models and egress bookkeeping restart at the assertion, since the core
  // domain loses every word and codeword at that point.
  always @(negedge rst_core_n) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (model[c] != null)
        model[c].clear();
      history[c].delete();
      credits[c] = 0;
    end
  end

  // =========================================================================
  // Framer
  // =========================================================================
  int framer_reset_edges = 0;

  always @(posedge clk_core) begin : framer
    bit        send;
    bit        legal;
    int        pick;
    bit [63:0] word;

    // Credits of the last cycle, judged once the reset has reached the pins
    if (!rst_core_n)
      framer_reset_edges++;
    else
      framer_reset_edges = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (ing_credit[c] && !(framer_reset_edges > 0 && framer_reset_edges <= 4)) begin
        if (framer_reset_edges > 4)
          fail($sformatf("channel %0d: credit pulse in core reset", c));
        else if (!ing_active)
          fail($sformatf("channel %0d: credit pulse while ing_active is low", c));
        credits[c]++;
        ready_credits[c]++;
        if (ready_credits[c] > 4) begin
          take_budget[c] -= TAKE_SPACING;
          if (take_budget[c] < 0) begin
            fail($sformatf("channel %0d: words taken faster than one every %0d cycles, by more than %0d", c,
                           TAKE_SPACING, TAKE_BURST));
            take_budget[c] = 0;
          end
          if (take_budget[c] < take_low[c])
            take_low[c] = take_budget[c];
        end
        last_credit[c] = cycle;
        if (first_credit[c] < 0)
          first_credit[c] = cycle;
        if (credits[c] > 4)
          fail($sformatf("channel %0d: framer holds %0d credits", c, credits[c]));
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      if (take_budget[c] < TAKE_SPACING * TAKE_BURST)
        take_budget[c]++;
    if (!ing_active || !rst_core_n)
      for (int c = 0; c < CHANNELS; c++) begin
        take_budget[c]   = TAKE_SPACING * TAKE_BURST;
        credits[c]       = 0;
        ready_credits[c] = 0;
        first_credit[c]  = -1;
        first_word[c]    = -1;
      end

    // Word and credit pulse in one cycle
    if (sent_last && ing_credit[sent_channel_last]) begin
      if (sent_legal_last)
        meet_legal++;
      else
        meet_illegal++;
    end

    // Channel choice, one word a cycle in all, a released held word first
    send = 1'b0;
    pick = 0;
    for (int c = 0; c < CHANNELS && !send; c++)
      if (due(c) && credits[c] > 0 && rst_core_n && ing_active) begin
        send = 1'b1;
        pick = c;
      end
    for (int i = 0; i < CHANNELS && !send; i++) begin
      int c;
      bit wants;
      bit allowed;
      c       = (round_robin + i) % CHANNELS;
      wants   = 1'b0;
      allowed = (rst_core_n && ing_active) || words_when_inactive;
      if (illegal_request[c])
        wants = credits[c] == 0;
      else if (framer_limit[c] != 0 && allowed && !held(c)) begin
        case (framer_mode[c])
          FRAMER_EAGER:  wants = credits[c] > 0;
          FRAMER_RANDOM: wants = credits[c] > 0 && random_below(100) < framer_percent[c];
          FRAMER_SPRAY:  wants = random_below(100) < framer_percent[c];
          default:       wants = 1'b0;
        endcase
      end
      if (wants) begin
        send = 1'b1;
        pick = c;
      end
    end

    // Word and its verdict
    legal = 1'b0;
    word  = random64();
    if (send) begin
      round_robin = (pick + 1) % CHANNELS;
      legal = credits[pick] > 0 && ing_active && rst_core_n && !illegal_request[pick];
      if (legal) begin
        if (framer_vector[pick]) begin
          word = vector_words[vector_next[pick]];
          vector_next[pick]++;
        end
        if (hold_block[pick] >= 0 && words_legal[pick] == hold_word[pick]) begin
          hold_sent[pick]  = cycle;
          hold_block[pick]++;
          hold_word[pick]  = last_word(hold_block[pick]);
          hold_cycle[pick] = NEVER;
        end
        credits[pick]--;
        words_legal[pick]++;
        if (first_word[pick] < 0)
          first_word[pick] = cycle;
        if (framer_limit[pick] > 0)
          framer_limit[pick]--;
        model[pick].push_word(word);
      end else begin
        words_illegal[pick]++;
      end
      illegal_request[pick] = 1'b0;
    end
    sent_last         = send;
    sent_channel_last = pick;
    sent_legal_last   = legal;

    ing_valid   <= send;
    ing_channel <= 3'(pick);
    ing_data    <= word;
  end

  // The last word of a held block waits for its release cycle, and the
  // words behind it wait with it.
  function automatic bit held(int c);
    return hold_block[c] >= 0 && words_legal[c] == hold_word[c] && cycle < hold_cycle[c];
  endfunction

  function automatic bit due(int c);
    return hold_block[c] >= 0 && words_legal[c] == hold_word[c] && cycle >= hold_cycle[c] &&
           framer_mode[c] != FRAMER_OFF && framer_limit[c] != 0 && !illegal_request[c];
  endfunction

  // =========================================================================
  // Egress monitor
  // =========================================================================
  bit [4:0]    timeline_value  [CHANNELS][TIMELINE];
  int          timeline_number [CHANNELS][TIMELINE];
  int          timeline_symbol [CHANNELS][TIMELINE];

  bit          live           [CHANNELS];
  bit          phase_known    [CHANNELS];
  longint      row0_cycle     [CHANNELS];
  longint      origin         [CHANNELS];
  ilv_codeword current        [CHANNELS];
  int          current_symbol [CHANNELS];
  longint      no_mark_after  [CHANNELS];
  longint      mark_deadline  [CHANNELS];
  int          marks_at_write [CHANNELS];
  int          marks          [CHANNELS];
  longint      mark_cycles    [CHANNELS][$];
  longint      first_mark     [CHANNELS];
  longint      last_mark      [CHANNELS];
  int          first_row      [CHANNELS];
  int          row_checked    [CHANNELS][MAX_ROWS];
  longint      row_first_seen [CHANNELS][MAX_ROWS];
  int          symbols_checked[CHANNELS];
  int          idle_checked   [CHANNELS];
  int          window_slots   [CHANNELS];
  bit          window_open;
  longint      window_cycles;
  bit          compare_vectors;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      live[c]            = 1'b0;
      phase_known[c]     = 1'b0;
      row0_cycle[c]      = 0;
      origin[c]          = 0;
      current[c]         = null;
      current_symbol[c]  = SYMBOLS;
      no_mark_after[c]   = -1;
      mark_deadline[c]   = NEVER;
      marks_at_write[c]  = 0;
      marks[c]           = 0;
      first_mark[c]      = -1;
      last_mark[c]       = -1;
      first_row[c]       = 0;
      symbols_checked[c] = 0;
      idle_checked[c]    = 0;
      window_slots[c]    = 0;
      for (int r = 0; r < MAX_ROWS; r++) begin
        row_checked[c][r]    = 0;
        row_first_seen[c][r] = -1;
      end
    end
    window_open     = 1'b0;
    window_cycles   = 0;
    compare_vectors = 1'b0;
  end

  function automatic void restart_egress();
    for (int c = 0; c < CHANNELS; c++) begin
      live[c]           = 1'b0;
      phase_known[c]    = 1'b0;
      origin[c]         = cycle;
      current[c]        = null;
      current_symbol[c] = SYMBOLS;
      marks[c]          = 0;
      mark_cycles[c].delete();
      first_mark[c]     = -1;
      last_mark[c]      = -1;
      mark_deadline[c]  = NEVER;
      marks_at_write[c] = 0;
      for (int r = 0; r < MAX_ROWS; r++) begin
        row_checked[c][r]    = 0;
        row_first_seen[c][r] = -1;
      end
    end
  endfunction

  function automatic void start_codeword(int c);
    ilv_codeword codeword;
    if (!phase_known[c])
      fail($sformatf("channel %0d: egr_mark before any egr_row0 pulse", c));
    if (current_symbol[c] < SYMBOLS)
      fail($sformatf("channel %0d: egr_mark at symbol %0d of codeword %0d", c, current_symbol[c],
                     current[c].number));
    if (cycle > no_mark_after[c])
      fail($sformatf("channel %0d: codeword started while disabled (limit cycle %0d)", c,
                     no_mark_after[c]));
    marks[c]++;
    mark_cycles[c].push_back(cycle);
    last_mark[c] = cycle;
    if (model[c].pending.size() == 0) begin
      fail($sformatf("channel %0d: egr_mark with no complete block sent (%0d codewords so far)", c,
                     history[c].size()));
      current[c]        = null;
      current_symbol[c] = SYMBOLS;
      return;
    end
    codeword = model[c].pending.pop_front();
    history[c].push_back(codeword);
    current[c]        = codeword;
    current_symbol[c] = 0;
    if (first_mark[c] < 0) begin
      first_mark[c] = cycle;
      first_row[c]  = int'((cycle - row0_cycle[c]) % rows);
    end
    if (compare_vectors && codeword.number < VECTOR_BLOCKS) begin
      int differ;
      differ = 0;
      for (int k = 0; k < SYMBOLS; k++)
        if (codeword.symbol[k] != vector_symbols[SYMBOLS * codeword.number + k])
          differ++;
      check(differ == 0, $sformatf("channel %0d: testbench codeword %0d differs from the vectors in %0d symbols",
                                   c, codeword.number, differ));
      check(codeword.crc == vector_crc[codeword.number],
            $sformatf("channel %0d: testbench CRC of block %0d is %08x, vectors %08x", c,
                      codeword.number, codeword.crc, vector_crc[codeword.number]));
    end
  endfunction

  function automatic bit decode_slots(bit [19:0] slots, output int value);
    int pulses;
    pulses = 0;
    value  = 0;
    for (int s = 0; s < 20; s++)
      if (slots[s]) begin
        pulses++;
        value = s;
      end
    return pulses == 1 && value < 16;
  endfunction

  always @(posedge clk_core) begin : egress_monitor
    if (!rst_core_n) begin

      // In reset
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_ready    = 1'b0;
        reset_edges   = 0;
        reset_cycle   = cycle;
      end
      reset_edges++;
      if (reset_edges > 4 && ing_active)
        fail("ing_active high more than 4 cycles into the core reset");
      if (reset_edges > 8 && (egr_slot != '0 || egr_mark != '0 || egr_row0 != '0))
        fail($sformatf("egress not zero in core reset: slot %040x mark %02x row0 %02x",
                       egr_slot, egr_mark, egr_row0));
    end else begin

      // Release and clearing
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        release_cycle = cycle;
        restart_egress();
      end
      if (!core_ready && ing_active) begin
        core_ready  = 1'b1;
        ready_cycle = cycle;
        check(cycle - release_cycle >= CLEAR_CYCLES,
              $sformatf("ing_active rose %0d cycles after the core reset, before the clearing", cycle - release_cycle));
      end else if (core_ready && !ing_active)
        fail("ing_active fell without a core reset");
      if (!core_ready && cycle - release_cycle == READY_LIMIT)
        fail($sformatf("ing_active still low %0d cycles after the core reset", READY_LIMIT));
      if (core_ready && cycle - ready_cycle == CREDIT_LIMIT)
        for (int c = 0; c < CHANNELS; c++)
          check(ready_credits[c] >= 4,
                $sformatf("channel %0d: only %0d credits within %0d cycles of ing_active", c,
                          ready_credits[c], CREDIT_LIMIT));

      // Channels
      for (int c = 0; c < CHANNELS; c++)
        monitor_channel(c);
      if (window_open)
        window_cycles++;
    end
  end

  function automatic void monitor_channel(int c);
    bit [19:0] slots;
    bit        mark;
    bit        row0;
    bit        legal;
    int        value;
    int        row;
    longint    source;
    bit [4:0]  expected;
    int        index;

    slots = egr_slot[20 * c +: 20];
    mark  = egr_mark[c];
    row0  = egr_row0[c];

    // Zero until the first symbol after a reset
    index = int'(cycle % TIMELINE);
    if (!live[c]) begin
      timeline_value[c][index] = '0;
      if (slots == '0 && !mark && !row0)
        return;
      live[c] = 1'b1;
    end

    legal = decode_slots(slots, value);
    if (!legal)
      fail($sformatf("channel %0d: slot word %05x is not one pulse in slots 0 to 15", c, slots));

    // Commutator phase
    if (row0) begin
      if (phase_known[c] && cycle - row0_cycle[c] != rows)
        fail($sformatf("channel %0d: egr_row0 after %0d cycles, ROWS is %0d", c, cycle - row0_cycle[c], rows));
      phase_known[c] = 1'b1;
      row0_cycle[c]  = cycle;
    end else if (phase_known[c] && cycle - row0_cycle[c] >= rows) begin
      fail($sformatf("channel %0d: no egr_row0 %0d cycles after the last", c, rows));
      row0_cycle[c] = cycle;
    end

    // Zero-delay schedule
    if (mark)
      start_codeword(c);
    if (mark_deadline[c] < cycle) begin
      check(marks[c] > marks_at_write[c],
            $sformatf("channel %0d: enabled with a complete codeword, but no egr_mark", c));
      mark_deadline[c] = NEVER;
    end
    if (current[c] != null && current_symbol[c] < SYMBOLS) begin
      timeline_value[c][index]  = {1'b1, current[c].symbol[current_symbol[c]]};
      timeline_number[c][index] = current[c].number;
      timeline_symbol[c][index] = current_symbol[c];
      current_symbol[c]++;
    end else
      timeline_value[c][index] = '0;

    if (!legal || !phase_known[c]) begin
      if (legal && value != 0)
        fail($sformatf("channel %0d: symbol %0d before the commutator phase is known", c, value));
      return;
    end

    // Expected symbol of this egress cycle
    row    = int'((cycle - row0_cycle[c]) % rows);
    source = cycle - longint'(row) * depth * rows;
    if (source < origin[c])
      expected = '0;
    else
      expected = timeline_value[c][int'(source % TIMELINE)];
    if (expected[4]) begin
      int number;
      int symbol;
      number = timeline_number[c][int'(source % TIMELINE)];
      symbol = timeline_symbol[c][int'(source % TIMELINE)];
      if (value != int'(expected[3:0]))
        fail($sformatf("channel %0d: row %0d codeword %0d symbol %0d (mark at %0d): expected %0d, got %0d",
                       c, row, number, symbol, source - symbol, expected[3:0], value));
      else begin
        row_checked[c][row]++;
        symbols_checked[c]++;
        if (number < history[c].size())
          history[c][number].checked++;
        if (window_open)
          window_slots[c]++;
      end
    end else begin
      if (value != 0)
        fail($sformatf("channel %0d: row %0d: expected an idle symbol (zero-delay cycle %0d), got %0d",
                       c, row, source, value));
      else
        idle_checked[c]++;
    end
    if (value != 0 && first_mark[c] >= 0 && row_first_seen[c][row] < 0)
      row_first_seen[c][row] = cycle;
  endfunction

  // =========================================================================
  // AHB-Lite master
  // =========================================================================
  typedef struct {
    bit        select;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        error;
    longint    done;
    longint    core;
    bit        irq;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list [$];

  function automatic ahb_transfer_t transfer(bit write, bit [11:0] addr, bit [31:0] wdata = '0,
                                              bit [2:0] size = SIZE_WORD, bit [1:0] trans = TRANS_NONSEQ,
                                              bit select = 1'b1);
    ahb_transfer_t item;
    item.select = select;
    item.write  = write;
    item.addr   = addr;
    item.size   = size;
    item.trans  = trans;
    item.wdata  = wdata;
    item.rdata  = '0;
    item.error  = 1'b0;
    item.done   = 0;
    item.core   = 0;
    item.irq    = 1'b0;
    return item;
  endfunction

  // Runs ahb_list back to back. The bus is driven on the falling edge of
  // clk_ahb, because Verilator lets a flop see a value that a task drives on
  // the same rising edge. The caller is at a falling edge, where the first
  // address phase goes out, and the task returns at the falling edge after
  // the last data phase. One process serves every caller, so that Verilator
  // does not copy the master into each call.
  bit ahb_pending = 1'b0;

  task automatic ahb_run();
    ahb_pending = 1'b1;
    wait (!ahb_pending);
  endtask

  initial begin : ahb_master
    int  address_index;
    int  data_index;
    int  next;
    int  waits;
    bit  error_first;
    bit  ready;
    forever begin
      wait (ahb_pending);
      data_index    = -1;
      next          = 0;
      waits         = 0;
      error_first   = 1'b0;
      address_index = ahb_drive_address(next);
      forever begin
        @(posedge clk_ahb);
        ready = ahb_readyout;
        if (!rst_ahb_n) begin
          fail("AHB transfer cut by the fabric reset");
          ready = 1'b1;
        end else if (data_index < 0) begin
          if (!ready)
            fail("ahb_readyout low with no transfer in its data phase");
        end else if (!ready) begin
          if (ahb_resp) begin
            if (error_first)
              fail($sformatf("ERROR response to %03x longer than two cycles", ahb_list[data_index].addr));
            error_first = 1'b1;
          end else begin
            waits++;
            if (ahb_list[data_index].addr != ADDR_SNAP)
              fail($sformatf("wait state on fabric register %03x", ahb_list[data_index].addr));
            if (waits > 16) begin
              fail($sformatf("transfer to %03x held more than 16 cycles", ahb_list[data_index].addr));
              ready = 1'b1;
            end
          end
        end else begin
          ahb_list[data_index].rdata = ahb_rdata;
          ahb_list[data_index].error = ahb_resp;
          ahb_list[data_index].done  = ahb_cycle;
          ahb_list[data_index].core  = cycle;
          ahb_list[data_index].irq   = ahb_irq;
          if (ahb_resp && !error_first)
            fail($sformatf("one-cycle ERROR response to %03x", ahb_list[data_index].addr));
          if (!ahb_resp && error_first)
            fail($sformatf("ERROR response to %03x ended with OKAY", ahb_list[data_index].addr));
          error_first = 1'b0;
          waits       = 0;
        end
        @(negedge clk_ahb);
        if (ready) begin
          data_index = address_index;
          if (data_index >= 0)
            ahb_wdata = ahb_list[data_index].wdata;
          address_index = ahb_drive_address(next);
          if (data_index < 0 && address_index < 0)
            break;
        end
      end
      ahb_pending = 1'b0;
    end
  end

  function automatic int ahb_drive_address(inout int next);
    if (next < ahb_list.size()) begin
      ahb_sel   = ahb_list[next].select;
      ahb_addr  = ahb_list[next].addr;
      ahb_write = ahb_list[next].write;
      ahb_size  = ahb_list[next].size;
      ahb_trans = ahb_list[next].trans;
      next++;
      return next - 1;
    end
    ahb_sel   = 1'b0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 1'b0;
    return -1;
  endfunction

  task automatic ahb_single(ahb_transfer_t item, output ahb_transfer_t result);
    @(negedge clk_ahb);
    ahb_list.delete();
    ahb_list.push_back(item);
    ahb_run();
    result = ahb_list[0];
  endtask

  task automatic write_reg(bit [11:0] addr, bit [31:0] data, bit expect_error = 1'b0);
    ahb_transfer_t result;
    ahb_single(transfer(1'b1, addr, data), result);
    check(result.error == expect_error,
          $sformatf("write %08x to %03x: response %s, expected %s", data, addr,
                    result.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_reg(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 1'b0);
    ahb_transfer_t result;
    ahb_single(transfer(1'b0, addr), result);
    check(result.error == expect_error,
          $sformatf("read of %03x: response %s, expected %s", addr,
                    result.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    data = result.rdata;
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    read_reg(addr, data);
    check((data & mask) == (value & mask),
          $sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", what, addr, data,
                    value, mask));
  endtask

  // =========================================================================
  // Configuration tasks
  // =========================================================================
  bit [31:0] ctrl_value;

  initial
    ctrl_value = '0;

  task automatic wait_ahb(int count);
    repeat (count) @(posedge clk_ahb);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_core_until(longint target);
    while (cycle < target)
      @(posedge clk_core);
  endtask

  // Polls STATE until CFG_BUSY clears, at most limit cycles after start.
  task automatic wait_config(longint start, int limit, string what, output bit [31:0] state);
    bit [31:0] data;
    forever begin
      read_reg(ADDR_STATE, data);
      if (!data[STATE_BUSY])
        break;
      if (ahb_cycle - start > limit + 2) begin
        fail($sformatf("%s: CFG_BUSY still set %0d clk_ahb cycles after the transfer began", what,
                       ahb_cycle - start));
        break;
      end
    end
    state = data;
  endtask

  // Writes CTRL, waits for the transfer and checks the applied enables. A
  // newly disabled channel may finish the codeword that it is sending, so the
  // limit on its marks is set only once STATE shows the new value.
  task automatic apply_ctrl(bit [31:0] value, string what = "CTRL write");
    bit [31:0] state;
    longint    start;
    bit [7:0]  previous;
    previous = ctrl_value[7:0];
    for (int c = 0; c < CHANNELS; c++) begin
      marks_at_write[c] = marks[c];
      if (value[c])
        no_mark_after[c] = NEVER;
    end
    write_reg(ADDR_CTRL, value);
    ctrl_value = value & CTRL_MASK;
    start = ahb_cycle;
    wait_config(start, CONFIG_LIMIT, what, state);
    check(state[7:0] == value[7:0],
          $sformatf("%s: STATE.APPLIED %02x after the transfer, CTRL.ENABLE %02x", what, state[7:0], value[7:0]));
    for (int c = 0; c < CHANNELS; c++)
      if (!value[c] && (previous[c] || no_mark_after[c] == NEVER))
        no_mark_after[c] = cycle + LATENCY + DISABLE_SLACK;
  endtask

  // A channel that was enabled by the last CTRL write while it held a
  // complete codeword must have started one soon after STATE showed it.
  task automatic expect_start(bit [7:0] channels);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        mark_deadline[c] = cycle + LATENCY + ENABLE_SLACK;
  endtask

  task automatic disabled_from_now(bit [7:0] channels);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        no_mark_after[c] = cycle + LATENCY + DISABLE_SLACK;
  endtask

  // =========================================================================
  // Resets
  // =========================================================================
  task automatic ahb_reset_pulse(int length);
    @(negedge clk_ahb);
    rst_ahb_n = 1'b0;
    repeat (length) @(negedge clk_ahb);
    rst_ahb_n = 1'b1;
  endtask

  task automatic core_reset_pulse(realtime length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    longint start;
    start = cycle;
    while (!core_ready && cycle - start < READY_LIMIT + 64)
      @(posedge clk_core);
  endtask

  // Polls STATE back to back until CORE_READY and returns in the clk_ahb
  // cycle right after the read that saw it.
  task automatic poll_core_ready(int limit, string what);
    bit [31:0] data;
    int        polls;
    polls = 0;
    @(negedge clk_ahb);
    forever begin
      ahb_list.delete();
      ahb_list.push_back(transfer(1'b0, ADDR_STATE));
      ahb_run();
      data = ahb_list[0].rdata;
      check(!ahb_list[0].error, $sformatf("%s: STATE read answered ERROR", what));
      if (data[STATE_READY])
        break;
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATE.CORE_READY not set after %0d reads", what, polls));
        break;
      end
    end
  endtask

  task automatic start_up();
    bit [31:0] data;
    int        expected_depth;
    ahb_reset_pulse(12);
    @(posedge clk_ahb);
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID");
    read_reg(ADDR_PARAM, data);
    rows  = int'(data[7:0]);
    depth = int'(data[11:8]);
    if (!(rows == 100 || rows == 104 || rows == 124 || rows == 128)) begin
      fail($sformatf("PARAM.ROWS %0d is not an accepted size; 128 assumed", rows));
      rows = 128;
    end
    expected_depth = 16384 / (rows * (rows - 1) / 2);
    if (depth != expected_depth) begin
      fail($sformatf("PARAM.DEPTH %0d, expected %0d for %0d rows", depth, expected_depth, rows));
      depth = expected_depth;
    end
    check(data[15:12] == 4'd8, $sformatf("PARAM channels %0d, expected 8", data[15:12]));
    check(data[31:16] == '0, $sformatf("PARAM unlisted bits %04x", data[31:16]));
    longest_delay = (rows - 1) * depth * rows;
    $display("PARAM: ROWS %0d, DEPTH %0d, longest delay %0d cycles", rows, depth, longest_delay);
    #(real'(random_range(1, 899)) / 1000.0);
    rst_core_n = 1'b1;
    wait_core_ready();
    check(core_ready, "core never became ready");
    $display("core ready %0d cycles after rst_core_n", ready_cycle - release_cycle);
  endtask

  // =========================================================================
  // Shared checks
  // =========================================================================
  task automatic set_framer(bit [7:0] channels, framer_mode_t mode, int percent = 100, int limit = -1);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c]) begin
        framer_mode[c]    = mode;
        framer_percent[c] = percent;
        framer_limit[c]   = limit;
      end
  endtask

  function automatic int words_for_blocks(int blocks);
    return (blocks * INFO_BITS + 63) / 64;
  endfunction

  // Index of the word that holds the last bit of block b
  function automatic int last_word(int b);
    return words_for_blocks(b + 1) - 1;
  endfunction

  // Waits until every complete block of an enabled channel has started and
  // reached the pins in every row, or until the limit.
  task automatic drain(longint limit);
    longint target;
    bit     waiting;
    do begin
      waiting = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        if (model[c].pending.size() > 0 && no_mark_after[c] == NEVER)
          waiting = 1'b1;
      if (waiting)
        @(posedge clk_core);
    end while (waiting && cycle < limit);
    target = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (last_mark[c] >= 0 && last_mark[c] + SYMBOLS + longest_delay + 2 > target)
        target = last_mark[c] + SYMBOLS + longest_delay + 2;
    if (target > limit)
      target = limit;
    wait_core_until(target);
  endtask

  function automatic int complete_codewords(int c);
    int count;
    count = 0;
    foreach (history[c][n])
      if (history[c][n].checked == SYMBOLS)
        count++;
    return count;
  endfunction

  function automatic void check_all_rows(bit [7:0] channels, string what);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c]) begin
        int missing;
        missing = 0;
        for (int r = 0; r < rows; r++)
          if (row_checked[c][r] == 0)
            missing++;
        check(missing == 0, $sformatf("%s: channel %0d: %0d of %0d rows never carried a codeword symbol",
                                      what, c, missing, rows));
      end
  endfunction

  // STATUS under a mask
  task automatic expect_status(bit [15:0] mask, bit [15:0] value, string what);
    bit [31:0] data;
    read_reg(ADDR_STATUS, data);
    check(data[31:16] == '0, $sformatf("%s: STATUS unlisted bits %04x", what, data[31:16]));
    check((data[15:0] & mask) == (value & mask),
          $sformatf("%s: STATUS %04x, expected %04x under mask %04x", what, data[15:0], value, mask));
  endtask

  task automatic clear_status();
    write_reg(ADDR_STATUS, 32'h0000_FFFF);
  endtask

  // =========================================================================
  // Run: workload
  // =========================================================================
  task automatic run_workload();
    longint start;
    longint stop;
    real    lowest;
    int     lowest_channel;
    int     starved;

    starved = starved_block();
    for (int c = 0; c < CHANNELS; c++) begin
      hold_block[c] = starved;
      hold_word[c]  = last_word(starved);
      hold_cycle[c] = NEVER;
    end
    set_framer(8'hFF, FRAMER_EAGER);
    apply_ctrl(32'h0000_00FF);
    while (!all_marked(8'hFF) && cycle < 20000)
      @(posedge clk_core);
    check(all_marked(8'hFF), "workload: not every channel started a codeword");
    wait_ahb(STATUS_LIMIT + 2);
    clear_status();

    // Window after the longest row delay
    start = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (first_mark[c] > start)
        start = first_mark[c];
    start = start + longest_delay + 16;
    stop  = start + 4000;
    wait_core_until(start);
    $display("FIGURE workload_window_start_ns %0.3f", $realtime);
    window_open = 1'b1;
    wait_core_until(stop);
    window_open = 1'b0;
    $display("FIGURE workload_window_end_ns %0.3f", $realtime);

    lowest         = 1.0e9;
    lowest_channel = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      real rate;
      rate = 20.0 * real'(window_slots[c]) / (real'(window_cycles) * period_ns);
      $display("workload: channel %0d carried codeword symbols in %0d of %0d cycles, %0.3f Gslot/s", c,
               window_slots[c], window_cycles, rate);
      if (rate < lowest) begin
        lowest         = rate;
        lowest_channel = c;
      end
    end
    $display("FIGURE channel_gslots_per_s %0.3f", lowest);
    check_all_rows(8'hFF, "workload");
    expect_status(16'hFFFF, 16'h0000, "workload: no underflow or credit error after the start");
    starve_last_groups(starved);
  endtask

  // First block whose last word carries at most six of its bits, so that a
  // slicer waiting for that word stops in information group 1,880 or 1,881
  function automatic int starved_block();
    int b;
    b = 0;
    while (tail_bits(b) > STARVE_TAIL)
      b++;
    return b;
  endfunction

  // Block b's half is free once codeword b-2 has been read, shortly before the
  // mark of b-1, and the eager framer brings the slicer to the held word about
  // 1,880 cycles later. Releasing it STARVE_WAIT cycles after that mark leaves
  // the slicer waiting for some 500 cycles and still completes the block more
  // than 1,000 cycles before codeword b-1 ends.
  task automatic starve_last_groups(int b);
    longint held_until;
    longint limit;
    longint stop;

    limit = first_mark[0] + longint'(b + 3) * SYMBOLS;
    while (!all_counted(b) && cycle < limit)
      @(posedge clk_core);
    check(all_counted(b), $sformatf("workload: codeword %0d not started on every channel", b - 1));
    held_until = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (marks[c] >= b && mark_cycles[c][b - 1] + STARVE_WAIT > held_until)
        held_until = mark_cycles[c][b - 1] + STARVE_WAIT;
    wait_core_until(held_until - 1);

    // Every word before the held one taken
    for (int c = 0; c < CHANNELS; c++) begin
      check(words_legal[c] == hold_word[c] && credits[c] == 4,
            $sformatf("workload: channel %0d: %0d words sent and %0d credits at the release of block %0d's last word %0d",
                      c, words_legal[c], credits[c], b, hold_word[c]));
      hold_cycle[c] = held_until;
    end
    while (!all_sent() && cycle < held_until + 64)
      @(posedge clk_core);
    check(all_sent(), $sformatf("workload: last word of block %0d not sent within 64 cycles of its release", b));
    for (int c = 0; c < CHANNELS; c++)
      hold_block[c] = -1;

    // Codewords b and b+1 at the pins
    while (!all_counted(b + 2) && cycle < limit)
      @(posedge clk_core);
    check(all_counted(b + 2), $sformatf("workload: codeword %0d not started on every channel", b + 1));
    stop = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (marks[c] >= b + 2 && mark_cycles[c][b + 1] + SYMBOLS > stop)
        stop = mark_cycles[c][b + 1] + SYMBOLS;
    wait_core_until(stop);
    for (int c = 0; c < CHANNELS; c++)
      for (int n = b; n <= b + 1 && n < history[c].size(); n++)
        check(history[c][n].checked >= SYMBOLS / rows,
              $sformatf("workload: channel %0d: codeword %0d matched in only %0d symbols", c, n,
                        history[c][n].checked));
    expect_status(16'hFFFF, 16'h0000, $sformatf("workload: no underflow after the held word of block %0d", b));
  endtask

  function automatic bit all_counted(int count);
    for (int c = 0; c < CHANNELS; c++)
      if (marks[c] < count)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_sent();
    for (int c = 0; c < CHANNELS; c++)
      if (hold_sent[c] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_marked(bit [7:0] channels);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c] && first_mark[c] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // =========================================================================
  // Run: rows
  // =========================================================================
  // Each channel gets words more slowly than it sends them, so codewords are
  // separated by idle symbols and every row sees both.
  task automatic run_rows();
    longint limit;
    for (int c = 0; c < CHANNELS; c++)
      set_framer(8'(1 << c), FRAMER_RANDOM, 2 + c % 3);
    apply_ctrl(32'h0000_00FF);
    while (!all_marked(8'hFF) && cycle < 30000)
      @(posedge clk_core);
    check(all_marked(8'hFF), "rows: not every channel started a codeword");
    limit = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (first_mark[c] > limit)
        limit = first_mark[c];
    wait_core_until(limit + SYMBOLS + longest_delay + 2);
    check_all_rows(8'hFF, "rows");
    measure_rows();
  endtask

  // Finds, in each row, the first pulse outside slot 0 after the first mark
  // and compares its cycle with the symbol's zero-delay cycle.
  function automatic void measure_rows();
    for (int c = 0; c < CHANNELS; c++) begin
      int measured;
      int wrong;
      measured = 0;
      wrong    = 0;
      if (history[c].size() == 0)
        continue;
      for (int r = 0; r < rows; r++) begin
        longint expected_cycle;
        expected_cycle = -1;
        for (int k = (r - first_row[c] + rows) % rows; k < SYMBOLS; k += rows)
          if (history[c][0].symbol[k] != 0) begin
            expected_cycle = first_mark[c] + k + longint'(r) * depth * rows;
            break;
          end
        if (expected_cycle < 0 || row_first_seen[c][r] < 0)
          continue;
        measured++;
        if (row_first_seen[c][r] != expected_cycle) begin
          wrong++;
          fail($sformatf("rows: channel %0d row %0d: delay %0d cycles, expected %0d", c, r,
                         row_first_seen[c][r] - (expected_cycle - longint'(r) * depth * rows),
                         r * depth * rows));
        end
      end
      check(measured == rows, $sformatf("rows: channel %0d: %0d of %0d rows measured", c, measured, rows));
      $display("rows: channel %0d: %0d rows measured, %0d with a delay other than row x %0d", c, measured,
               wrong, depth * rows);
    end
  endfunction

  // =========================================================================
  // Run: blocks
  // =========================================================================
  task automatic run_blocks();
    ilv_channel_model reference;
    int               differ;

    $readmemh("tests/cases/ilv_stream_words.hex", vector_words);
    $readmemh("tests/cases/ilv_stream_symbols.hex", vector_symbols);
    $readmemh("tests/cases/ilv_stream_crc.hex", vector_crc);
    $readmemh("tests/cases/ilv_stream_coded.hex", vector_coded);

    // Testbench coder against the vectors
    reference = new();
    reference.clear();
    foreach (vector_words[w])
      reference.push_word(vector_words[w]);
    check(reference.pending.size() == VECTOR_BLOCKS,
          $sformatf("blocks: %0d words gave %0d blocks", VECTOR_WORDS, reference.pending.size()));
    differ = 0;
    foreach (reference.pending[b]) begin
      for (int k = 0; k < SYMBOLS; k++)
        if (reference.pending[b].symbol[k] != vector_symbols[SYMBOLS * b + k])
          differ++;
      check(reference.pending[b].coded_head == vector_coded[b],
            $sformatf("blocks: coded bits of block %0d differ from the vectors", b));
    end
    check(differ == 0, $sformatf("blocks: testbench coder differs from the vectors in %0d symbols", differ));
    for (int b = 0; b < VECTOR_BLOCKS; b++)
      $display("blocks: block %0d starts at bit %0d of word %0d", b, (b * INFO_BITS) % 64, (b * INFO_BITS) / 64);

    // All channels carry the vector stream
    compare_vectors = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      framer_vector[c] = 1'b1;
    set_framer(8'hFF, FRAMER_EAGER, 100, VECTOR_WORDS);
    apply_ctrl(32'h0000_00FF);
    while (!all_started(VECTOR_BLOCKS) && cycle < 30000)
      @(posedge clk_core);
    check(all_started(VECTOR_BLOCKS), "blocks: not every channel started three codewords");
    drain(cycle + SYMBOLS * 3 + longest_delay + 100);
    for (int c = 0; c < CHANNELS; c++) begin
      check(complete_codewords(c) == VECTOR_BLOCKS,
            $sformatf("blocks: channel %0d: %0d of %0d codewords matched in every symbol", c,
                      complete_codewords(c), VECTOR_BLOCKS));
      check(history[c].size() == VECTOR_BLOCKS,
            $sformatf("blocks: channel %0d sent %0d codewords", c, history[c].size()));
    end
  endtask

  function automatic bit all_started(int count);
    for (int c = 0; c < CHANNELS; c++)
      if (history[c].size() < count)
        return 1'b0;
    return 1'b1;
  endfunction

  // =========================================================================
  // Run: gaps
  // =========================================================================
  task automatic run_gaps();
    longint stop;
    for (int c = 0; c < CHANNELS; c++)
      set_framer(8'(1 << c), FRAMER_RANDOM, random_range(3, 100));
    apply_ctrl(32'h0000_00FF);

    // Gap pattern changes every few hundred cycles
    stop = cycle + 12000;
    while (cycle < stop) begin
      int c;
      wait_core(random_range(50, 600));
      c = random_below(CHANNELS);
      case (random_below(4))
        0:       set_framer(8'(1 << c), FRAMER_OFF);
        1:       set_framer(8'(1 << c), FRAMER_EAGER);
        default: set_framer(8'(1 << c), FRAMER_RANDOM, random_range(1, 100));
      endcase
    end
    set_framer(8'hFF, FRAMER_RANDOM, 30);
    wait_core(4000);
    for (int c = 0; c < CHANNELS; c++)
      check(history[c].size() >= 1, $sformatf("gaps: channel %0d sent no codeword", c));
    set_framer(8'hFF, FRAMER_OFF);
    drain(cycle + 3 * SYMBOLS + longest_delay + 100);
    for (int c = 0; c < CHANNELS; c++)
      check(complete_codewords(c) == history[c].size(),
            $sformatf("gaps: channel %0d: %0d of %0d codewords matched in every symbol", c,
                      complete_codewords(c), history[c].size()));
  endtask

  // =========================================================================
  // Run: underflow
  // =========================================================================
  task automatic run_underflow();
    bit [31:0] data;
    ahb_transfer_t result;

    // Disabled channels raise nothing
    set_framer(8'h20, FRAMER_EAGER);
    wait_core(600);
    expect_status(16'hFFFF, 16'h0000, "underflow: all channels disabled");
    check(!ahb_irq, "underflow: ahb_irq with STATUS clear");

    // Enabled channel without words
    apply_ctrl(32'h0000_0004);
    wait_ahb(STATUS_LIMIT + 2);
    expect_status(16'h00FF, 16'h0004, "underflow: channel 2 enabled without words");
    check(!ahb_irq, "underflow: ahb_irq with UNDERFLOW_IE clear");

    // Interrupt enable
    apply_ctrl(32'h0000_0104);
    wait_ahb(2);
    check(ahb_irq, "underflow: no ahb_irq with UNDERFLOW_IE and UNDERFLOW[2]");

    // W1C while the events go on
    write_reg(ADDR_STATUS, 32'h0000_0004);
    wait_ahb(STATUS_LIMIT + 2);
    expect_status(16'h00FF, 16'h0004, "underflow: bit set again by idle symbols after W1C");
    check(ahb_irq, "underflow: ahb_irq low with UNDERFLOW[2] set again");
    w1c_meets_event();

    // W1C once the channel is disabled
    apply_ctrl(32'h0000_0100);
    wait_ahb(STATUS_LIMIT + 2);
    write_reg(ADDR_STATUS, 32'h0000_0000);
    expect_status(16'h00FF, 16'h0004, "underflow: write of 0 keeps the bit");
    write_reg(ADDR_STATUS, 32'h0000_00FB);
    expect_status(16'h00FF, 16'h0004, "underflow: W1C of other bits keeps the bit");
    write_reg(ADDR_STATUS, 32'h0000_0004);
    wait_ahb(2);
    check(!ahb_irq, "underflow: ahb_irq still high two cycles after the W1C");
    expect_status(16'hFFFF, 16'h0000, "underflow: W1C clears the bit");
    wait_ahb(STATUS_LIMIT + 2);
    expect_status(16'hFFFF, 16'h0000, "underflow: no events from a disabled channel");

    // Two codewords filled while disabled, then sent back to back
    set_framer(8'h08, FRAMER_EAGER, 100, words_for_blocks(2));
    wait_core(2 * 1890 + 2000);
    apply_ctrl(32'h0000_0108);
    expect_start(8'h08);
    wait_core(SYMBOLS + 200);
    expect_status(16'h00FF, 16'h0000, "underflow: no underflow while a codeword is complete");
    check(!ahb_irq, "underflow: ahb_irq without a status bit");
    wait_core(SYMBOLS + 200);
    wait_ahb(STATUS_LIMIT + 2);
    expect_status(16'h00FF, 16'h0008, "underflow: channel 3 idle after its two codewords");
    check(ahb_irq, "underflow: no ahb_irq for UNDERFLOW[3]");
    check(history[3].size() == 2, $sformatf("underflow: channel 3 sent %0d codewords, expected 2",
                                            history[3].size()));
    check(mark_cycles[3].size() == 2 && mark_cycles[3][1] - mark_cycles[3][0] == SYMBOLS,
          "underflow: channel 3 did not send its two codewords back to back");

    // UNDERFLOW_IE off masks the interrupt
    apply_ctrl(32'h0000_0008);
    wait_ahb(2);
    check(!ahb_irq, "underflow: ahb_irq with UNDERFLOW_IE clear");

    // Credit errors and their enable
    apply_ctrl(32'h0000_0000);
    clear_status();
    wait_ahb(STATUS_LIMIT + 2);
    clear_status();
    wait_ahb(2);
    check(!ahb_irq, "underflow: ahb_irq with STATUS clear");
    request_illegal(5);
    wait_ahb(STATUS_LIMIT + 2);
    expect_status(16'hFFFF, 16'h2000, "underflow: word without credit on channel 5");
    check(!ahb_irq, "underflow: ahb_irq for CREDIT_ERR with CREDIT_IE clear");
    write_reg(ADDR_CTRL, 32'h0000_0100);
    ctrl_value = 32'h0000_0100;
    wait_ahb(2);
    check(!ahb_irq, "underflow: ahb_irq for CREDIT_ERR with only UNDERFLOW_IE");
    write_reg(ADDR_CTRL, 32'h0000_0200);
    ctrl_value = 32'h0000_0200;
    wait_ahb(2);
    check(ahb_irq, "underflow: no ahb_irq for CREDIT_ERR with CREDIT_IE");
    write_reg(ADDR_STATUS, 32'h0000_2000);
    wait_ahb(2);
    check(!ahb_irq, "underflow: ahb_irq after CREDIT_ERR was cleared");
    expect_status(16'hFFFF, 16'h0000, "underflow: CREDIT_ERR cleared");
    read_reg(ADDR_CTRL, data);
    check(data == 32'h0000_0200, $sformatf("underflow: CTRL reads %08x", data));
    ahb_single(transfer(1'b0, ADDR_STATE), result);
    check(result.rdata[7:0] == 8'h00, "underflow: STATE.APPLIED not 0");

    underflow_gaps();
  endtask

  // =========================================================================
  // Run: underflow, codeword gaps
  // =========================================================================
  // Each channel is held just before the last word of its next block, which
  // is then released so that the block completes a chosen number of cycles
  // after the current codeword ends. The gap seen between marks decides the
  // UNDERFLOW bit of that interval. Channels start eight cycles apart, so
  // the snapshots taken across each round of starts also test the capture
  // of all counters in one cycle.
  localparam int GAP_ROUNDS = 8;
  localparam int GAP_LATE   = 24;
  localparam int STAIR_STEP = 8;

  int gap_pattern [6] = '{1, 0, 1, -1, 2, 1};

  // Bits of block b in the word that completes it
  function automatic int tail_bits(int b);
    return (b + 1) * INFO_BITS - 64 * last_word(b);
  endfunction

  function automatic bit all_starved();
    for (int c = 0; c < CHANNELS; c++)
      if (!(words_legal[c] == hold_word[c] && credits[c] == 4 && model[c].pending.size() == 0 &&
            current_symbol[c] == SYMBOLS))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit round_marked(int base [CHANNELS], int round);
    for (int c = 0; c < CHANNELS; c++)
      if (marks[c] < base[c] + round + 1)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic underflow_gaps();
    int        base       [CHANNELS];
    int        delay_base [CHANNELS][2];
    int        gap        [CHANNELS];
    int        target     [CHANNELS];
    int        zero_gaps  [CHANNELS];
    int        one_gaps   [CHANNELS];
    longint    previous   [CHANNELS];
    longint    expected   [CHANNELS];
    longint    latest;
    longint    earliest;
    longint    limit;
    int        snapshots;
    int        splits;
    bit [31:0] data;
    bit [31:0] counts          [CHANNELS];
    bit [31:0] previous_counts [CHANNELS];
    string     line;

    // Every channel starved before the last word of its next block
    for (int c = 0; c < CHANNELS; c++) begin
      int b;
      b = 0;
      while (last_word(b) < words_legal[c])
        b++;
      hold_block[c]       = b;
      hold_word[c]        = last_word(b);
      hold_cycle[c]       = NEVER;
      delay_base[c][0]    = -1;
      delay_base[c][1]    = -1;
      target[c]           = 0;
      zero_gaps[c]        = 0;
      one_gaps[c]         = 0;
      previous_counts[c]  = 0;
    end
    set_framer(8'hFF, FRAMER_EAGER);
    apply_ctrl(32'h0000_00FF);
    limit = cycle + 3 * SYMBOLS + 4000;
    while (!all_starved() && cycle < limit)
      @(posedge clk_core);
    check(all_starved(), "underflow: a channel never came to wait for its held word");
    wait_core(100);

    // Release in a staircase
    for (int c = 0; c < CHANNELS; c++) begin
      base[c]       = marks[c];
      hold_cycle[c] = cycle + 10 + STAIR_STEP * c;
      expected[c]   = hold_cycle[c];
    end
    snapshots = 0;
    splits    = 0;

    for (int round = 0; round < GAP_ROUNDS; round++) begin

      // Snapshots across the starts of this round
      earliest = NEVER;
      for (int c = 0; c < CHANNELS; c++)
        if (expected[c] < earliest)
          earliest = expected[c];
      wait_core_until(earliest - 60 + 17 * (round % 4));
      limit = earliest + 2 * SYMBOLS;
      forever begin
        bit split;
        take_snapshot(snapshots % 3 == 2 ? 2 : 1, counts, split,
                      $sformatf("underflow: snapshot %0d in round %0d", snapshots, round));
        for (int c = 0; c < CHANNELS; c++)
          check(counts[c] >= previous_counts[c],
                $sformatf("underflow: COUNT%0d fell from %0d to %0d", c, previous_counts[c], counts[c]));
        previous_counts = counts;
        snapshots++;
        if (split)
          splits++;
        if (!round_marked(base, round)) begin
          if (cycle > limit)
            break;
          continue;
        end
        latest = 0;
        for (int c = 0; c < CHANNELS; c++)
          if (mark_cycles[c][base[c] + round] > latest)
            latest = mark_cycles[c][base[c] + round];
        if (cycle > latest + 40)
          break;
      end
      if (!round_marked(base, round)) begin
        fail($sformatf("underflow: round %0d of the gap sweep lacks a codeword start", round));
        break;
      end

      // Gaps and release delays of this round
      line = $sformatf("underflow: round %0d gaps", round);
      for (int c = 0; c < CHANNELS; c++) begin
        longint mark_cycle;
        int     block;
        int     delay;
        mark_cycle = mark_cycles[c][base[c] + round];
        block      = hold_block[c] - 1;
        delay      = int'(mark_cycle - hold_sent[c]);
        check(marks[c] == base[c] + round + 1,
              $sformatf("underflow: channel %0d started %0d codewords in round %0d", c, marks[c] - base[c] - round, round));
        check(history[c][history[c].size() - 1].number == block,
              $sformatf("underflow: channel %0d started codeword %0d, held block %0d", c,
                        history[c][history[c].size() - 1].number, block));
        gap[c] = (round == 0) ? -1 : int'(mark_cycle - previous[c]) - SYMBOLS;
        if (round == 0 || gap[c] > 0)
          delay_base[c][block % 2] = delay - (tail_bits(block) + 3) / 4;
        if (gap[c] == 0)
          zero_gaps[c]++;
        if (gap[c] == 1)
          one_gaps[c]++;
        line = {line, $sformatf(" %0d", gap[c])};
        previous[c] = mark_cycle;
      end
      if (round > 0)
        $display("%s", line);

      // UNDERFLOW of the gaps that ended in this round
      wait_ahb(STATUS_LIMIT + 2);
      if (round > 0) begin
        read_reg(ADDR_STATUS, data);
        for (int c = 0; c < CHANNELS; c++)
          check(data[c] == (gap[c] > 0),
                $sformatf("underflow: channel %0d: UNDERFLOW %0d after a gap of %0d idle symbols", c, data[c], gap[c]));
      end
      write_reg(ADDR_STATUS, 32'h0000_00FF);

      // Release of the next blocks. A block completes a fixed time after its
      // last word plus a quarter of its bits in that word, because the slicer
      // passes four bits a cycle.
      for (int c = 0; c < CHANNELS; c++) begin
        int parity;
        int delay;
        parity = hold_block[c] % 2;
        delay  = delay_base[c][parity] >= 0 ? delay_base[c][parity] : delay_base[c][1 - parity];
        delay  = delay + (tail_bits(hold_block[c]) + 3) / 4;
        target[c]     = (round == 0) ? GAP_LATE : gap_pattern[(round - 1 + c) % 6];
        hold_cycle[c] = previous[c] + SYMBOLS + target[c] - delay;
        expected[c]   = previous[c] + SYMBOLS + (target[c] > 0 ? target[c] : 0);
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      check(zero_gaps[c] > 0, $sformatf("underflow: channel %0d never sent two codewords back to back", c));
      check(one_gaps[c] > 0, $sformatf("underflow: channel %0d never had a gap of one idle symbol", c));
    end
    check(splits > 0, "underflow: no snapshot fell between two close codeword starts");
    $display("underflow: %0d snapshots in the gap sweep, %0d between close starts", snapshots, splits);

    set_framer(8'hFF, FRAMER_OFF);
    for (int c = 0; c < CHANNELS; c++)
      hold_block[c] = -1;
  endtask

  // Events of a starved channel reach STATUS at least once every
  // STATUS_LIMIT cycles, so W1C writes swept over the cycles must meet one.
  // A read right after the write shows the bit that the write left: set
  // only where an event met the write, clear elsewhere.
  task automatic w1c_meets_event();
    int kept;
    int cleared;
    kept    = 0;
    cleared = 0;
    for (int i = 0; i < 4 * STATUS_LIMIT; i++) begin
      @(negedge clk_ahb);
      ahb_list.delete();
      ahb_list.push_back(transfer(1'b1, ADDR_STATUS, 32'h0000_0004));
      ahb_list.push_back(transfer(1'b0, ADDR_STATUS));
      ahb_list.push_back(transfer(1'b0, ADDR_STATUS));
      ahb_run();
      if (ahb_list[1].rdata[2]) begin
        kept++;
        check(ahb_list[2].rdata[2], "underflow: UNDERFLOW[2] kept by a W1C, then lost without a write");
      end else
        cleared++;
      check(ahb_list[1].rdata[15:0] == (ahb_list[1].rdata[15:0] & 16'h0004),
            $sformatf("underflow: STATUS %04x during the W1C sweep", ahb_list[1].rdata[15:0]));
      wait_ahb(random_range(0, 3));
    end
    check(kept > 0, "underflow: no W1C of UNDERFLOW[2] met a new event and kept the bit");
    check(cleared > 0, "underflow: no W1C of UNDERFLOW[2] cleared the bit");
    $display("underflow: W1C sweep: bit kept by %0d writes that met an event, cleared by %0d", kept, cleared);
  endtask

  // Sends one word without credit on a channel that holds none.
  task automatic request_illegal(int c);
    int tries;
    tries = 0;
    while (credits[c] != 0 && tries < 4000) begin
      @(posedge clk_core);
      tries++;
    end
    check(credits[c] == 0, $sformatf("channel %0d: framer never ran out of credits", c));
    @(posedge clk_core);
    illegal_request[c] = 1'b1;
    wait_core(4);
  endtask

  // =========================================================================
  // Run: enable
  // =========================================================================
  task automatic run_enable();
    bit [31:0]     state;
    longint        start;
    ahb_transfer_t result;

    set_framer(8'hFF, FRAMER_EAGER);
    apply_ctrl(32'h0000_00FF);
    while (!all_marked(8'hFF) && cycle < 20000)
      @(posedge clk_core);

    // Disable in mid-codeword
    wait_core_until(last_mark[1] + random_range(500, 3000));
    apply_ctrl(32'h0000_00ED, "disable of channels 1 and 4");
    wait_core(2 * SYMBOLS);
    check(current_symbol[1] == SYMBOLS && current_symbol[4] == SYMBOLS,
          "enable: a disabled channel is still in a codeword");

    // The disabled channels fill both buffers, then their credits stop
    wait_core(3000);
    check(cycle - last_credit[1] > 1000 && cycle - last_credit[4] > 1000,
          "enable: credits of a disabled channel did not stop");
    check(words_legal[1] <= words_for_blocks(history[1].size() + 2) + 5,
          $sformatf("enable: disabled channel 1 took %0d words", words_legal[1]));

    // Enable again: the full buffers go out at once
    apply_ctrl(32'h0000_00FF, "enable of channels 1 and 4");
    expect_start(8'h12);
    wait_core(3 * SYMBOLS);

    // Writes during a running transfer
    @(negedge clk_ahb);
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, ADDR_CTRL, 32'h0000_000F));
    ahb_list.push_back(transfer(1'b1, ADDR_CTRL, 32'h0000_00F0));
    ahb_list.push_back(transfer(1'b0, ADDR_STATE));
    ahb_list.push_back(transfer(1'b1, ADDR_CTRL, 32'h0000_003C));
    ahb_list.push_back(transfer(1'b0, ADDR_STATE));
    ahb_list.push_back(transfer(1'b0, ADDR_CTRL));
    ahb_run();
    start = ahb_list[3].done;
    check(ahb_list[2].rdata[STATE_BUSY], "enable: CFG_BUSY clear right after a CTRL write");
    check(ahb_list[4].rdata[STATE_BUSY], "enable: CFG_BUSY clear during back-to-back CTRL writes");
    check(ahb_list[5].rdata == 32'h0000_003C, $sformatf("enable: CTRL reads %08x after three writes",
                                                         ahb_list[5].rdata));
    ctrl_value = 32'h0000_003C;
    wait_config(start, 3 * CONFIG_LIMIT, "writes during a transfer", state);
    check(state[7:0] == 8'h3C, $sformatf("enable: STATE.APPLIED %02x after writes 0F, F0, 3C", state[7:0]));
    disabled_from_now(8'hC3);
    wait_core(2 * SYMBOLS + 200);
    for (int c = 0; c < CHANNELS; c++)
      if (8'h3C & (1 << c))
        check(cycle - last_mark[c] <= SYMBOLS + 1, $sformatf("enable: enabled channel %0d stopped", c));

    // Random writes at random spacing
    for (int i = 0; i < 12; i++) begin
      bit [31:0] value;
      value = 32'(random64()) & 32'h0000_00FF;
      @(negedge clk_ahb);
      ahb_list.delete();
      ahb_list.push_back(transfer(1'b1, ADDR_CTRL, value));
      ahb_run();
      for (int c = 0; c < CHANNELS; c++)
        if (value[c])
          no_mark_after[c] = NEVER;
      ctrl_value = value;
      wait_ahb(random_range(0, 20));
    end
    start = ahb_cycle;
    wait_config(start, 2 * CONFIG_LIMIT, "random CTRL writes", state);
    check(state[7:0] == ctrl_value[7:0],
          $sformatf("enable: STATE.APPLIED %02x after random writes, CTRL %02x", state[7:0], ctrl_value[7:0]));
    disabled_from_now(~ctrl_value[7:0]);
    wait_core(SYMBOLS + 200);
    apply_ctrl(32'h0000_00FF);
    wait_core(2 * SYMBOLS);
    set_framer(8'hFF, FRAMER_OFF);
    drain(cycle + 12000);
    ahb_single(transfer(1'b0, ADDR_STATE), result);
    check(result.rdata[7:0] == 8'hFF, "enable: STATE.APPLIED not FF at the end");
  endtask

  // =========================================================================
  // Run: credit
  // =========================================================================
  task automatic run_credit();
    bit [31:0] data;

    // Word without credit on a disabled channel with full buffers
    set_framer(8'h02, FRAMER_EAGER);
    wait_core(2 * 1890 + 3000);
    check(cycle - last_credit[1] > 1000, "credit: credits of disabled channel 1 did not stop");
    request_illegal(1);
    wait_ahb(STATUS_LIMIT + 2);
    expect_status(16'hFFFF, 16'h0200, "credit: one word without credit on channel 1");
    clear_status();
    expect_status(16'hFFFF, 16'h0000, "credit: CREDIT_ERR cleared");

    // Words every cycle on channels 2 and 6 meet their credit pulses
    apply_ctrl(32'h0000_00FF);
    set_framer(8'h44, FRAMER_SPRAY, 100);
    set_framer(8'hBB, FRAMER_EAGER);
    wait_core(3000);
    set_framer(8'h44, FRAMER_SPRAY, 40);
    wait_core(3000);
    set_framer(8'h44, FRAMER_SPRAY, 10);
    wait_core(3000);
    set_framer(8'h44, FRAMER_EAGER);
    check(meet_illegal > 0, "credit: no word without credit met a credit pulse");
    check(meet_legal > 0, "credit: no word on a credit met a credit pulse");
    $display("credit: words meeting a credit pulse: %0d on a credit, %0d without", meet_legal, meet_illegal);
    wait_ahb(STATUS_LIMIT + 2);
    expect_status(16'hFF00, 16'h4400, "credit: words without credit on channels 2 and 6");
    clear_status();

    // Words while the core is not ready
    wait_core(random_range(10, 400));
    set_framer(8'h20, FRAMER_SPRAY, 50);
    words_when_inactive = 1'b1;
    core_reset_pulse(30.0);
    while (!core_ready)
      @(posedge clk_core);
    words_when_inactive = 1'b0;
    set_framer(8'h20, FRAMER_EAGER);
    wait_core(6000);
    for (int c = 0; c < CHANNELS; c++)
      check(history[c].size() >= 1, $sformatf("credit: channel %0d sent no codeword after the reset", c));
    set_framer(8'hFF, FRAMER_OFF);
    drain(cycle + 8000);
    read_reg(ADDR_CTRL, data);
    check(data == 32'h0000_00FF, "credit: CTRL changed");
  endtask

  // =========================================================================
  // Run: regs
  // =========================================================================
  bit [11:0] read_only [11] = '{ADDR_ID, ADDR_PARAM, ADDR_STATE, 12'h020, 12'h024, 12'h028, 12'h02C,
                                12'h030, 12'h034, 12'h038, 12'h03C};

  task automatic run_regs();
    bit [31:0]     data;
    bit [31:0]     counts [CHANNELS];
    ahb_transfer_t result;

    // Reset values
    wait_ahb(40);
    expect_reg(ADDR_ID, '1, ID_VALUE, "reset value of ID");
    expect_reg(ADDR_CTRL, '1, 32'h0, "reset value of CTRL");
    expect_reg(ADDR_STATUS, '1, 32'h0, "reset value of STATUS");
    expect_reg(ADDR_STATE, '1, 32'h0000_0200, "STATE after reset");
    expect_reg(ADDR_SNAP, '1, 32'h0, "SNAP reads 0");
    for (int c = 0; c < CHANNELS; c++)
      expect_reg(ADDR_COUNT + 12'(4 * c), '1, 32'h0, "reset value of COUNT");

    // Read-only registers ignore writes
    foreach (read_only[i]) begin
      ahb_single(transfer(1'b1, read_only[i], 32'hFFFF_FFFF), result);
      $display("regs: word write to read-only %03x answered %s", read_only[i], result.error ? "ERROR" : "OKAY");
    end
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID after a write");
    read_reg(ADDR_PARAM, data);
    check(data[7:0] == 8'(rows) && data[11:8] == 4'(depth), "regs: PARAM changed by a write");
    expect_reg(ADDR_STATE, '1, 32'h0000_0200, "STATE after a write");
    for (int c = 0; c < CHANNELS; c++)
      expect_reg(ADDR_COUNT + 12'(4 * c), '1, 32'h0, "COUNT after a write");

    // CTRL fields
    write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
    ctrl_value = CTRL_MASK;
    for (int c = 0; c < CHANNELS; c++)
      no_mark_after[c] = NEVER;
    expect_reg(ADDR_CTRL, '1, CTRL_MASK, "CTRL after writing all ones");
    apply_ctrl(32'h0000_0000);
    expect_reg(ADDR_CTRL, '1, 32'h0, "CTRL after writing 0");
    wait_ahb(STATUS_LIMIT + 2);
    clear_status();
    expect_reg(ADDR_STATUS, '1, 32'h0, "STATUS after W1C of all bits");

    // Sizes
    ahb_single(transfer(1'b1, ADDR_CTRL, 32'h0000_00FF, SIZE_BYTE), result);
    check(result.error, "regs: byte write to CTRL not answered with ERROR");
    ahb_single(transfer(1'b1, ADDR_CTRL + 12'd2, 32'h00FF_00FF, SIZE_HALF), result);
    check(result.error, "regs: halfword write to CTRL not answered with ERROR");
    ahb_single(transfer(1'b1, ADDR_SNAP, 32'h1, SIZE_BYTE), result);
    check(result.error, "regs: byte write to SNAP not answered with ERROR");
    expect_reg(ADDR_CTRL, '1, 32'h0, "CTRL after non-word writes");
    ahb_single(transfer(1'b0, ADDR_ID + 12'd1, 32'h0, SIZE_BYTE), result);
    check(!result.error && result.rdata == ID_VALUE,
          $sformatf("regs: byte read of ID gave %08x %s", result.rdata, result.error ? "ERROR" : "OKAY"));
    ahb_single(transfer(1'b0, ADDR_PARAM + 12'd2, 32'h0, SIZE_HALF), result);
    check(!result.error && result.rdata[7:0] == 8'(rows), "regs: halfword read of PARAM not the whole word");

    // An ERROR followed at once by a transfer
    @(negedge clk_ahb);
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, ADDR_CTRL, 32'h0000_0011, SIZE_BYTE));
    ahb_list.push_back(transfer(1'b1, ADDR_CTRL, 32'h0000_0300));
    ahb_list.push_back(transfer(1'b0, ADDR_CTRL));
    ahb_list.push_back(transfer(1'b1, ADDR_CTRL, 32'h0000_0022, SIZE_HALF));
    ahb_list.push_back(transfer(1'b0, ADDR_CTRL));
    ahb_run();
    check(ahb_list[0].error && !ahb_list[1].error && !ahb_list[2].error && ahb_list[3].error,
          "regs: responses of a mixed sequence");
    check(ahb_list[2].rdata == 32'h0000_0300 && ahb_list[4].rdata == 32'h0000_0300,
          $sformatf("regs: CTRL reads %08x and %08x in a mixed sequence", ahb_list[2].rdata, ahb_list[4].rdata));
    ctrl_value = 32'h0000_0300;

    // IDLE, BUSY and unselected transfers
    ahb_single(transfer(1'b1, ADDR_CTRL, 32'h0000_00FF, SIZE_WORD, TRANS_IDLE), result);
    check(!result.error, "regs: IDLE transfer answered with ERROR");
    ahb_single(transfer(1'b1, ADDR_CTRL, 32'h0000_00FF, SIZE_WORD, TRANS_BUSY), result);
    check(!result.error, "regs: BUSY transfer answered with ERROR");
    ahb_single(transfer(1'b1, ADDR_CTRL, 32'h0000_00FF, SIZE_WORD, TRANS_NONSEQ, 1'b0), result);
    ahb_single(transfer(1'b1, ADDR_STATUS, 32'h0000_FFFF, SIZE_BYTE, TRANS_IDLE), result);
    check(!result.error, "regs: IDLE byte write answered with ERROR");
    expect_reg(ADDR_CTRL, '1, 32'h0000_0300, "CTRL after IDLE, BUSY and unselected writes");

    // Unmapped addresses
    for (int i = 0; i < 12; i++) begin
      bit [11:0] addr;
      addr = (i < 2) ? 12'(12'h008 + 4 * i) : 12'(12'h040 + 4 * random_below(1008));
      ahb_single(transfer(1'b1, addr, 32'hFFFF_FFFF), result);
      check(!result.error, $sformatf("regs: write to unmapped %03x answered with ERROR", addr));
      ahb_single(transfer(1'b0, addr), result);
      check(!result.error && result.rdata == 32'h0,
            $sformatf("regs: unmapped %03x reads %08x %s", addr, result.rdata, result.error ? "ERROR" : "OKAY"));
    end
    expect_reg(ADDR_CTRL, '1, 32'h0000_0300, "CTRL after unmapped writes");
    expect_reg(ADDR_STATUS, '1, 32'h0, "STATUS after unmapped writes");

    // Counters: snapshot, not increment
    set_framer(8'hFF, FRAMER_EAGER);
    apply_ctrl(32'h0000_0055);
    wait_core(8000);
    snapshot(counts, "first snapshot");
    wait_core(2 * SYMBOLS);
    for (int c = 0; c < CHANNELS; c++)
      expect_reg(ADDR_COUNT + 12'(4 * c), '1, counts[c], "COUNT without a snapshot");
    apply_ctrl(32'h0000_00FF);
    wait_core(3 * SYMBOLS);
    snapshot(counts, "second snapshot");

    // SNAP while busy
    @(negedge clk_ahb);
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, ADDR_SNAP, 32'h1));
    ahb_list.push_back(transfer(1'b1, ADDR_SNAP, 32'h1));
    ahb_list.push_back(transfer(1'b0, ADDR_STATE));
    ahb_run();
    check(!ahb_list[0].error && !ahb_list[1].error, "regs: SNAP write answered with ERROR");
    check(ahb_list[2].rdata[STATE_SNAP], "regs: SNAP_BUSY clear right after SNAP");
    wait_snap("SNAP while busy");

    // SNAP while the core is not ready
    fork
      core_reset_pulse(25.0);
      begin
        wait_ahb(6);
        expect_reg(ADDR_STATE, 32'h0000_06FF, 32'h0, "STATE in core reset");
        write_reg(ADDR_SNAP, 32'h1, 1'b1);
        read_reg(ADDR_SNAP, data, 1'b1);
        expect_reg(ADDR_CTRL, '1, 32'h0000_00FF, "CTRL in core reset");
      end
    join
    read_snap_counts(counts);
    wait_ahb(10);
    write_reg(ADDR_SNAP, 32'h1, 1'b1);
    for (int c = 0; c < CHANNELS; c++)
      expect_reg(ADDR_COUNT + 12'(4 * c), '1, counts[c], "COUNT after SNAP in the clearing");
    poll_core_ready(400, "regs");
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, ADDR_SNAP, 32'h1));
    ahb_run();
    check(!ahb_list[0].error, "regs: SNAP in the first cycle after CORE_READY answered with ERROR");
    wait_snap("SNAP after the core reset");
    for (int c = 0; c < CHANNELS; c++)
      expect_reg(ADDR_COUNT + 12'(4 * c), '1, 32'h0, "COUNT right after the core reset");
    wait_config(ahb_cycle, CONFIG_LIMIT, "after the core reset", data);
    check(data[7:0] == 8'hFF, $sformatf("regs: STATE.APPLIED %02x after the core reset", data[7:0]));
    wait_core(6000);
    snapshot(counts, "snapshot after the core reset");
    set_framer(8'hFF, FRAMER_OFF);
  endtask

  task automatic wait_snap(string what);
    bit [31:0] data;
    int        polls;
    polls = 0;
    forever begin
      read_reg(ADDR_STATE, data);
      if (!data[STATE_SNAP])
        break;
      polls++;
      if (polls > 16) begin
        fail($sformatf("%s: SNAP_BUSY still set", what));
        break;
      end
    end
  endtask

  task automatic read_snap_counts(output bit [31:0] counts [CHANNELS]);
    @(negedge clk_ahb);
    ahb_list.delete();
    for (int c = 0; c < CHANNELS; c++)
      ahb_list.push_back(transfer(1'b0, ADDR_COUNT + 12'(4 * c)));
    ahb_run();
    for (int c = 0; c < CHANNELS; c++)
      counts[c] = ahb_list[c].rdata;
  endtask

  int busy_reads_low  = -1;
  int busy_reads_high = -1;

  task automatic snapshot(output bit [31:0] counts [CHANNELS], input string what);
    bit split;
    take_snapshot(1, counts, split, what);
  endtask

  // Writes SNAP (more than once when asked, the later writes while busy),
  // then reads STATE and one COUNT register in turn. Once SNAP_BUSY reads
  // clear, COUNT must already hold the snapshot and stay unchanged.
  task automatic take_snapshot(input int writes, output bit [31:0] counts [CHANNELS], output bit split,
                               input string what);
    ahb_transfer_t polled [$];
    int            clear_index;
    longint        write_core;
    longint        clear_core;

    @(negedge clk_ahb);
    ahb_list.delete();
    for (int i = 0; i < writes; i++)
      ahb_list.push_back(transfer(1'b1, ADDR_SNAP, 32'h1));
    for (int i = 0; i < SNAP_POLLS; i++) begin
      ahb_list.push_back(transfer(1'b0, ADDR_STATE));
      ahb_list.push_back(transfer(1'b0, ADDR_COUNT + 12'(4 * (i % CHANNELS))));
    end
    ahb_run();
    polled = ahb_list;
    write_core = polled[0].core;
    for (int i = 0; i < writes; i++)
      check(!polled[i].error, $sformatf("%s: SNAP write %0d answered with ERROR", what, i));
    check(polled[writes].rdata[STATE_SNAP], $sformatf("%s: SNAP_BUSY clear right after the SNAP write", what));

    // Busy phase
    clear_index = -1;
    for (int i = 0; i < SNAP_POLLS; i++) begin
      bit busy;
      busy = polled[writes + 2 * i].rdata[STATE_SNAP];
      if (clear_index < 0 && !busy)
        clear_index = i;
      else if (clear_index >= 0 && busy)
        fail($sformatf("%s: SNAP_BUSY set again with no new SNAP write", what));
    end
    if (clear_index >= 0) begin
      clear_core = polled[writes + 2 * clear_index].core;
      if (busy_reads_low < 0 || clear_index < busy_reads_low)
        busy_reads_low = clear_index;
      if (clear_index > busy_reads_high)
        busy_reads_high = clear_index;
    end else begin
      wait_snap(what);
      clear_core = cycle;
    end
    read_snap_counts(counts);
    if (clear_index >= 0)
      for (int i = clear_index; i < SNAP_POLLS; i++) begin
        int c;
        c = i % CHANNELS;
        check(polled[writes + 2 * i + 1].rdata == counts[c],
              $sformatf("%s: COUNT%0d read %0d once SNAP_BUSY was clear, later %0d", what, c,
                        polled[writes + 2 * i + 1].rdata, counts[c]));
      end
    wait_core_until(clear_core + LATENCY + 2);
    check_capture(counts, write_core, clear_core + LATENCY + 1, split, what);
  endtask

  // A start shows at the pins LATENCY cycles after it is counted, on every
  // channel alike. A capture of all counters in one cycle therefore equals,
  // for one cycle Y between the write and LATENCY cycles after SNAP_BUSY was
  // seen clear, the marks that each channel showed before Y. Split is set
  // when that capture counted one channel's start and not a later start of
  // another channel close to it.
  function automatic void check_capture(bit [31:0] counts [CHANNELS], longint low, longint high,
                                        output bit split, input string what);
    longint found;
    found = -1;
    split = 1'b0;
    for (longint y = low; y <= high && found < 0; y++) begin
      bit match;
      match = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (counts[c] != 32'(marks_before(c, y)))
          match = 1'b0;
      if (match)
        found = y;
    end
    if (found < 0) begin
      fail($sformatf("%s: COUNT0 to COUNT7 match no single capture cycle", what));
      for (int c = 0; c < CHANNELS; c++)
        $display("  COUNT%0d %0d, marks %0d before the write, %0d up to %0d cycles after SNAP_BUSY cleared",
                 c, counts[c], marks_before(c, low), marks_before(c, high), LATENCY + 1);
      return;
    end
    begin
      bit counted;
      bit left_out;
      counted  = 1'b0;
      left_out = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (marks_before(c, found) > marks_before(c, found - SPLIT_WINDOW))
          counted = 1'b1;
        if (marks_before(c, found + SPLIT_WINDOW) > marks_before(c, found))
          left_out = 1'b1;
      end
      split = counted && left_out;
    end
  endfunction

  function automatic int marks_before(int c, longint limit);
    int count;
    count = 0;
    foreach (mark_cycles[c][i])
      if (mark_cycles[c][i] < limit)
        count++;
    return count;
  endfunction

  // =========================================================================
  // Run: core_reset
  // =========================================================================
  task automatic run_core_reset();
    bit [31:0] data;
    longint    start;
    realtime   length;

    apply_ctrl(32'h0000_03A5);
    set_framer(8'hFF, FRAMER_EAGER);
    wait_core(random_range(2500, 9000));
    #(real'(random_range(1, 899)) / 1000.0);
    length = real'(random_range(20000, 80000)) / 1000.0;
    $display("core_reset: rst_core_n asserted for %0.3f ns at core cycle %0d", length, cycle);
    fork
      core_reset_pulse(length);
      begin
        wait_ahb(5);
        expect_reg(ADDR_STATE, 32'h0000_06FF, 32'h0, "STATE in core reset");
        write_reg(ADDR_SNAP, 32'h1, 1'b1);
        expect_reg(ADDR_CTRL, '1, 32'h0000_03A5, "CTRL in core reset");
        expect_reg(ADDR_ID, '1, ID_VALUE, "ID in core reset");
      end
    join

    // First AHB access right after CORE_READY
    poll_core_ready(400, "core_reset");
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, ADDR_SNAP, 32'h1));
    ahb_run();
    check(!ahb_list[0].error, "core_reset: SNAP in the first cycle after CORE_READY answered with ERROR");
    wait_config(ahb_cycle, 2 * CONFIG_LIMIT, "after the core reset", data);
    check(data[7:0] == 8'hA5, $sformatf("core_reset: STATE.APPLIED %02x, CTRL.ENABLE A5", data[7:0]));

    // First words on the first credits, one channel a cycle
    wait_core(40);
    begin
      longint earliest_credit;
      longint earliest_word;
      earliest_credit = NEVER;
      earliest_word   = NEVER;
      for (int c = 0; c < CHANNELS; c++) begin
        check(first_credit[c] >= 0 && first_word[c] >= first_credit[c] && first_word[c] - first_credit[c] < CHANNELS,
              $sformatf("core_reset: channel %0d: first credit at %0d, first word at %0d", c, first_credit[c],
                        first_word[c]));
        if (first_credit[c] >= 0 && first_credit[c] < earliest_credit)
          earliest_credit = first_credit[c];
        if (first_word[c] >= 0 && first_word[c] < earliest_word)
          earliest_word = first_word[c];
      end
      check(earliest_word == earliest_credit, "core_reset: first word not in the cycle after the first credit");
    end
    $display("core_reset: ready %0d cycles after release, first credit %0d cycles after ready",
             ready_cycle - release_cycle, first_credit[0] - ready_cycle);

    // Every row after the reset
    while (!all_marked(8'hA5) && cycle < ready_cycle + 6000)
      @(posedge clk_core);
    check(all_marked(8'hA5), "core_reset: an enabled channel sent nothing after the reset");
    $display("core_reset: reset at cycle %0d, first marks after it from cycle %0d", reset_cycle, first_mark[0]);
    start = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (first_mark[c] > start)
        start = first_mark[c];
    wait_core_until(start + SYMBOLS + longest_delay + 2);
    check_all_rows(8'hA5, "core_reset");
    for (int c = 0; c < CHANNELS; c++)
      if (!(8'hA5 & (1 << c)))
        check(marks[c] == 0, $sformatf("core_reset: disabled channel %0d sent %0d codewords", c, marks[c]));
    expect_reg(ADDR_CTRL, '1, 32'h0000_03A5, "CTRL at the end");
  endtask

  // =========================================================================
  // Run: ahb_reset
  // =========================================================================
  task automatic run_ahb_reset();
    bit [31:0] data;
    longint    start;

    apply_ctrl(32'h0000_03FF);
    set_framer(8'hFF, FRAMER_EAGER);
    wait_core(random_range(3000, 7000));

    // Write in the first cycle after the reset
    @(negedge clk_ahb);
    rst_ahb_n = 1'b0;
    repeat (random_range(8, 14)) @(negedge clk_ahb);
    rst_ahb_n = 1'b1;
    @(negedge clk_ahb);
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, ADDR_CTRL, 32'h0000_00C3));
    ahb_list.push_back(transfer(1'b0, ADDR_CTRL));
    ahb_list.push_back(transfer(1'b0, ADDR_STATUS));
    ahb_run();
    start = ahb_list[0].done;
    check(!ahb_list[0].error, "ahb_reset: first write answered with ERROR");
    check(ahb_list[1].rdata == 32'h0000_00C3,
          $sformatf("ahb_reset: CTRL reads %08x after a write in the first cycle", ahb_list[1].rdata));
    check(ahb_list[2].rdata == 32'h0, $sformatf("ahb_reset: STATUS reads %08x after the reset", ahb_list[2].rdata));
    ctrl_value = 32'h0000_00C3;
    for (int c = 0; c < CHANNELS; c++)
      expect_reg(ADDR_COUNT + 12'(4 * c), '1, 32'h0, "COUNT after the fabric reset");
    wait_config(start, 3 * CONFIG_LIMIT, "after the fabric reset", data);
    check(data[7:0] == 8'hC3, $sformatf("ahb_reset: STATE.APPLIED %02x, CTRL.ENABLE C3", data[7:0]));
    check(data[STATE_READY], "ahb_reset: CORE_READY clear after a fabric reset");
    disabled_from_now(8'h3C);
    wait_core(SYMBOLS + 500);
    for (int c = 0; c < CHANNELS; c++)
      if (8'hC3 & (1 << c))
        check(cycle - last_mark[c] <= SYMBOLS + 1, $sformatf("ahb_reset: enabled channel %0d stopped", c));

    // Reset alone: every channel stops after its codeword
    apply_ctrl(32'h0000_00FF);
    wait_core(random_range(1000, 3000));
    ahb_reset_pulse(random_range(8, 12));
    @(posedge clk_ahb);
    expect_reg(ADDR_CTRL, '1, 32'h0, "CTRL after the fabric reset");
    ctrl_value = 32'h0;
    wait_config(ahb_cycle - 2, 2 * CONFIG_LIMIT, "fabric reset alone", data);
    check(data[7:0] == 8'h00, $sformatf("ahb_reset: STATE.APPLIED %02x after a fabric reset", data[7:0]));
    disabled_from_now(8'hFF);
    wait_core(SYMBOLS + 200);
    for (int c = 0; c < CHANNELS; c++)
      check(current_symbol[c] == SYMBOLS, $sformatf("ahb_reset: channel %0d still sending", c));

    // Core domain kept its state: full buffers go out on enable
    wait_core(2000);
    apply_ctrl(32'h0000_00FF);
    expect_start(8'hFF);
    wait_core(2 * SYMBOLS);
    set_framer(8'hFF, FRAMER_OFF);
    drain(cycle + 8000);
  endtask

  // =========================================================================
  // Run: reset_min
  // =========================================================================
  task automatic run_reset_min();
    bit [31:0] data;
    int        busy_cycles;
    int        core_points;
    bit [31:0] value;
    bit [31:0] counts [CHANNELS];

    // Length of one transfer, read back to back
    @(negedge clk_ahb);
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, ADDR_CTRL, 32'h0000_005A));
    for (int i = 0; i < 24; i++)
      ahb_list.push_back(transfer(1'b0, ADDR_STATE));
    ahb_run();
    busy_cycles = 0;
    for (int i = 1; i <= 24; i++)
      if (ahb_list[i].rdata[STATE_BUSY])
        busy_cycles = i;
    ctrl_value = 32'h0000_005A;
    for (int c = 0; c < CHANNELS; c++)
      no_mark_after[c] = NEVER;
    check(busy_cycles > 0 && busy_cycles <= CONFIG_LIMIT,
          $sformatf("reset_min: a transfer is busy for %0d clk_ahb cycles", busy_cycles));
    check(ahb_list[24].rdata[7:0] == 8'h5A, "reset_min: STATE.APPLIED after the first transfer");
    $display("reset_min: a transfer keeps CFG_BUSY for %0d clk_ahb cycles", busy_cycles);
    set_framer(8'hFF, FRAMER_EAGER);

    // Fabric reset in each cycle of a transfer
    for (int point = 0; point <= busy_cycles + 1; point++) begin
      value = 32'(random64()) & CTRL_MASK;
      start_transfer_then_wait(value, point);
      rst_ahb_n = 1'b0;
      repeat (8) @(negedge clk_ahb);
      rst_ahb_n = 1'b1;
      @(negedge clk_ahb);
      value = 32'(random64()) & CTRL_MASK;
      ahb_list.delete();
      ahb_list.push_back(transfer(1'b1, ADDR_CTRL, value));
      for (int c = 0; c < CHANNELS; c++)
        ahb_list.push_back(transfer(1'b0, ADDR_COUNT + 12'(4 * c)));
      ahb_run();
      check(!ahb_list[0].error, "reset_min: first write after the fabric reset answered with ERROR");
      for (int c = 0; c < CHANNELS; c++)
        check(ahb_list[c + 1].rdata == 32'h0,
              $sformatf("reset_min: COUNT%0d reads %0d after a fabric reset at transfer cycle %0d", c,
                        ahb_list[c + 1].rdata, point));
      ctrl_value = value;
      for (int c = 0; c < CHANNELS; c++)
        if (value[c])
          no_mark_after[c] = NEVER;
      settle_config($sformatf("fabric reset at transfer cycle %0d", point), 1'b0);
      snapshot(counts, $sformatf("snapshot after a fabric reset at transfer cycle %0d", point));
    end

    // Core reset in each clk_core cycle of a transfer
    core_points = int'((real'(busy_cycles) + 1.0) * 2.5 / period_ns) + 2;
    for (int point = 0; point <= core_points; point++) begin
      value = 32'(random64()) & CTRL_MASK;
      start_transfer_then_wait(value, 0);
      wait_core(point);
      #(real'(random_range(1, 899)) / 1000.0);
      core_reset_pulse(20.0);
      settle_config($sformatf("core reset at transfer core cycle %0d", point), 1'b1);
    end

    // Both resets together
    for (int point = 0; point <= busy_cycles + 1; point++) begin
      value = 32'(random64()) & CTRL_MASK;
      start_transfer_then_wait(value, point);
      fork
        begin
          rst_ahb_n = 1'b0;
          repeat (8) @(negedge clk_ahb);
          rst_ahb_n = 1'b1;
        end
        begin
          #(real'(random_range(0, 2400)) / 1000.0);
          core_reset_pulse(20.0);
        end
      join
      @(posedge clk_ahb);
      ctrl_value = 32'h0;
      expect_reg(ADDR_CTRL, '1, 32'h0, "CTRL after both resets");
      settle_config($sformatf("both resets at transfer cycle %0d", point), 1'b1);
      value = 32'(random64()) & CTRL_MASK;
      for (int c = 0; c < CHANNELS; c++)
        if (value[c])
          no_mark_after[c] = NEVER;
      write_reg(ADDR_CTRL, value);
      ctrl_value = value;
      settle_config($sformatf("write after both resets at transfer cycle %0d", point), 1'b0);
    end

    // Working check
    apply_ctrl(32'h0000_00FF);
    while (!all_started(2) && cycle < ready_cycle + 12000)
      @(posedge clk_core);
    check(all_started(2), "reset_min: a channel sent fewer than two codewords after the resets");
    snapshot(counts, "reset_min: snapshot at the end");
    set_framer(8'hFF, FRAMER_OFF);
    wait_core(3 * SYMBOLS + 500);
    clear_status();
    wait_ahb(STATUS_LIMIT + 2);
    expect_status(16'h00FF, 16'h00FF, "reset_min: channels idle after their codewords");
  endtask

  // Writes CTRL and then SNAP, so that both handshakes run, and returns the
  // given number of clk_ahb cycles after the SNAP write's data phase.
  task automatic start_transfer_then_wait(bit [31:0] value, int point);
    for (int c = 0; c < CHANNELS; c++)
      if (value[c])
        no_mark_after[c] = NEVER;
    @(negedge clk_ahb);
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, ADDR_CTRL, value));
    ahb_list.push_back(transfer(1'b1, ADDR_SNAP, 32'h1));
    ahb_run();
    ctrl_value = value;
    repeat (point) @(negedge clk_ahb);
  endtask

  // After a reset, waits for the core and the transfer, then compares the
  // applied enables with CTRL. After a core reset a SNAP in the first cycle
  // of CORE_READY must work and find every counter back at 0.
  task automatic settle_config(string what, bit core_was_reset);
    bit [31:0] data;
    bit [31:0] counts [CHANNELS];
    if (core_was_reset) begin
      poll_core_ready(400, what);
      ahb_list.delete();
      ahb_list.push_back(transfer(1'b1, ADDR_SNAP, 32'h1));
      ahb_run();
      check(!ahb_list[0].error, $sformatf("%s: SNAP right after CORE_READY answered with ERROR", what));
      wait_snap(what);
      read_snap_counts(counts);
      for (int c = 0; c < CHANNELS; c++)
        check(counts[c] == 32'h0, $sformatf("%s: COUNT%0d reads %0d right after the core reset", what, c,
                                            counts[c]));
    end
    wait_config(ahb_cycle, 2 * CONFIG_LIMIT, what, data);
    check(data[7:0] == ctrl_value[7:0],
          $sformatf("%s: STATE.APPLIED %02x, CTRL.ENABLE %02x", what, data[7:0], ctrl_value[7:0]));
    check(data[STATE_READY], $sformatf("%s: CORE_READY clear", what));
    expect_reg(ADDR_CTRL, '1, ctrl_value, what);
    disabled_from_now(~ctrl_value[7:0]);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================
  realtime watchdog_ns;

  initial begin : main_sequence
    #(2ps);
    watchdog_ns = 90000.0;
    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "workload":   run_workload();
      "rows":       run_rows();
      "blocks":     run_blocks();
      "gaps":       run_gaps();
      "underflow":  run_underflow();
      "enable":     run_enable();
      "credit":     run_credit();
      "regs":       run_regs();
      "core_reset": run_core_reset();
      "ahb_reset":  run_ahb_reset();
      "reset_min":  run_reset_min();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  initial begin : watchdog
    #(3ps);
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    finish();
  end

  function automatic void finish();
    for (int c = 0; c < CHANNELS; c++)
      $display("channel %0d: %0d words on credit, %0d without, %0d codewords started, %0d matched in every symbol, %0d codeword and %0d idle symbols checked",
               c, words_legal[c], words_illegal[c], history[c].size(), complete_codewords(c), symbols_checked[c],
               idle_checked[c]);
    for (int c = 0; c < CHANNELS; c++)
      $display("channel %0d: taken words ran ahead of one every %0d cycles by %0.2f at most", c, TAKE_SPACING,
               real'(TAKE_SPACING * TAKE_BURST - take_low[c]) / TAKE_SPACING);
    if (busy_reads_high >= 0)
      $display("SNAP_BUSY read set in %0d to %0d STATE reads in turn with COUNT after a SNAP write",
               busy_reads_low, busy_reads_high);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

endmodule
