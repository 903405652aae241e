// ============================================================================
// leine_rce_tb.sv : self-checking top-level testbench of LEINE-RCE
// ============================================================================
`timescale 1ns/1ps

module leine_rce_tb;

  import rce_pkg::*;
  import rce_tb_coder_pkg::*;

  // ==========================================================================
  // Register map and bench limits
  // ==========================================================================
  localparam logic [6:0]  REG_ENABLE       = 7'h00;
  localparam logic [6:0]  REG_CLEAR        = 7'h01;
  localparam logic [6:0]  REG_FLUSH        = 7'h02;
  localparam logic [6:0]  REG_STATUS       = 7'h03;
  localparam logic [6:0]  REG_ERROR        = 7'h04;
  localparam logic [6:0]  REG_CONFIG       = 7'h05;
  localparam logic [6:0]  REG_STALLS       = 7'h06;
  localparam logic [6:0]  REG_BYTES_LAST   = 7'h10;
  localparam logic [6:0]  REG_BYTES_TOTAL  = 7'h18;

  localparam logic [31:0] ERROR_CORE_RESET = 32'h0001_0000;
  localparam logic [7:0]  PRESENT_MASK     = 8'((16'h1 << STREAMS) - 1);
  localparam logic [15:0] VERSION_BASE     = 16'h0100;
  localparam logic [15:0] VERSION_POISON   = 16'h0101;
  localparam int          WORD_POISON      = 25;

  localparam int          CASE_WORDS       = 524288;
  localparam int          CASE_COMMANDS    = 64;
  localparam int          PACKETS          = 16384;
  localparam int          SHADOW_LAG       = 72;
  localparam int          WINDOW_CYCLES    = 4096;
  localparam int          ERRORS_SHOWN     = 20;
  localparam real         CORE_MHZ         = 900.0;
  localparam real         RING_PERIOD_NS   = 8.0;
  localparam real         WATCHDOG_NS      = 400_000.0;
  localparam real         LONG_WATCHDOG_NS = 2_000_000.0;
  localparam int          LONG_CHUNK_BYTES = 65536;
  localparam int          LONG_DRAIN       = 1_600_000;

  localparam int          CLEAR_LITERALS      = 4;
  localparam int          CLEAR_TRIALS        = 121;
  localparam real         CLEAR_OFFSET_FIRST  = 280.0;
  localparam real         CLEAR_STEP          = 0.5;
  localparam int          RESET_TRIALS        = 10;
  localparam int          RING_RESET_TRIALS   = 40;
  localparam real         RING_RESET_FIRST_NS = -15.5;
  localparam real         RING_RESET_STEP_NS  = 1.0;
  localparam int          RING_RESET_READS    = 16;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst_n;
  logic         s_tok_tvalid;
  logic         s_tok_tready;
  logic [63:0]  s_tok_tdata;
  logic [2:0]   s_tok_tdest;
  logic         s_tok_tlast;
  logic         m_byt_tvalid;
  logic         m_byt_tready;
  logic [127:0] m_byt_tdata;
  logic [15:0]  m_byt_tkeep;
  logic [2:0]   m_byt_tdest;
  logic         m_byt_tlast;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  leine_rce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_tok_tvalid   (s_tok_tvalid),
    .s_tok_tready   (s_tok_tready),
    .s_tok_tdata    (s_tok_tdata),
    .s_tok_tdest    (s_tok_tdest),
    .s_tok_tlast    (s_tok_tlast),
    .m_byt_tvalid   (m_byt_tvalid),
    .m_byt_tready   (m_byt_tready),
    .m_byt_tdata    (m_byt_tdata),
    .m_byt_tkeep    (m_byt_tkeep),
    .m_byt_tdest    (m_byt_tdest),
    .m_byt_tlast    (m_byt_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run options, random numbers and verdict
  // ==========================================================================
  string       test_name;
  string       case_folder;
  int          seed;
  real         period_ns;
  real         watchdog_ns;
  int          error_count;

  // The version under test comes from +version, never from the design, and
  // CONFIG is checked against it.
  logic [15:0] bench_version;
  logic [31:0] config_expected;
  bit          poison_version;
  bit          bit63_exact;

  logic [31:0] main_state;
  logic [31:0] core_state;
  logic [31:0] ring_state;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] main_random();
    main_state = xorshift(main_state);
    return main_state;
  endfunction

  function automatic int main_range(int low, int high);
    return low + int'(main_random() % 32'(high - low + 1));
  endfunction

  function automatic bit main_chance(int percent);
    return (main_random() % 100) < 32'(percent);
  endfunction

  function automatic logic [31:0] core_random();
    core_state = xorshift(core_state);
    return core_state;
  endfunction

  function automatic logic [31:0] ring_random();
    ring_state = xorshift(ring_state);
    return ring_state;
  endfunction

  function automatic void check_fail(string text);
    error_count++;
    if (error_count <= ERRORS_SHOWN) begin
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void fatal(string text);
    $display("ERROR at %0.1f ns: %s", $realtime, text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endfunction

  function automatic int unsigned fnv(int unsigned hash, logic [31:0] value);
    for (int index = 0; index < 4; index++) begin
      hash = (hash ^ int'(value[8*index +: 8])) * 32'h0100_0193;
    end
    return hash;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The high phase is rounded to the picosecond and the low phase takes the
  // rest, so that the period stays exact.
  task automatic run_clocks();
    real high_ns;
    real low_ns;

    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    ring_clk = 1'b0;
    fork
      forever begin
        #(low_ns);
        clk = 1'b1;
        #(high_ns);
        clk = 1'b0;
      end
      begin
        #(3.3);
        forever begin
          ring_clk = ~ring_clk;
          #(RING_PERIOD_NS / 2.0);
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Expected traffic and coded bytes
  // ==========================================================================
  literal_coder coder [8];
  bit           plan_open        [8];
  bit           plan_dropping    [8];
  bit           plan_enable      [8];
  bit           plan_flagged     [8];
  int unsigned  plan_hash        [8];
  int unsigned  plan_chunk_hash  [8][$];
  longint       planned_tokens   [8];
  logic [8:0]   model_q          [8][$];
  bit           model_to_check;
  int           streams_present;

  logic [31:0]  tok_q [$];
  logic [8:0]   expect_q [8][$];

  function automatic void route_bytes(int stream);
    while (coder[stream].bytes.size() != 0) begin
      if (model_to_check) begin
        model_q[stream].push_back(coder[stream].bytes.pop_front());
      end else begin
        expect_q[stream].push_back(coder[stream].bytes.pop_front());
      end
    end
  endfunction

  // A poisoned token (version 0x0101) codes nothing and ends its chunk like
  // a no-literal tlast token, so it hashes as one. It sets the same ERROR bit
  // as a drop.
  function automatic void model_token(logic [31:0] word);
    int stream;
    bit poisoned;
    bit ends;

    stream = int'(word[24:22]);
    poisoned = poison_version && word[WORD_POISON];
    ends = word[21] || poisoned;
    if (!plan_open[stream]) begin
      plan_dropping[stream] = (stream >= streams_present) || !plan_enable[stream];
      plan_hash[stream] = 32'h811C_9DC5;
    end

    if (plan_dropping[stream] || poisoned) begin
      plan_flagged[stream] = 1'b1;
    end
    if (!plan_dropping[stream]) begin
      if (!word[TOK_NO_LIT] && !poisoned) begin
        coder[stream].code_literal(word[20:0]);
        plan_hash[stream] = fnv(plan_hash[stream], {11'd0, word[20:0]});
      end else begin
        plan_hash[stream] = fnv(plan_hash[stream], 32'h0010_0000);
      end
      if (ends) begin
        coder[stream].finish();
        plan_chunk_hash[stream].push_back(plan_hash[stream]);
      end
      route_bytes(stream);
    end
    plan_open[stream] = !ends;
  endfunction

  function automatic void plan_token(logic [31:0] word);
    model_token(word);
    tok_q.push_back(word);
    planned_tokens[word[24:22]]++;
  endfunction

  // FLUSH as the block must apply it, once every earlier token is taken
  function automatic void model_flush(int stream);
    if (plan_open[stream] && !plan_dropping[stream]) begin
      coder[stream].finish();
      plan_chunk_hash[stream].push_back(fnv(plan_hash[stream], 32'h0030_0000));
      route_bytes(stream);
      plan_open[stream] = 1'b0;
    end
  endfunction

  function automatic void plan_restart();
    for (int stream = 0; stream < 8; stream++) begin
      coder[stream].bytes.delete();
      coder[stream].start();
      plan_open[stream] = 1'b0;
      plan_dropping[stream] = 1'b0;
      plan_enable[stream] = 1'b1;
      plan_flagged[stream] = 1'b0;
      plan_chunk_hash[stream].delete();
      model_q[stream].delete();
    end
  endfunction

  // ==========================================================================
  // Core-side driver and checker
  // ==========================================================================
  longint       cycle;
  bit           rst_n_want;
  longint       core_fall_cycle;
  longint       core_rise_cycle;
  realtime      core_rise_time;
  bit           core_reset_taken;
  bit           core_judge;
  bit           tok_hold;
  bit           tok_pending;
  bit           offered_at_rise;
  int           gap_percent;
  int           stall_percent;
  longint       tokens_accepted;
  longint       accepted_tokens [8];
  bit           log_accepts;
  longint       accept_cycle [$];
  logic [31:0]  accept_word [$];

  longint       bytes_seen       [8];
  longint       chunk_bytes      [8];
  longint       last_chunk_bytes [8];
  int           chunks_seen      [8];
  longint       tlast_cycle      [8][$];
  realtime      tlast_time       [8];
  int unsigned  seen_hash        [8];
  int unsigned  seen_chunk_hash  [8][$];
  bit           keep_history;
  realtime      history_time     [8][$];
  longint       history_value    [8][$];

  bit           prev_beat_valid;
  bit           prev_beat_ready;
  logic [127:0] prev_beat_data;
  logic [15:0]  prev_beat_keep;
  logic [2:0]   prev_beat_dest;
  logic         prev_beat_last;

  function automatic void core_reset_acted();
    for (int stream = 0; stream < 8; stream++) begin
      expect_q[stream].delete();
      bytes_seen[stream] = 0;
      chunk_bytes[stream] = 0;
      last_chunk_bytes[stream] = 0;
      seen_hash[stream] = 32'h811C_9DC5;
      seen_chunk_hash[stream].delete();
      history_time[stream].delete();
      history_value[stream].delete();
      history_time[stream].push_back($realtime);
      history_value[stream].push_back(0);
    end
    core_reset_taken = 1'b1;
    core_judge = 1'b1;
  endfunction

  function automatic void token_taken(logic [31:0] word);
    tokens_accepted++;
    accepted_tokens[word[24:22]]++;
    if (log_accepts) begin
      accept_cycle.push_back(cycle - 1);
      accept_word.push_back(word);
    end
  endfunction

  function automatic void beat_taken();
    int          stream;
    int          count;
    logic [7:0]  got;
    logic [8:0]  expected;

    stream = int'(m_byt_tdest);
    count = 0;
    while (count < 16 && m_byt_tkeep[count]) begin
      count++;
    end
    if (count == 0 || m_byt_tkeep != 16'((32'h1 << count) - 1)) begin
      check_fail($sformatf("stream %0d: tkeep %04h is not contiguous from byte 0", stream, m_byt_tkeep));
    end
    if (!m_byt_tlast && count != 16) begin
      check_fail($sformatf("stream %0d: beat without tlast holds %0d bytes", stream, count));
    end
    if (stream >= streams_present) begin
      check_fail($sformatf("beat for stream %0d, which is not present", stream));
      return;
    end

    for (int index = 0; index < count; index++) begin
      got = m_byt_tdata[8*index +: 8];
      if (expect_q[stream].size() == 0) begin
        check_fail($sformatf("stream %0d: byte %02h beyond the expected output (chunk %0d, byte %0d)",
                             stream, got, chunks_seen[stream], chunk_bytes[stream] + index));
        break;
      end
      expected = expect_q[stream].pop_front();
      if (got !== expected[7:0]) begin
        check_fail($sformatf("stream %0d chunk %0d byte %0d: got %02h, expected %02h",
                             stream, chunks_seen[stream], chunk_bytes[stream] + index, got, expected[7:0]));
      end
      if (expected[8] && !(m_byt_tlast && index == count - 1)) begin
        check_fail($sformatf("stream %0d chunk %0d: chunk ends at byte %0d of a beat of %0d bytes, tlast %0b",
                             stream, chunks_seen[stream], index, count, m_byt_tlast));
      end
      if (!expected[8] && m_byt_tlast && index == count - 1) begin
        check_fail($sformatf("stream %0d chunk %0d: tlast after byte %0d, before the chunk end",
                             stream, chunks_seen[stream], chunk_bytes[stream] + index));
      end
      seen_hash[stream] = fnv(seen_hash[stream], {24'd0, got});
    end

    bytes_seen[stream] += count;
    chunk_bytes[stream] += count;
    if (keep_history) begin
      history_time[stream].push_back($realtime);
      history_value[stream].push_back(bytes_seen[stream]);
    end
    if (m_byt_tlast) begin
      last_chunk_bytes[stream] = chunk_bytes[stream];
      chunk_bytes[stream] = 0;
      chunks_seen[stream]++;
      tlast_cycle[stream].push_back(cycle);
      tlast_time[stream] = $realtime;
      seen_chunk_hash[stream].push_back(seen_hash[stream]);
      seen_hash[stream] = 32'h811C_9DC5;
    end
  endfunction

  always @(negedge clk) begin : core_side
    logic [63:0] filler;

    cycle = cycle + 1;

    // Handshake at the edge just passed
    if (tok_pending) begin
      token_taken(tok_q.pop_front());
      s_tok_tvalid = 1'b0;
      tok_pending = 1'b0;
    end

    // Core reset pin
    if (rst_n !== rst_n_want) begin
      rst_n = rst_n_want;
      if (!rst_n) begin
        core_fall_cycle = cycle;
        core_reset_taken = 1'b0;
        tok_q.delete();
        tok_hold = 1'b1;
        s_tok_tvalid = 1'b0;
        for (int stream = 0; stream < 8; stream++) begin
          planned_tokens[stream] = accepted_tokens[stream];
        end
      end else begin
        core_rise_cycle = cycle;
        core_rise_time = $realtime;
        tok_hold = 1'b0;
      end
    end
    if (!rst_n && cycle == core_fall_cycle + 4) begin
      core_reset_acted();
    end

    // Outputs held down by the reset
    if (core_judge && (!rst_n && cycle >= core_fall_cycle + 4 || rst_n && cycle <= core_rise_cycle + 1)) begin
      if (s_tok_tready) begin
        check_fail("s_tok_tready is high while the core is in reset");
      end
      if (m_byt_tvalid) begin
        check_fail("m_byt_tvalid is high while the core is in reset");
      end
    end

    // Token driver. Bit 63 is random in version 0x0100, where it is reserved,
    // except in the items that set it on purpose.
    filler = {core_random(), core_random()};
    if (!s_tok_tvalid) begin
      if (tok_q.size() != 0 && !tok_hold && (core_random() % 100) >= 32'(gap_percent)) begin
        if (poison_version || bit63_exact) begin
          filler[63] = tok_q[0][WORD_POISON];
        end
        s_tok_tvalid = 1'b1;
        s_tok_tdata  = {filler[63:21], tok_q[0][20:0]};
        s_tok_tlast  = tok_q[0][21];
        s_tok_tdest  = tok_q[0][24:22];
      end else begin
        s_tok_tdata  = filler;
        s_tok_tlast  = filler[5];
        s_tok_tdest  = filler[2:0];
      end
    end
    tok_pending = s_tok_tvalid && s_tok_tready;
    if (rst_n && cycle == core_rise_cycle) begin
      offered_at_rise = s_tok_tvalid;
    end

    // Beat receiver
    m_byt_tready = (core_random() % 100) >= 32'(stall_percent);
    if (core_judge) begin
      if (prev_beat_valid && !prev_beat_ready && rst_n && cycle > core_rise_cycle + 2) begin
        if (!m_byt_tvalid || m_byt_tdata !== prev_beat_data || m_byt_tkeep !== prev_beat_keep
            || m_byt_tdest !== prev_beat_dest || m_byt_tlast !== prev_beat_last) begin
          check_fail("m_byt beat changed or dropped while tvalid was high and tready low");
        end
      end
      if (m_byt_tvalid && m_byt_tready) begin
        beat_taken();
      end
    end
    prev_beat_valid = m_byt_tvalid;
    prev_beat_ready = m_byt_tready;
    prev_beat_data  = m_byt_tdata;
    prev_beat_keep  = m_byt_tkeep;
    prev_beat_dest  = m_byt_tdest;
    prev_beat_last  = m_byt_tlast;
  end

  // ==========================================================================
  // Core reset edge monitor
  // ==========================================================================
  // Counts the clk edges that sample rst_n low and keeps, for each, whether a
  // token was taken and whether m_byt_tvalid was high. Both come from the
  // values set at the falling edge before, so no edge races the design.
  localparam int EDGES_KEPT = 16;

  int           low_edges;
  bit           taken_before_fall;
  bit           sent_before_fall;
  bit           low_edge_taken [EDGES_KEPT];
  bit           low_edge_beat  [EDGES_KEPT];

  always @(posedge clk) begin : reset_edges
    if (rst_n) begin
      low_edges = 0;
      taken_before_fall = tok_pending;
      sent_before_fall = prev_beat_valid && prev_beat_ready;
    end else begin
      low_edges++;
      if (low_edges < EDGES_KEPT) begin
        low_edge_taken[low_edges] = tok_pending;
        low_edge_beat[low_edges] = prev_beat_valid;
      end
    end
  end

  // ==========================================================================
  // Ring driver and forwarding monitor
  // ==========================================================================
  longint       rcycle;
  bit           ring_rst_want;
  longint       ring_fall_rcycle;
  longint       ring_rise_rcycle;
  bit           ring_judge;
  bit           ring_hold;
  logic [8:0]   ring_q [$];
  int           ring_enqueued;
  int           ring_started;

  bit           drive_valid;
  logic [7:0]   drive_data;
  int           drive_position;
  int           drive_packet;
  longint       drive_rcycle;

  logic [7:0]   pkt_in        [PACKETS][6];
  logic [7:0]   pkt_out       [PACKETS][6];
  bit           pkt_exec      [PACKETS];
  bit           pkt_nack      [PACKETS];
  bit           pkt_dropped   [PACKETS];
  bit           pkt_finished  [PACKETS];
  int           pkt_forwarded [PACKETS];
  longint       pkt_rcycle    [PACKETS];
  realtime      pkt_addr_time [PACKETS];
  realtime      pkt_header_time [PACKETS];

  // The node stays in reset up to the second ring_clk edge that samples
  // ring_rst_n high and then needs an idle cycle, counted from the third
  // edge. A packet whose header is driven in the three cycles from the
  // release is therefore dropped whole, and every later one is served.
  localparam int RING_RELEASE_DROP = 3;

  function automatic bit ring_drop_allowed(int slot);
    if (!ring_rst_n) begin
      return 1'b1;
    end
    return drive_rcycle >= ring_fall_rcycle && pkt_rcycle[slot] < ring_rise_rcycle + RING_RELEASE_DROP;
  endfunction

  function automatic bit ring_drop_required(int slot);
    return ring_rst_n && ring_rise_rcycle > ring_fall_rcycle && pkt_rcycle[slot] >= ring_fall_rcycle + 4
           && pkt_rcycle[slot] < ring_rise_rcycle + RING_RELEASE_DROP;
  endfunction

  function automatic void ring_check_output();
    int          slot;
    logic [7:0]  expected;
    logic [7:0]  header;

    if (!ring_rst_n && rcycle >= ring_fall_rcycle + 4 && ring_out_valid) begin
      check_fail("ring_out_valid is high during a ring reset");
    end
    if (!drive_valid) begin
      if (ring_out_valid) begin
        check_fail($sformatf("ring output %02h with no input one cycle before", ring_out_data));
      end
      return;
    end

    slot = drive_packet % PACKETS;
    header = pkt_in[slot][0];
    if (!ring_out_valid) begin
      if (!ring_drop_allowed(slot)) begin
        check_fail($sformatf("ring packet %0d: byte %0d (%02h) not forwarded one cycle later",
                             drive_packet, drive_position, drive_data));
      end
      pkt_dropped[slot] = 1'b1;
    end else if (ring_drop_required(slot)) begin
      check_fail($sformatf("ring packet %0d: byte %0d forwarded, but its header came %0d cycles after the ring reset release",
                           drive_packet, drive_position, pkt_rcycle[slot] - ring_rise_rcycle));
      pkt_forwarded[slot]++;
    end else if (pkt_dropped[slot]) begin
      check_fail($sformatf("ring packet %0d: byte %0d forwarded after an earlier byte was dropped",
                           drive_packet, drive_position));
    end else begin
      expected = drive_data;
      if (drive_position == 0) begin
        pkt_exec[slot] = !drive_data[3] && drive_data[7:5] == 3'd0;
        if (pkt_exec[slot]) begin
          expected = drive_data | 8'h08;
        end else if (!drive_data[3]) begin
          expected = {drive_data[7:5] - 3'd1, drive_data[4:0]};
        end
      end else if (drive_position == 1 && pkt_exec[slot]) begin
        expected = {ring_out_data[7], drive_data[6:0]};
        pkt_nack[slot] = ring_out_data[7];
        pkt_addr_time[slot] = $realtime;
      end else if (drive_position >= 2 && pkt_exec[slot] && !pkt_nack[slot] && !header[4]) begin
        expected = ring_out_data;
      end
      if (ring_out_data !== expected) begin
        check_fail($sformatf("ring packet %0d byte %0d: in %02h, out %02h, expected %02h",
                             drive_packet, drive_position, drive_data, ring_out_data, expected));
      end
      pkt_out[slot][drive_position] = ring_out_data;
      pkt_forwarded[slot]++;
    end
    if (drive_position == 5) begin
      pkt_finished[slot] = 1'b1;
    end
  endfunction

  always @(negedge ring_clk) begin : ring_side
    logic [8:0] entry;
    int         position;
    int         packet;

    rcycle = rcycle + 1;
    if (rcycle >= 4) begin
      ring_judge = 1'b1;
    end
    if (ring_judge) begin
      ring_check_output();
    end

    // Ring reset pin
    if (ring_rst_n !== ring_rst_want) begin
      ring_rst_n = ring_rst_want;
      if (!ring_rst_n) begin
        ring_fall_rcycle = rcycle;
      end else begin
        ring_rise_rcycle = rcycle;
      end
    end

    // Next byte
    entry = {1'b0, 8'(ring_random())};
    if (ring_q.size() != 0 && !ring_hold) begin
      entry = ring_q.pop_front();
      if (!entry[8]) begin
        entry[7:0] = 8'(ring_random());
      end
    end
    ring_in_valid = entry[8];
    ring_in_data  = entry[7:0];

    position = 0;
    packet = drive_packet;
    if (entry[8]) begin
      if (drive_valid) begin
        position = drive_position + 1;
      end else begin
        packet = ring_started;
        ring_started++;
        pkt_rcycle[packet % PACKETS] = rcycle;
        pkt_header_time[packet % PACKETS] = $realtime;
      end
      pkt_in[packet % PACKETS][position] = entry[7:0];
    end
    drive_valid    = entry[8];
    drive_data     = entry[7:0];
    drive_position = position;
    drive_packet   = packet;
    drive_rcycle   = rcycle;
  end

  // ==========================================================================
  // Case and generator state
  // ==========================================================================
  string        case_name;
  logic [31:0]  case_tok [CASE_WORDS];
  logic [31:0]  case_exp [CASE_WORDS];
  logic [31:0]  case_cmd [CASE_COMMANDS];
  int           case_tokens;
  int           case_bytes;
  int           case_commands;

  logic [31:0] gen_q [8][$];

  // ==========================================================================
  // Run steps
  // ==========================================================================
  // The steps are methods of a class, so that each is compiled once rather
  // than copied into every place that calls it.
  class bench_runs;

    int      counts_read;
    realtime oldest_count_ns;

    function new();
      counts_read = 0;
      oldest_count_ns = 0.0;
    endfunction

    // ========================================================================
    // Waits
    // ========================================================================
    task core_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task ring_cycles(int count);
      repeat (count) @(posedge ring_clk);
    endtask

    task wait_until_cycle(longint target);
      while (cycle < target) begin
        @(posedge clk);
      end
    endtask

    task wait_stream_taken(int stream, int limit = 40000);
      longint start;

      start = cycle;
      while (accepted_tokens[stream] != planned_tokens[stream]) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fatal($sformatf("tokens of stream %0d not accepted within %0d cycles", stream, limit));
        end
      end
    endtask

    task wait_tokens_taken(int limit = 80000);
      longint start;

      start = cycle;
      while (tok_q.size() != 0) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fatal($sformatf("%0d tokens still not accepted after %0d cycles", tok_q.size(), limit));
        end
      end
    endtask

    task wait_stream_out(int stream, int limit = 40000);
      longint start;

      start = cycle;
      while (expect_q[stream].size() != 0) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fatal($sformatf("stream %0d: %0d expected bytes still missing after %0d cycles",
                          stream, expect_q[stream].size(), limit));
        end
      end
    endtask

    function int bytes_awaited();
      int total;

      total = 0;
      for (int stream = 0; stream < 8; stream++) begin
        total += expect_q[stream].size();
      end
      return total;
    endfunction

    // Every planned byte out, then a quiet spell to catch anything extra
    task wait_drained(int limit = 80000);
      longint start;

      for (int stream = 0; stream < 8; stream++) begin
        if (plan_open[stream] && !plan_dropping[stream]) begin
          fatal($sformatf("bench plan leaves stream %0d with an open chunk at a drain", stream));
        end
      end
      wait_tokens_taken(limit);
      start = cycle;
      while (bytes_awaited() != 0) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          for (int stream = 0; stream < 8; stream++) begin
            if (expect_q[stream].size() != 0) begin
              check_fail($sformatf("stream %0d: %0d expected bytes never came out (chunk %0d, byte %0d)",
                                   stream, expect_q[stream].size(), chunks_seen[stream], chunk_bytes[stream]));
            end
          end
          fatal("coded bytes missing at the output");
        end
      end
      core_cycles(600);
    endtask

    // ========================================================================
    // Ring access
    // ========================================================================
    function int ring_enqueue(logic [7:0] header, logic [7:0] address, logic [31:0] data, int gap = 1);
      int id;
      int slot;

      id = ring_enqueued;
      ring_enqueued++;
      slot = id % PACKETS;
      pkt_exec[slot] = 1'b0;
      pkt_nack[slot] = 1'b0;
      pkt_dropped[slot] = 1'b0;
      pkt_finished[slot] = 1'b0;
      pkt_forwarded[slot] = 0;
      ring_q.push_back({1'b1, header});
      ring_q.push_back({1'b1, address});
      for (int index = 0; index < 4; index++) begin
        ring_q.push_back({1'b1, data[8*index +: 8]});
      end
      for (int index = 0; index < gap; index++) begin
        ring_q.push_back(9'h000);
      end
      return id;
    endfunction

    task ring_wait(int id);
      int waited;

      waited = 0;
      while (!pkt_finished[id % PACKETS]) begin
        @(posedge ring_clk);
        waited++;
        if (waited > 400 + ring_q.size()) begin
          fatal($sformatf("ring packet %0d never came round", id));
        end
      end
    endtask

    function logic [31:0] packet_data(int id);
      int slot;

      slot = id % PACKETS;
      return {pkt_out[slot][5], pkt_out[slot][4], pkt_out[slot][3], pkt_out[slot][2]};
    endfunction

    task reg_read(input logic [6:0] address, output logic [31:0] value, output bit nack);
      int id;

      id = ring_enqueue(8'h00, {1'b0, address}, main_random());
      ring_wait(id);
      if (pkt_dropped[id % PACKETS]) begin
        fatal($sformatf("read of register %02h lost on the ring", address));
      end
      value = packet_data(id);
      nack = pkt_nack[id % PACKETS];
    endtask

    task reg_write(input logic [6:0] address, input logic [31:0] value, output bit nack);
      int id;

      id = ring_enqueue(8'h10, {1'b0, address}, value);
      ring_wait(id);
      if (pkt_dropped[id % PACKETS]) begin
        fatal($sformatf("write of register %02h lost on the ring", address));
      end
      nack = pkt_nack[id % PACKETS];
    endtask

    task read_ok(input logic [6:0] address, output logic [31:0] value);
      bit nack;

      reg_read(address, value, nack);
      if (nack) begin
        check_fail($sformatf("read of register %02h answered nack", address));
      end
    endtask

    task write_ok(input logic [6:0] address, input logic [31:0] value);
      bit nack;

      reg_write(address, value, nack);
      if (nack) begin
        check_fail($sformatf("write of %08h to register %02h answered nack", value, address));
      end
    endtask

    task expect_register(input logic [6:0] address, input logic [31:0] want, input string what);
      logic [31:0] value;

      read_ok(address, value);
      if (value !== want) begin
        check_fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, want));
      end
    endtask

    // A write and a read in back-to-back packets, one idle cycle apart
    task write_then_read(input logic [6:0] address, input logic [31:0] value,
                         input logic [6:0] read_address, output logic [31:0] read_value);
      int write_id;
      int read_id;

      write_id = ring_enqueue(8'h10, {1'b0, address}, value);
      read_id  = ring_enqueue(8'h00, {1'b0, read_address}, main_random());
      ring_wait(read_id);
      if (pkt_nack[write_id % PACKETS] || pkt_nack[read_id % PACKETS]) begin
        check_fail($sformatf("write %02h then read %02h: nack %0b %0b", address, read_address,
                             pkt_nack[write_id % PACKETS], pkt_nack[read_id % PACKETS]));
      end
      read_value = packet_data(read_id);
    endtask

    task poll_register(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] want,
                       input string what, output logic [31:0] value, input int tries = 200);
      bit nack;

      for (int attempt = 0; attempt < tries; attempt++) begin
        reg_read(address, value, nack);
        if (!nack && (value & mask) == want) begin
          return;
        end
      end
      check_fail($sformatf("%s: register %02h still %08h (mask %08h, want %08h)", what, address, value, mask, want));
    endtask

    task wait_shadow_valid();
      logic [31:0] value;
      bit          nack;

      for (int attempt = 0; attempt < 60; attempt++) begin
        reg_read(REG_ERROR, value, nack);
        if (!nack) begin
          return;
        end
      end
      fatal("core-side registers still answer nack long after reset");
    endtask

    // Packets that are not for this node
    task ring_passthrough(int count, bit wait_last = 1'b1);
      logic [7:0] header;
      int         id;

      for (int number = 0; number < count; number++) begin
        header = 8'(main_random());
        if (main_chance(50)) begin
          header[3] = 1'b1;
        end else begin
          header[3] = 1'b0;
          header[7:5] = 3'(main_range(1, 7));
        end
        id = ring_enqueue(header, 8'(main_random()), main_random(), main_range(1, 3));
      end
      if (wait_last && count > 0) begin
        ring_wait(id);
      end
    endtask

    // The output's byte count of a stream held value somewhere in the window;
    // age tells how long before to_time it last did.
    function bit count_was_held(int stream, longint value, realtime from_time, realtime to_time, output realtime age);
      int size;

      size = history_time[stream].size();
      for (int index = size - 1; index >= 0; index--) begin
        if (history_time[stream][index] <= to_time && history_value[stream][index] == value) begin
          age = 0.0;
          if (index + 1 < size && history_time[stream][index + 1] < to_time) begin
            age = to_time - history_time[stream][index + 1];
          end
          return age <= to_time - from_time;
        end
      end
      return 1'b0;
    endfunction

    task check_bytes_total(int stream);
      logic [31:0] value;
      int          id;
      realtime     taken;
      realtime     age;

      id = ring_enqueue(8'h00, {1'b0, REG_BYTES_TOTAL + 7'(stream)}, main_random());
      ring_wait(id);
      if (pkt_nack[id % PACKETS]) begin
        check_fail($sformatf("BYTES_TOTAL of stream %0d answered nack", stream));
        return;
      end
      value = packet_data(id);
      taken = pkt_addr_time[id % PACKETS];
      if (!count_was_held(stream, longint'(value), taken - SHADOW_LAG * RING_PERIOD_NS, taken, age)) begin
        check_fail($sformatf("BYTES_TOTAL of stream %0d reads %0d, not a count of the last %0d ring cycles (now %0d)",
                             stream, value, SHADOW_LAG, bytes_seen[stream]));
      end
      counts_read++;
      oldest_count_ns = (age > oldest_count_ns) ? age : oldest_count_ns;
    endtask

    // ========================================================================
    // Cases
    // ========================================================================
    function int words_before_sentinel(string what, ref logic [31:0] words [CASE_WORDS]);
      for (int index = 0; index < CASE_WORDS; index++) begin
        if (words[index] === 32'hFFFF_FFFF) begin
          return index;
        end
      end
      fatal($sformatf("%s has no FFFFFFFF sentinel within %0d words", what, CASE_WORDS));
      return 0;
    endfunction

    task load_case(string name, bit with_commands = 1'b0);
      case_name = name;
      foreach (case_tok[index]) begin
        case_tok[index] = 32'hFFFF_FFFF;
        case_exp[index] = 32'hFFFF_FFFF;
      end
      $readmemh({case_folder, "/", name, ".tok"}, case_tok);
      $readmemh({case_folder, "/", name, ".exp"}, case_exp);
      case_tokens = words_before_sentinel({name, ".tok"}, case_tok);
      case_bytes  = words_before_sentinel({name, ".exp"}, case_exp);
      if (case_tokens == 0 || case_bytes == 0) begin
        fatal($sformatf("case %s is missing or empty (%0d tokens, %0d bytes)", name, case_tokens, case_bytes));
      end

      case_commands = 0;
      if (with_commands) begin
        foreach (case_cmd[index]) begin
          case_cmd[index] = 32'hFFFF_FFFF;
        end
        $readmemh({case_folder, "/", name, ".cmd"}, case_cmd);
        while (case_commands < CASE_COMMANDS && case_cmd[case_commands] !== 32'hFFFF_FFFF) begin
          case_commands++;
        end
        if (case_commands == 0) begin
          fatal($sformatf("case %s has no FLUSH commands", name));
        end
      end
      $display("case %s: %0d tokens, %0d bytes, %0d commands", name, case_tokens, case_bytes, case_commands);
    endtask

    function void apply_case_flushes(int position);
      for (int number = 0; number < case_commands; number++) begin
        if (int'(case_cmd[number][15:0]) == position) begin
          for (int stream = 0; stream < 8; stream++) begin
            if (case_cmd[number][16 + stream]) begin
              model_flush(stream);
            end
          end
        end
      end
    endfunction

    // The reference coder must agree with the case before the block is judged
    // against the case's own expected bytes.
    task plan_case(bit offer_tokens = 1'b1);
      logic [8:0] file_q [8][$];
      logic [8:0] modelled;
      int         stream;
      int         differences;

      model_to_check = 1'b1;
      for (int position = 0; position < case_tokens; position++) begin
        apply_case_flushes(position);
        model_token(case_tok[position]);
      end
      apply_case_flushes(case_tokens);
      model_to_check = 1'b0;

      for (int index = 0; index < case_bytes; index++) begin
        stream = int'(case_exp[index][11:9]);
        file_q[stream].push_back(case_exp[index][8:0]);
      end

      differences = 0;
      for (stream = 0; stream < 8; stream++) begin
        if (stream >= streams_present) begin
          model_q[stream].delete();
          continue;
        end
        if (model_q[stream].size() != file_q[stream].size()) begin
          check_fail($sformatf("reference coder gives %0d bytes on stream %0d, case %s holds %0d",
                               model_q[stream].size(), stream, case_name, file_q[stream].size()));
          differences++;
        end
        for (int index = 0; index < file_q[stream].size() && index < model_q[stream].size(); index++) begin
          modelled = model_q[stream][index];
          if (modelled !== file_q[stream][index] && differences < 4) begin
            check_fail($sformatf("reference coder and case %s differ on stream %0d byte %0d: %03h against %03h",
                                 case_name, stream, index, modelled, file_q[stream][index]));
            differences++;
          end
        end
        model_q[stream].delete();
        while (file_q[stream].size() != 0) begin
          expect_q[stream].push_back(file_q[stream].pop_front());
        end
      end

      if (offer_tokens) begin
        for (int position = 0; position < case_tokens; position++) begin
          tok_q.push_back(case_tok[position]);
          planned_tokens[case_tok[position][24:22]]++;
        end
      end
    endtask

    task run_case(string name);
      load_case(name);
      plan_case();
      wait_drained();
      $display("case %s: every byte matched", name);
    endtask

    // ========================================================================
    // Generated traffic
    // ========================================================================

    function logic [31:0] literal_word(int stream, logic [7:0] previous, int matched_percent);
      logic [7:0]  literal;
      logic [7:0]  match;
      logic        matched;

      if (main_chance(60)) begin
        literal = 8'(main_range(32'h61, 32'h7A));
      end else begin
        literal = 8'(main_random());
      end
      matched = main_chance(matched_percent);
      case (main_range(0, 2))
        0:       match = literal;
        1:       match = literal ^ (8'h1 << main_range(0, 7));
        default: match = 8'(main_random());
      endcase
      return {7'd0, 3'(stream), 1'b0, 1'b0, previous[7:5], matched, match, literal};
    endfunction

    // Chunk kinds are 0 (ends on a literal), 1 (ends on a match), 2 (empty),
    // 3 (opened by a no-literal token) and 4 (no-literal tokens inside).
    function void gen_chunk(int stream, int literals, int kind, int matched_percent = 15);
      logic [31:0] word;
      logic [7:0]  previous;

      previous = 8'h00;
      if (kind == 3) begin
        gen_q[stream].push_back({7'd0, 3'(stream), 1'b0, 1'b1, 20'(main_random())});
      end
      for (int number = 0; number < literals; number++) begin
        if (kind == 4 && main_chance(10)) begin
          gen_q[stream].push_back({7'd0, 3'(stream), 1'b0, 1'b1, 20'(main_random())});
        end
        word = literal_word(stream, previous, matched_percent);
        previous = word[7:0];
        gen_q[stream].push_back(word);
      end
      if (kind == 1 || kind == 2 || literals == 0) begin
        gen_q[stream].push_back({7'd0, 3'(stream), 1'b1, 1'b1, 20'(main_random())});
      end else begin
        word = gen_q[stream].pop_back();
        word[21] = 1'b1;
        gen_q[stream].push_back(word);
      end
    endfunction

    // Generated chunks offered in a random stream order, each stream in order
    function void plan_generated(bit round_robin = 1'b0);
      int total;
      int pick;
      int stream;

      total = 0;
      for (stream = 0; stream < 8; stream++) begin
        total += gen_q[stream].size();
      end
      stream = 0;
      while (total != 0) begin
        if (round_robin) begin
          while (gen_q[stream].size() == 0) begin
            stream = (stream + 1) % 8;
          end
        end else begin
          pick = main_range(0, total - 1);
          stream = 0;
          while (pick >= gen_q[stream].size()) begin
            pick -= gen_q[stream].size();
            stream++;
          end
        end
        plan_token(gen_q[stream].pop_front());
        total--;
        stream = (stream + 1) % 8;
      end
    endfunction

    function void gen_mixed(bit [7:0] streams, int chunks, int longest);
      int draw;

      for (int stream = 0; stream < 8; stream++) begin
        if (streams[stream]) begin
          for (int number = 0; number < chunks; number++) begin
            draw = main_range(0, 99);
            if (draw < 8) begin
              gen_chunk(stream, 0, 2);
            end else if (draw < 30) begin
              gen_chunk(stream, main_range(1, longest), 1, 25);
            end else if (draw < 38) begin
              gen_chunk(stream, main_range(1, longest), 3);
            end else if (draw < 46) begin
              gen_chunk(stream, main_range(1, longest), 4);
            end else if (draw < 54) begin
              gen_chunk(stream, 1, 0);
            end else begin
              gen_chunk(stream, main_range(1, longest), 0);
            end
          end
        end
      end
    endfunction

    // No pending-count overflow, and no dropped or poisoned token beyond the
    // planned ones since the core reset
    function logic [7:0] flagged_mask();
      logic [7:0] flagged;

      foreach (plan_flagged[stream]) begin
        flagged[stream] = plan_flagged[stream];
      end
      return flagged;
    endfunction

    task expect_error_clean(string what);
      expect_register(REG_ERROR, ERROR_CORE_RESET | {24'd0, flagged_mask()}, what);
    endtask

    task check_config(output logic [31:0] value);
      read_ok(REG_CONFIG, value);
      if (value !== config_expected) begin
        check_fail($sformatf("CONFIG reads %08h, expected %08h (version %04h under test)",
                             value, config_expected, bench_version));
      end
    endtask

    // ========================================================================
    // Poisoned tokens
    // ========================================================================
    // Kinds are 0 (plain literal), 1 (matched literal) and 2 (no-literal).
    function logic [31:0] poison_word(int stream, int kind, bit last);
      logic [31:0] word;

      word = literal_word(stream, 8'(main_random()), 0);
      word[TOK_MATCHED] = (kind == 1);
      word[TOK_NO_LIT] = (kind == 2);
      word[21] = last;
      word[WORD_POISON] = 1'b1;
      return word;
    endfunction

    // Version 0x0100 keeps open the chunks that a poisoned token ends in
    // version 0x0101, so that the plan can drain either way.
    function void close_open_chunks();
      for (int stream = 0; stream < 8; stream++) begin
        if (plan_open[stream]) begin
          plan_token({7'd0, 3'(stream), 1'b1, 1'b1, 20'(main_random())});
        end
      end
    endfunction

    function void clear_flagged();
      for (int stream = 0; stream < 8; stream++) begin
        plan_flagged[stream] = 1'b0;
      end
    endfunction

    // Read once the shadows have surely taken the core's state
    task settled_register(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] want,
                          input string what);
      logic [31:0] value;

      ring_cycles(SHADOW_LAG + 1);
      read_ok(address, value);
      if ((value & mask) !== want) begin
        check_fail($sformatf("%s: register %02h reads %08h (mask %08h), expected %08h",
                             what, address, value, mask, want));
      end
    endtask

    // Open bit, ERROR bit and BYTES_LAST of a present stream against the
    // plan, once the bytes of a chunk that the plan ends are out. Missing
    // bytes are reported here and stop the run at the next drain.
    task expect_stream_state(int stream, string what, int limit = 40000);
      logic [31:0] status;
      logic [31:0] error;
      logic [31:0] count;
      longint      start;

      start = cycle;
      while (!plan_open[stream] && expect_q[stream].size() != 0 && cycle - start < limit) begin
        @(posedge clk);
      end
      if (!plan_open[stream] && expect_q[stream].size() != 0) begin
        check_fail($sformatf("stream %0d %s: %0d expected bytes missing after %0d cycles",
                             stream, what, expect_q[stream].size(), limit));
      end
      ring_cycles(SHADOW_LAG + 1);
      read_ok(REG_STATUS, status);
      read_ok(REG_ERROR, error);
      read_ok(REG_BYTES_LAST + 7'(stream), count);
      if (status[stream] !== plan_open[stream]) begin
        check_fail($sformatf("stream %0d %s: STATUS open bit %0b, expected %0b",
                             stream, what, status[stream], plan_open[stream]));
      end
      if (error[stream] !== plan_flagged[stream]) begin
        check_fail($sformatf("stream %0d %s: ERROR bit %0b, expected %0b",
                             stream, what, error[stream], plan_flagged[stream]));
      end
      if (longint'(count) != last_chunk_bytes[stream]) begin
        check_fail($sformatf("stream %0d %s: BYTES_LAST reads %0d, the last chunk had %0d bytes",
                             stream, what, count, last_chunk_bytes[stream]));
      end
    endtask

    // ========================================================================
    // Workload run
    // ========================================================================
    task chunk_end_cost();
      int     first;
      longint span;

      first = chunks_seen[0];
      for (int number = 0; number < 3; number++) begin
        gen_chunk(0, 48, 0, 0);
      end
      plan_generated();
      wait_drained();
      if (chunks_seen[0] != first + 3) begin
        check_fail("chunk end cost: stream 0 did not give three chunks");
        return;
      end
      span = tlast_cycle[0][first + 2] - tlast_cycle[0][first];
      $display("chunk end cost: %0d cycles on a lone stream (tlast beats %0d cycles apart, 48 literals code in %0d)",
               span / 2 - 48 * 16, span / 2, 48 * 16);
    endtask

    task test_workload();
      logic [31:0] config_value;
      logic [31:0] stalls_before;
      logic [31:0] stalls_after;
      longint      answer_cycle;
      longint      after_cycle;
      longint      window_start;
      longint      window_end;
      longint      first_end;
      int          index;
      int          literals;
      int          quarter [4];
      int          lowest;
      int          highest;
      real         mbps;

      log_accepts = 1'b1;
      load_case("workload");
      plan_case();
      check_config(config_value);

      while (accept_cycle.size() == 0) begin
        @(posedge clk);
        if (cycle > 20000) begin
          fatal("workload: no token accepted");
        end
      end
      wait_until_cycle(accept_cycle[0] + 2000);

      // Window opens on the first acceptance after the first STALLS answer
      read_ok(REG_STALLS, stalls_before);
      answer_cycle = cycle;
      index = -1;
      while (index < 0) begin
        for (int entry = accept_cycle.size() - 1; entry >= 0 && accept_cycle[entry] >= answer_cycle; entry--) begin
          index = entry;
        end
        if (index < 0) begin
          @(posedge clk);
          if (cycle > answer_cycle + 1000) begin
            fatal("workload: intake stopped before the window");
          end
        end
      end
      window_start = accept_cycle[index];
      window_end = window_start + WINDOW_CYCLES;

      // The second read is sampled after the window closes
      wait_until_cycle(window_end);
      ring_cycles(SHADOW_LAG + 1);
      read_ok(REG_STALLS, stalls_after);
      after_cycle = cycle;
      if (stalls_after !== stalls_before) begin
        check_fail($sformatf("workload: STALLS grew from %0d to %0d across the window", stalls_before, stalls_after));
      end

      wait_drained();

      first_end = cycle;
      literals = 0;
      quarter = '{0, 0, 0, 0};
      for (int entry = 0; entry < accept_cycle.size(); entry++) begin
        if (accept_word[entry][21] && int'(accept_word[entry][24:22]) < streams_present
            && accept_cycle[entry] < first_end) begin
          first_end = accept_cycle[entry];
        end
        if (accept_cycle[entry] >= window_start && accept_cycle[entry] < window_end && !accept_word[entry][TOK_NO_LIT]
            && int'(accept_word[entry][24:22]) < streams_present) begin
          literals++;
          quarter[int'(accept_cycle[entry] - window_start) / (WINDOW_CYCLES / 4)]++;
        end
      end
      if (first_end <= after_cycle) begin
        check_fail($sformatf("workload: a chunk end accepted at cycle %0d, before the window and reads ended at %0d",
                             first_end, after_cycle));
      end
      lowest = quarter[0];
      highest = quarter[0];
      foreach (quarter[part]) begin
        lowest = (quarter[part] < lowest) ? quarter[part] : lowest;
        highest = (quarter[part] > highest) ? quarter[part] : highest;
      end
      if (highest - lowest > 2) begin
        check_fail($sformatf("workload: intake rate not steady in the window (%0d %0d %0d %0d literals per quarter)",
                             quarter[0], quarter[1], quarter[2], quarter[3]));
      end

      mbps = real'(8 * literals) * CORE_MHZ / real'(WINDOW_CYCLES);
      $display("workload window: cycles %0d to %0d, %0d literals accepted (%0d %0d %0d %0d per quarter)",
               window_start, window_end, literals, quarter[0], quarter[1], quarter[2], quarter[3]);
      $display("workload window: STALLS %0d before and %0d after", stalls_before, stalls_after);
      $display("FIGURE mbps %0.3f", mbps);
      $display("FIGURE lanes %0d", config_value[7:0]);

      chunk_end_cost();
      expect_error_clean("ERROR after the workload");
    endtask

    // ========================================================================
    // Back-to-back run
    // ========================================================================
    task check_identical_chunks();
      int pairs;

      pairs = 0;
      for (int stream = 0; stream < 8; stream++) begin
        if (seen_chunk_hash[stream].size() != plan_chunk_hash[stream].size()) begin
          check_fail($sformatf("stream %0d: %0d chunks came out, %0d planned", stream,
                               seen_chunk_hash[stream].size(), plan_chunk_hash[stream].size()));
          continue;
        end
        for (int first = 0; first < plan_chunk_hash[stream].size(); first++) begin
          for (int second = first + 1; second < plan_chunk_hash[stream].size(); second++) begin
            if (plan_chunk_hash[stream][first] == plan_chunk_hash[stream][second]) begin
              pairs++;
              if (seen_chunk_hash[stream][first] != seen_chunk_hash[stream][second]) begin
                check_fail($sformatf("stream %0d: chunks %0d and %0d have the same tokens but different bytes",
                                     stream, first, second));
              end
            end
          end
        end
      end
      if (pairs == 0) begin
        check_fail("no pair of identical chunks was compared");
      end
      $display("identical chunks: %0d pairs gave identical bytes", pairs);
    endtask

    task test_back_to_back();
      logic [31:0] repeated [$];

      run_case("back_to_back");

      // Each stream codes a chunk, the same chunk at once, an empty chunk and the chunk again
      for (int stream = 0; stream < streams_present; stream++) begin
        gen_chunk(stream, main_range(1, 40), stream % 2);
        repeated = gen_q[stream];
        gen_chunk(stream, 0, 2);
        foreach (repeated[index]) begin
          gen_q[stream].push_back(repeated[index]);
        end
        foreach (repeated[index]) begin
          gen_q[stream].push_back(repeated[index]);
        end
      end
      plan_generated(1'b1);
      wait_drained();
      check_identical_chunks();
      expect_error_clean("ERROR after back-to-back chunks");

      if (poison_version) begin
        poison_case();
      end else begin
        reserved_bit63();
      end
    endtask

    // Version 0x0100: each chunk goes three times, with bit 63 clear on every
    // token, set on every token and set at random, among random reserved bits.
    // The copies must code alike and flag nothing.
    task reserved_bit63();
      logic [31:0] words [$];
      logic [31:0] word;
      int          kind;

      wait_drained();
      bit63_exact = 1'b1;
      for (int stream = 0; stream < streams_present; stream++) begin
        kind = stream % 5;
        gen_chunk(stream, (kind == 2) ? 0 : main_range(1, 30), kind);
        words = gen_q[stream];
        for (int copy = 1; copy < 3; copy++) begin
          foreach (words[index]) begin
            word = words[index];
            word[WORD_POISON] = (copy == 1) || main_chance(50);
            gen_q[stream].push_back(word);
          end
        end
      end
      plan_generated(1'b1);
      wait_drained();
      bit63_exact = 1'b0;
      check_identical_chunks();
      settled_register(REG_STATUS, 32'hFF, 32'h0, "open chunks after tokens with bit 63 set");
      expect_error_clean("ERROR after tokens with bit 63 set in version 0x0100");
    endtask

    // Version 0x0101: the poison case, with its back-to-back tokens taken on
    // consecutive cycles, then byte counts, open bits and ERROR
    task poison_case();
      logic [7:0] poisoned;
      int         base;
      int         same_stream;
      int         two_streams;

      wait_drained();
      log_accepts = 1'b1;
      base = accept_cycle.size();
      run_case("poison");

      poisoned = 8'h00;
      same_stream = 0;
      two_streams = 0;
      for (int position = 0; position < case_tokens; position++) begin
        if (!case_tok[position][WORD_POISON]) begin
          continue;
        end
        poisoned[case_tok[position][24:22]] = 1'b1;
        if (position == 0 || !case_tok[position - 1][WORD_POISON]) begin
          continue;
        end
        if (accept_cycle[base + position] != accept_cycle[base + position - 1] + 1) begin
          check_fail($sformatf("poison: tokens %0d and %0d of the case taken %0d cycles apart, not back to back",
                               position - 1, position, accept_cycle[base + position] - accept_cycle[base + position - 1]));
        end else if (case_tok[position][24:22] == case_tok[position - 1][24:22]) begin
          same_stream++;
        end else begin
          two_streams++;
        end
      end
      if (same_stream == 0 || two_streams == 0) begin
        check_fail($sformatf("poison: %0d back-to-back pairs on one stream and %0d on two streams, need both",
                             same_stream, two_streams));
      end
      $display("poison: %0d back-to-back pairs on one stream and %0d on two streams", same_stream, two_streams);
      log_accepts = 1'b0;

      for (int stream = 0; stream < streams_present; stream++) begin
        expect_register(REG_BYTES_LAST + 7'(stream), 32'(last_chunk_bytes[stream]),
                        $sformatf("BYTES_LAST of stream %0d after the poison case", stream));
      end
      settled_register(REG_STATUS, 32'hFF, 32'h0, "open chunks after the poison case");
      settled_register(REG_ERROR, 32'hFFFF_FFFF, ERROR_CORE_RESET | 32'(poisoned), "ERROR after the poison case");
      expect_error_clean("ERROR after the poison case against the plan");
    endtask

    // ========================================================================
    // All-streams-end run
    // ========================================================================
    task test_all_streams_end();
      logic [31:0] stalls_before;
      logic [31:0] stalls_after;
      int          end_index;
      longint      end_accept;
      longint      after_cycle;
      longint      longest_gap;
      longint      first_other_end;

      log_accepts = 1'b1;
      load_case("all_streams_end");
      end_index = -1;
      for (int position = 0; position < case_tokens && end_index < 0; position++) begin
        if (case_tok[position][24:22] == 3'd0 && case_tok[position][21]) begin
          end_index = position;
        end
      end
      if (end_index < 0) begin
        fatal("all_streams_end: stream 0 ends no chunk");
      end
      plan_case();

      while (accept_cycle.size() <= end_index) begin
        @(posedge clk);
        if (cycle > 60000) begin
          fatal("all_streams_end: stream 0's chunk end never accepted");
        end
      end
      end_accept = accept_cycle[end_index];
      read_ok(REG_STALLS, stalls_before);
      wait_until_cycle(end_accept + 1200);
      ring_cycles(SHADOW_LAG + 1);
      read_ok(REG_STALLS, stalls_after);
      after_cycle = cycle;
      if (stalls_after !== stalls_before) begin
        check_fail($sformatf("all_streams_end: STALLS grew from %0d to %0d around stream 0's chunk end",
                             stalls_before, stalls_after));
      end

      wait_drained();

      first_other_end = cycle;
      longest_gap = 0;
      for (int entry = 1; entry < accept_cycle.size(); entry++) begin
        if (accept_word[entry][24:22] != 3'd0 && int'(accept_word[entry][24:22]) < streams_present
            && accept_word[entry][21] && accept_cycle[entry] < first_other_end) begin
          first_other_end = accept_cycle[entry];
        end
        if (accept_cycle[entry] > end_accept && accept_cycle[entry] < end_accept + 1200
            && accept_cycle[entry] - accept_cycle[entry - 1] > longest_gap) begin
          longest_gap = accept_cycle[entry] - accept_cycle[entry - 1];
        end
      end
      if (first_other_end <= after_cycle) begin
        check_fail("all_streams_end: another stream ended its chunk before the STALLS reads were over");
      end
      if (chunks_seen[0] != 2) begin
        check_fail($sformatf("all_streams_end: stream 0 gave %0d chunks, expected 2", chunks_seen[0]));
      end
      $display("all_streams_end: STALLS %0d before and after, intake held up to %0d cycles after stream 0's chunk end",
               stalls_before, longest_gap);
      stall_checks();
      expect_error_clean("ERROR after all_streams_end");
    endtask

    // ========================================================================
    // Lost issue slots
    // ========================================================================
    // Read at rest, with no stream inside a chunk and the shadows refreshed,
    // so that the value is exact
    task stalls_at_rest(output logic [31:0] value);
      wait_drained();
      ring_cycles(SHADOW_LAG + 1);
      read_ok(REG_STALLS, value);
    endtask

    task expect_stalls(input logic [31:0] start_value, input longint low, input longint high,
                       input string what, output logic [31:0] end_value);
      longint grown;

      stalls_at_rest(end_value);
      grown = longint'(end_value - start_value);
      if (grown < low || grown > high) begin
        check_fail($sformatf("STALLS grew by %0d %s, expected %0d to %0d", grown, what, low, high));
      end
      $display("stalls: %0d lost slots %s (expected %0d to %0d)", grown, what, low, high);
    endtask

    // Plain literals that code to exactly `bytes` bytes ahead of the flush,
    // followed by five flush shifts of one byte each
    function void gen_sized_chunk(int stream, int bytes);
      literal_coder probe;
      logic [31:0]  words [$];
      logic [31:0]  word;
      logic [7:0]   previous;
      int           size;
      bit           single;

      probe = new();
      for (int attempt = 0; attempt < 4000; attempt++) begin
        probe.bytes.delete();
        probe.start();
        words.delete();
        previous = 8'h00;
        while (probe.bytes.size() < bytes) begin
          word = literal_word(stream, previous, 0);
          previous = word[7:0];
          probe.code_literal(word[20:0]);
          words.push_back(word);
        end
        single = (probe.bytes.size() == bytes);
        for (int shift = 0; shift < FLUSH_SHIFTS && single; shift++) begin
          size = probe.bytes.size();
          probe.shift_low();
          single = (probe.bytes.size() == size + 1);
        end
        if (single) begin
          word = words.pop_back();
          word[21] = 1'b1;
          words.push_back(word);
          foreach (words[index]) begin
            gen_q[stream].push_back(words[index]);
          end
          return;
        end
      end
      fatal($sformatf("no chunk of plain literals codes to %0d bytes ahead of a flush of single bytes", bytes));
    endfunction

    // Two literals of one chunk accepted some cycles apart on a lone stream.
    // Each literal enters an idle stream and takes the same path to its first
    // bit, so the slots lost between them are (spacing - 16) / 2, within one
    // for the lane's slot phase.
    task stalls_gap(int stream, int gap);
      logic [31:0] start_value;
      logic [31:0] end_value;
      longint      spacing;
      longint      lost;
      int          entry;

      stalls_at_rest(start_value);
      gen_chunk(stream, 2, 0, 0);
      entry = accept_cycle.size();
      plan_token(gen_q[stream].pop_front());
      wait_stream_taken(stream);
      core_cycles(gap);
      plan_token(gen_q[stream].pop_front());
      wait_stream_taken(stream);
      spacing = accept_cycle[entry + 1] - accept_cycle[entry];
      lost = (spacing - 16) / 2;
      expect_stalls(start_value, lost - 1, lost + 1,
                    $sformatf("on stream %0d, its two literals accepted %0d cycles apart", stream, spacing), end_value);
    endtask

    // The tokens offered on a lone stream with the output held, released
    // `hold` cycles after the last one is accepted
    task stalls_held(int stream, logic [31:0] words [$], int hold, output longint grown);
      logic [31:0] start_value;
      logic [31:0] end_value;

      stalls_at_rest(start_value);
      stall_percent = 100;
      foreach (words[index]) begin
        plan_token(words[index]);
      end
      wait_stream_taken(stream);
      core_cycles(hold);
      stall_percent = 0;
      stalls_at_rest(end_value);
      grown = longint'(end_value - start_value);
    endtask

    // A held output stops a lone stream once the beat register, the lane's
    // line register and both line buffers hold a line each. A chunk with 63
    // bytes ahead of its flush closes the fourth line with its first flush
    // byte, so the other four flush shifts take every credit and the next
    // chunk waits before its first bit. With 64 bytes the flush waits, and
    // with 62 the next chunk stops after its first shift, inside the chunk.
    task held_chunks(int stream, int bytes, output logic [31:0] words [$]);
      gen_sized_chunk(stream, bytes);
      gen_chunk(stream, 12, 0, 0);
      words = gen_q[stream];
      gen_q[stream].delete();
    endtask

    task stall_checks();
      logic [31:0] start_value;
      logic [31:0] end_value;
      logic [31:0] value;
      logic [31:0] words [$];
      longint      grown;
      longint      longer;
      int          top;

      top = streams_present - 1;

      // Waits for a first token, a chunk opened by a no-literal token, the
      // chunk-end flush and clear ahead of a queued chunk, and a CLEAR
      // between chunks
      stalls_at_rest(start_value);
      plan_token({7'd0, 3'd1, 1'b0, 1'b1, 20'(main_random())});
      core_cycles(500);
      gen_chunk(1, 30, 0, 0);
      gen_chunk(1, 30, 0, 0);
      plan_generated();
      wait_drained();
      write_then_read(REG_CLEAR, 32'h2, REG_CLEAR, value);
      gen_chunk(1, 10, 0, 0);
      plan_generated();
      poll_register(REG_CLEAR, 32'h2, 32'h0, "CLEAR busy never fell on stream 1", value);
      expect_stalls(start_value, 0, 0, "on stream 1 outside its chunks", end_value);

      // Token gaps inside a chunk, even and odd
      stalls_gap(0, 300);
      stalls_gap(top, 157);

      // Output held at a chunk boundary, on every stream
      for (int stream = 0; stream < streams_present; stream++) begin
        held_chunks(stream, 63, words);
        stalls_held(stream, words, 1200, grown);
        if (grown != 0) begin
          check_fail($sformatf("STALLS grew by %0d on stream %0d while the next chunk waited before its first bit",
                               grown, stream));
        end
        $display("stalls: %0d lost slots on stream %0d, next chunk held before its first bit", grown, stream);
      end

      // Output held with the flush waiting
      held_chunks(top, 64, words);
      stalls_held(top, words, 1200, grown);
      if (grown != 0) begin
        check_fail($sformatf("STALLS grew by %0d on stream %0d while a flush waited", grown, top));
      end
      $display("stalls: %0d lost slots on stream %0d, flush held", grown, top);

      // Output held inside a chunk. The same tokens held 600 cycles longer
      // lose 300 slots more, within one for the slot phase.
      held_chunks(2, 62, words);
      stalls_held(2, words, 1200, grown);
      stalls_held(2, words, 1800, longer);
      if (grown <= 0 || longer - grown < 299 || longer - grown > 301) begin
        check_fail($sformatf("STALLS grew by %0d and %0d on stream 2 held inside a chunk 1200 and 1800 cycles",
                             grown, longer));
      end
      $display("stalls: %0d and %0d lost slots on stream 2 held inside a chunk 1200 and 1800 cycles",
               grown, longer);
    endtask

    // ========================================================================
    // Ring run
    // ========================================================================
    task test_ring();
      int          top;
      logic [31:0] value;
      logic [31:0] enable_value;
      logic [31:0] flush_count;
      logic [6:0]  unmapped [7];
      logic [6:0]  read_only [5];
      bit          nack;
      int          id;
      int          flushed_before;

      top = streams_present - 1;
      wait_shadow_valid();
      check_config(value);
      expect_register(REG_ENABLE, {24'd0, PRESENT_MASK}, "ENABLE after reset");
      expect_register(REG_ERROR, ERROR_CORE_RESET, "ERROR after reset");

      // Unmapped addresses and read-only registers
      unmapped = '{7'h07, 7'h08, 7'h0F, 7'h20, 7'h3F, 7'h55, 7'h7F};
      foreach (unmapped[index]) begin
        reg_read(unmapped[index], value, nack);
        if (!nack) begin
          check_fail($sformatf("read of unmapped address %02h not nacked", unmapped[index]));
        end
        reg_write(unmapped[index], main_random(), nack);
        if (!nack) begin
          check_fail($sformatf("write to unmapped address %02h not nacked", unmapped[index]));
        end
      end
      read_only = '{REG_STATUS, REG_CONFIG, REG_STALLS, REG_BYTES_LAST + 7'd2, REG_BYTES_TOTAL + 7'd5};
      foreach (read_only[index]) begin
        reg_write(read_only[index], 32'h5A5A_A5A5, nack);
        if (!nack) begin
          check_fail($sformatf("write to read-only register %02h not nacked", read_only[index]));
        end
      end
      check_config(value);
      expect_register(REG_BYTES_TOTAL + 7'd5, 0, "BYTES_TOTAL after a refused write");

      // Packets for other nodes, some of them writes of ENABLE
      ring_passthrough(30);
      id = ring_enqueue(8'h18, {1'b0, REG_ENABLE}, 32'h0);
      id = ring_enqueue(8'h30, {1'b0, REG_ENABLE}, 32'h0);
      id = ring_enqueue(8'hF8, {1'b0, REG_ERROR}, 32'hFFFF_FFFF);
      ring_wait(id);
      expect_register(REG_ENABLE, {24'd0, PRESENT_MASK}, "ENABLE after packets for other nodes");
      expect_register(REG_ERROR, ERROR_CORE_RESET, "ERROR after packets for other nodes");

      // ENABLE read-modify-write, each write read back in the next packet
      read_ok(REG_ENABLE, enable_value);
      write_then_read(REG_ENABLE, enable_value & ~(32'h1 << top), REG_ENABLE, value);
      if (value !== (enable_value & ~(32'h1 << top))) begin
        check_fail($sformatf("ENABLE read right after writing %08h returns %08h",
                             enable_value & ~(32'h1 << top), value));
      end
      write_then_read(REG_ENABLE, enable_value, REG_ENABLE, value);
      if (value !== enable_value) begin
        check_fail($sformatf("ENABLE read right after writing %08h returns %08h", enable_value, value));
      end

      // Counters read while coding runs
      keep_history = 1'b1;
      gen_mixed(PRESENT_MASK >> 2, 6, 120);
      plan_generated();
      for (int number = 0; number < 40; number++) begin
        check_bytes_total(main_range(0, streams_present - 3));
        if (number % 8 == 0) begin
          ring_passthrough(main_range(1, 3), 1'b0);
        end
      end

      // FLUSH of an open chunk on the second highest stream
      flushed_before = chunks_seen[top - 1];
      gen_chunk(top - 1, 30, 0);
      void'(gen_q[top - 1].pop_back());
      plan_generated();
      wait_stream_taken(top - 1);
      write_then_read(REG_FLUSH, 32'h1 << (top - 1), REG_FLUSH, value);
      if (!value[top - 1]) begin
        check_fail($sformatf("FLUSH busy not visible in the packet after the write (%08h)", value));
      end
      model_flush(top - 1);
      poll_register(REG_FLUSH, 32'h1 << (top - 1), 32'h0, "FLUSH busy never fell", value);
      if (chunks_seen[top - 1] != flushed_before + 1) begin
        check_fail("FLUSH busy fell before the flushed chunk's tlast beat was sent");
      end
      read_ok(REG_BYTES_LAST + 7'(top - 1), flush_count);
      if (longint'(flush_count) != last_chunk_bytes[top - 1]) begin
        check_fail($sformatf("BYTES_LAST of stream %0d reads %0d after FLUSH, the chunk had %0d bytes",
                             top - 1, flush_count, last_chunk_bytes[top - 1]));
      end

      // CLEAR busy
      write_then_read(REG_CLEAR, 32'h1 << top, REG_CLEAR, value);
      if (!value[top]) begin
        check_fail($sformatf("CLEAR busy not visible in the packet after the write (%08h)", value));
      end
      poll_register(REG_CLEAR, 32'h1 << top, 32'h0, "CLEAR busy never fell", value);

      for (int number = 0; number < 10; number++) begin
        check_bytes_total(main_range(0, streams_present - 3));
      end
      wait_drained();

      // Counters at rest
      for (int stream = 0; stream < streams_present; stream++) begin
        expect_register(REG_BYTES_TOTAL + 7'(stream), 32'(bytes_seen[stream]),
                        $sformatf("BYTES_TOTAL of stream %0d at rest", stream));
        expect_register(REG_BYTES_LAST + 7'(stream), 32'(last_chunk_bytes[stream]),
                        $sformatf("BYTES_LAST of stream %0d at rest", stream));
      end
      read_ok(REG_STALLS, value);
      $display("ring: %0d BYTES_TOTAL reads during coding, the oldest %0.1f ring cycles out of date",
               counts_read, oldest_count_ns / RING_PERIOD_NS);
      $display("ring: STALLS reads %0d after the traffic", value);
      expect_error_clean("ERROR after the ring tests");

      // Added to this run, since the sign-off allows twelve runs. The ring
      // reset run clears ERROR bit 16, which these items expect set.
      wait_drained();
      test_clear_chunk_end();
      wait_drained();
      test_ring_reset_command();
    endtask

    // ========================================================================
    // Core reset run
    // ========================================================================
    task test_core_reset();
      logic [31:0] value;
      logic [7:0]  disabled_mask;
      int          victim;
      int          idle_stream;
      int          requests [4];
      int          release_id;
      longint      accepted_at_rise;
      bit          nack;

      victim = streams_present - 1;
      idle_stream = streams_present - 2;
      disabled_mask = PRESENT_MASK & ~(8'h1 << victim);

      wait_shadow_valid();
      write_ok(REG_ENABLE, {24'd0, disabled_mask});
      poll_register(REG_STATUS, 32'h1 << (24 + victim), 32'h0,
                    "disabled stream still shows its next chunk enabled", value);
      plan_enable[victim] = 1'b0;

      // Traffic on every stream, the idle stream with one short chunk only
      for (int stream = 0; stream < streams_present; stream++) begin
        if (stream == idle_stream) begin
          gen_chunk(stream, 10, 0);
        end else begin
          for (int number = 0; number < 4; number++) begin
            gen_chunk(stream, main_range(40, 160), main_range(0, 1));
          end
        end
      end
      plan_generated(1'b1);
      poll_register(REG_ERROR, 32'h1 << victim, 32'h1 << victim,
                    "token for a disabled stream did not set ERROR", value);
      while (chunks_seen[idle_stream] == 0) begin
        ring_cycles(1);
      end
      poll_register(REG_BYTES_LAST + 7'(idle_stream), 32'hFFFF_FFFF, 32'(last_chunk_bytes[idle_stream]),
                    "BYTES_LAST of the idle stream before the core reset", value, 20);
      core_cycles(800);
      if (bytes_seen[0] == 0 || tok_q.size() == 0) begin
        check_fail("core_reset: traffic not under way when the reset comes");
      end
      ring_passthrough(2, 1'b0);

      // Core reset in mid-traffic
      @(posedge ring_clk);
      rst_n_want = 1'b0;
      while (!core_reset_taken) begin
        @(posedge clk);
      end
      plan_restart();
      ring_cycles(4);

      // Requests while the core is in reset, among packets for other nodes
      requests[0] = ring_enqueue(8'h10, {1'b0, REG_ENABLE}, 32'h0);
      ring_passthrough(2, 1'b0);
      requests[1] = ring_enqueue(8'h00, {1'b0, REG_ENABLE}, main_random());
      requests[2] = ring_enqueue(8'h10, {1'b0, REG_FLUSH}, 32'hFF);
      ring_passthrough(1, 1'b0);
      requests[3] = ring_enqueue(8'h00, {1'b0, REG_BYTES_TOTAL}, main_random());
      ring_wait(requests[3]);
      foreach (requests[index]) begin
        if (!pkt_nack[requests[index] % PACKETS]) begin
          check_fail($sformatf("request %0d made while the core is in reset not nacked", index));
        end
      end
      reg_read(REG_CONFIG, value, nack);
      if (nack || value !== config_expected) begin
        check_fail($sformatf("CONFIG during the core reset: %08h, nack %0b", value, nack));
      end
      if (rst_n) begin
        fatal("core_reset: reset ended before the requests were made");
      end

      // New traffic, held until the release so that its first token is
      // offered in the first cycle after rst_n rises
      for (int stream = 0; stream < streams_present; stream++) begin
        if (stream != idle_stream) begin
          gen_chunk(stream, main_range(20, 80), main_range(0, 1));
        end
      end
      plan_generated(1'b1);

      // Release between the header and the address byte of a read
      @(posedge ring_clk);
      release_id = ring_enqueue(8'h00, {1'b0, REG_ENABLE}, main_random());
      @(posedge ring_clk);
      rst_n_want = 1'b1;
      accepted_at_rise = tokens_accepted;
      ring_wait(release_id);
      // The header is taken half a ring cycle after it is driven, the address
      // byte one ring cycle later.
      if (core_rise_time <= pkt_header_time[release_id % PACKETS] + RING_PERIOD_NS / 2.0
          || core_rise_time >= pkt_header_time[release_id % PACKETS] + RING_PERIOD_NS * 1.5) begin
        check_fail("core_reset: rst_n did not rise between the header and the address byte of the read");
      end
      if (!pkt_nack[release_id % PACKETS]) begin
        check_fail("read with its address in the first ring cycle after the core reset not nacked");
      end
      if (!offered_at_rise) begin
        check_fail("core_reset: no token offered in the first cycle after the release");
      end

      // Post-reset values
      wait_shadow_valid();
      expect_register(REG_ENABLE, {24'd0, PRESENT_MASK}, "ENABLE after the core reset");
      expect_register(REG_ERROR, ERROR_CORE_RESET, "ERROR after the core reset");
      expect_register(REG_BYTES_TOTAL + 7'(idle_stream), 0, "BYTES_TOTAL of an idle stream after the core reset");
      expect_register(REG_BYTES_LAST + 7'(idle_stream), 0, "BYTES_LAST of an idle stream after the core reset");
      wait_drained();
      if (tokens_accepted == accepted_at_rise) begin
        check_fail("no token accepted after the core reset");
      end
      for (int stream = 0; stream < streams_present; stream++) begin
        expect_register(REG_BYTES_TOTAL + 7'(stream), 32'(bytes_seen[stream]),
                        $sformatf("BYTES_TOTAL of stream %0d after the core reset", stream));
      end

      // Added to this run, since the sign-off allows twelve runs
      wait_drained();
      test_core_reset_intake();
    endtask

    // ========================================================================
    // Ring reset run
    // ========================================================================
    // Ring reset released `delay` idle cycles ahead of two CONFIG reads
    task ring_release(input int delay, output int first_id, output int second_id);
      @(posedge ring_clk);
      ring_rst_want = 1'b0;
      ring_cycles(6);
      ring_hold = 1'b1;
      first_id  = ring_enqueue(8'h00, {1'b0, REG_CONFIG}, main_random());
      second_id = ring_enqueue(8'h00, {1'b0, REG_CONFIG}, main_random());
      @(posedge ring_clk);
      ring_rst_want = 1'b1;
      ring_cycles(delay);
      ring_hold = 1'b0;
      ring_wait(second_id);
      if (pkt_rcycle[first_id % PACKETS] != ring_rise_rcycle + delay) begin
        fatal($sformatf("ring_reset: first header driven %0d cycles after the release, not %0d",
                        pkt_rcycle[first_id % PACKETS] - ring_rise_rcycle, delay));
      end
    endtask

    task test_ring_reset();
      logic [31:0] value;
      logic [31:0] enable_value;
      int          first_id;
      int          second_id;
      int          third_id;
      int          id;
      int          nacks;
      longint      first_value_rcycle;
      bit          nack;
      bit          answered;

      wait_shadow_valid();
      enable_value = {24'd0, PRESENT_MASK & ~(8'h1 << (streams_present - 1))};
      write_ok(REG_ENABLE, enable_value);
      write_ok(REG_ERROR, ERROR_CORE_RESET);
      poll_register(REG_STATUS, 32'h1 << (23 + streams_present), 32'h0,
                    "disabled stream still shows its next chunk enabled", value);
      poll_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR not cleared", value);

      gen_mixed(enable_value[7:0], 5, 150);
      plan_generated();
      core_cycles(1500);
      if (bytes_seen[0] + bytes_seen[1] + bytes_seen[2] == 0) begin
        check_fail("ring_reset: no beats before the ring reset");
      end

      // Ring reset, with the packets sent during it ignored
      @(posedge ring_clk);
      ring_rst_want = 1'b0;
      ring_cycles(4);
      id = ring_enqueue(8'h10, {1'b0, REG_ENABLE}, 32'h0);
      id = ring_enqueue(8'h00, {1'b0, REG_CONFIG}, main_random());
      ring_wait(id);
      if (pkt_forwarded[id % PACKETS] != 0 || pkt_forwarded[(id - 1) % PACKETS] != 0) begin
        check_fail("ring node forwarded bytes during a ring reset");
      end

      // Release with a read header in the first ring cycle after it, then
      // a core-side read and CONFIG in the packets that follow at once
      ring_hold = 1'b1;
      first_id  = ring_enqueue(8'h00, {1'b0, REG_CONFIG}, main_random());
      second_id = ring_enqueue(8'h00, {1'b0, REG_ENABLE}, main_random());
      third_id  = ring_enqueue(8'h00, {1'b0, REG_CONFIG}, main_random());
      @(posedge ring_clk);
      ring_rst_want = 1'b1;
      ring_hold = 1'b0;
      ring_wait(third_id);
      if (pkt_rcycle[first_id % PACKETS] != ring_rise_rcycle) begin
        fatal("ring_reset: the first header was not driven with the release");
      end
      if (!pkt_dropped[first_id % PACKETS] || pkt_forwarded[first_id % PACKETS] != 0) begin
        check_fail($sformatf("CONFIG read with its header at the release not dropped whole (%0d bytes forwarded)",
                             pkt_forwarded[first_id % PACKETS]));
      end
      if (pkt_dropped[third_id % PACKETS] || pkt_nack[third_id % PACKETS]
          || packet_data(third_id) !== config_expected) begin
        check_fail($sformatf("CONFIG read right after the ring reset: %08h, nack %0b, dropped %0b",
                             packet_data(third_id), pkt_nack[third_id % PACKETS], pkt_dropped[third_id % PACKETS]));
      end

      // Core-side reads answer nack until the first status word, then values
      nacks = 0;
      answered = 1'b0;
      first_value_rcycle = 0;
      for (int attempt = 0; attempt < 20; attempt++) begin
        if (attempt == 0) begin
          nack = pkt_nack[second_id % PACKETS];
          value = packet_data(second_id);
          if (pkt_dropped[second_id % PACKETS]) begin
            check_fail("ENABLE read in the second packet after the ring reset was not forwarded");
          end
        end else begin
          reg_read(REG_ENABLE, value, nack);
        end
        if (nack && answered) begin
          check_fail("ENABLE read nacked again after the shadows were valid");
        end else if (nack) begin
          nacks++;
        end else begin
          if (!answered) begin
            first_value_rcycle = (attempt == 0) ? pkt_rcycle[second_id % PACKETS] + 1 : rcycle;
          end
          answered = 1'b1;
          if (value !== enable_value) begin
            check_fail($sformatf("ENABLE after the ring reset reads %08h, the core holds %08h", value, enable_value));
          end
        end
      end
      if (!answered || first_value_rcycle - ring_rise_rcycle > 64 + 16) begin
        check_fail($sformatf("core-side registers answered first %0d ring cycles after the ring reset",
                             first_value_rcycle - ring_rise_rcycle));
      end
      $display("ring_reset: %0d nacked reads, first value %0d ring cycles after the release",
               nacks, first_value_rcycle - ring_rise_rcycle);
      expect_register(REG_ERROR, 32'h0, "ERROR after a ring reset");
      expect_register(REG_CLEAR, 32'h0, "CLEAR after a ring reset");
      expect_register(REG_FLUSH, 32'h0, "FLUSH after a ring reset");

      // Releases with the first header 1, 2 and 3 cycles after ring_rst_n
      // rises. The last is the first cycle that the node serves.
      for (int delay = 1; delay <= RING_RELEASE_DROP; delay++) begin
        ring_release(delay, first_id, second_id);
        if (delay < RING_RELEASE_DROP
            && (!pkt_dropped[first_id % PACKETS] || pkt_forwarded[first_id % PACKETS] != 0)) begin
          check_fail($sformatf("CONFIG read with its header %0d cycles after the release not dropped whole", delay));
        end
        if (delay == RING_RELEASE_DROP && (pkt_dropped[first_id % PACKETS] || pkt_nack[first_id % PACKETS]
                                           || packet_data(first_id) !== config_expected)) begin
          check_fail($sformatf("CONFIG read with its header %0d cycles after the release: %08h, nack %0b, dropped %0b",
                               delay, packet_data(first_id), pkt_nack[first_id % PACKETS],
                               pkt_dropped[first_id % PACKETS]));
        end
        if (pkt_dropped[second_id % PACKETS] || pkt_nack[second_id % PACKETS]
            || packet_data(second_id) !== config_expected) begin
          check_fail($sformatf("CONFIG read after a release with %0d idle cycles: %08h, nack %0b, dropped %0b",
                               delay, packet_data(second_id), pkt_nack[second_id % PACKETS],
                               pkt_dropped[second_id % PACKETS]));
        end
      end
      $display("ring_reset: headers in the first %0d cycles after a release dropped, the next served",
               RING_RELEASE_DROP);
      wait_shadow_valid();
      expect_register(REG_ENABLE, enable_value, "ENABLE after four ring resets");

      wait_drained();
      keep_history = 1'b0;
      for (int stream = 0; stream < streams_present; stream++) begin
        expect_register(REG_BYTES_TOTAL + 7'(stream), 32'(bytes_seen[stream]),
                        $sformatf("BYTES_TOTAL of stream %0d after the ring reset", stream));
      end
    endtask

    // ========================================================================
    // Enable run
    // ========================================================================
    task test_enable();
      int          top;
      logic [7:0]  spare_mask;
      logic [31:0] value;
      logic [31:0] config_value;
      logic [31:0] enable_value;
      logic [31:0] written;
      logic [31:0] tail [$];
      int          stream;

      stream = 3;
      top = streams_present - 1;
      spare_mask = 8'h3 << (top - 1);
      wait_shadow_valid();
      check_config(config_value);
      write_then_read(REG_ERROR, ERROR_CORE_RESET, REG_ERROR, value);
      if (value !== 32'h0) begin
        check_fail($sformatf("ERROR read right after its W1C reads %08h", value));
      end

      // Chunk A, disabled while open among other traffic, is still coded whole
      gen_mixed(PRESENT_MASK & ~8'h08 & ~spare_mask, 4, 120);
      gen_chunk(stream, 60, 0);
      tail.push_back(gen_q[stream].pop_back());
      plan_generated();
      wait_stream_taken(stream);
      enable_value = {24'd0, PRESENT_MASK & ~(8'h1 << stream)};
      write_then_read(REG_ENABLE, enable_value, REG_ENABLE, value);
      if (value !== enable_value) begin
        check_fail($sformatf("ENABLE read right after writing %08h returns %08h", enable_value, value));
      end
      ring_cycles(24);
      plan_token(tail.pop_front());
      plan_enable[stream] = 1'b0;
      poll_register(REG_STATUS, (32'h1 << (24 + stream)) | (32'h1 << stream), 32'h0,
                    "stream 3 still shows its next chunk enabled", value);

      // Chunk B, started disabled and enabled midway, is dropped whole
      gen_chunk(stream, 50, 0);
      for (int number = 0; number < 25; number++) begin
        tail.push_back(gen_q[stream].pop_back());
      end
      plan_generated();
      wait_stream_taken(stream);
      poll_register(REG_ERROR, 32'h1 << stream, 32'h1 << stream, "dropped token did not set ERROR", value);
      poll_register(REG_STATUS, (32'h1 << (24 + stream)) | (32'h1 << stream), 32'h1 << stream,
                    "dropped chunk not shown open and disabled", value);
      write_then_read(REG_ENABLE, {24'd0, PRESENT_MASK}, REG_ENABLE, value);
      if (value !== {24'd0, PRESENT_MASK}) begin
        check_fail($sformatf("ENABLE read right after enabling returns %08h", value));
      end
      plan_enable[stream] = 1'b1;
      ring_cycles(24);
      while (tail.size() != 0) begin
        plan_token(tail.pop_back());
      end
      poll_register(REG_STATUS, (32'h1 << (24 + stream)) | (32'h1 << stream), 32'h1 << (24 + stream),
                    "stream 3 not enabled for its next chunk", value);

      // Chunk C is coded, and ERROR is cleared by W1C
      gen_chunk(stream, 40, 1);
      plan_generated();
      write_then_read(REG_ERROR, 32'h1 << stream, REG_ERROR, value);
      if (value[stream]) begin
        check_fail($sformatf("ERROR bit %0d still set in the read right after its W1C (%08h)", stream, value));
      end
      ring_cycles(80);
      expect_register(REG_ERROR, 32'h0, "ERROR a while after its W1C");

      // Every ENABLE bit written and read back at once and later, with no
      // traffic, then every ERROR bit set by a drop and cleared the same way
      wait_drained();
      for (int delay = 0; delay < 24; delay += 2) begin
        written = {24'd0, 8'(main_random()) & PRESENT_MASK};
        write_then_read(REG_ENABLE, written, REG_ENABLE, value);
        if (value !== written) begin
          check_fail($sformatf("ENABLE read right after writing %08h returns %08h", written, value));
        end
        ring_cycles(delay);
        expect_register(REG_ENABLE, written, $sformatf("ENABLE %0d ring cycles after writing %08h", delay, written));
      end
      write_ok(REG_ENABLE, 32'h0);
      poll_register(REG_STATUS, 32'hFF00_0000, 32'h0, "streams still enabled for their next chunk", value);
      for (int number = 0; number < 8; number++) begin
        plan_enable[number] = 1'b0;
      end
      for (int round = 0; round < 4; round++) begin
        for (int number = 0; number < streams_present; number++) begin
          gen_chunk(number, 0, 2);
        end
        plan_generated();
        wait_tokens_taken();
        poll_register(REG_ERROR, 32'hFF, {24'd0, PRESENT_MASK},
                      "empty chunks of disabled streams did not set ERROR", value);
        written = {24'd0, 8'(main_random())};
        write_then_read(REG_ERROR, written, REG_ERROR, value);
        if (value[7:0] !== (PRESENT_MASK & ~written[7:0])) begin
          check_fail($sformatf("ERROR read right after a W1C of %02h reads %08h", written[7:0], value));
        end
        ring_cycles(8 * round);
        expect_register(REG_ERROR, {24'd0, PRESENT_MASK & ~written[7:0]},
                        $sformatf("ERROR %0d ring cycles after a W1C", 8 * round));
        write_ok(REG_ERROR, 32'hFF);
      end
      write_ok(REG_ENABLE, {24'd0, PRESENT_MASK});
      poll_register(REG_STATUS, 32'hFF00_0000, {PRESENT_MASK, 24'd0}, "streams not enabled again", value);
      for (int number = 0; number < 8; number++) begin
        plan_enable[number] = 1'b1;
      end

      // Write followed by reads at every phase of the status words
      for (int delay = 0; delay < 40; delay += 3) begin
        written = {24'd0, PRESENT_MASK & ~(8'h1 << top) & ((delay % 2 == 1) ? ~(8'h1 << (top - 1)) : 8'hFF)};
        write_then_read(REG_ENABLE, written, REG_ENABLE, value);
        if (value !== written) begin
          check_fail($sformatf("ENABLE read right after writing %08h returns %08h", written, value));
        end
        ring_cycles(delay);
        expect_register(REG_ENABLE, written, $sformatf("ENABLE %0d ring cycles after its write", delay));
      end
      poll_register(REG_STATUS, 32'h1 << (24 + top), 32'h0, "highest stream still enabled for its next chunk", value);
      plan_enable[top] = 1'b0;
      for (int delay = 0; delay < 40; delay += 5) begin
        gen_chunk(top, 2, 0);
        plan_generated();
        wait_stream_taken(top);
        poll_register(REG_ERROR, 32'h1 << top, 32'h1 << top, "token for the disabled stream did not set ERROR", value);
        ring_cycles(delay);
        write_then_read(REG_ERROR, 32'h1 << top, REG_ERROR, value);
        if (value !== 32'h0) begin
          check_fail($sformatf("ERROR read right after its W1C reads %08h", value));
        end
        ring_cycles(delay);
        expect_register(REG_ERROR, 32'h0, $sformatf("ERROR %0d ring cycles after its W1C", delay));
      end
      write_ok(REG_ENABLE, {24'd0, PRESENT_MASK});
      poll_register(REG_STATUS, 32'(spare_mask) << 24, 32'(spare_mask) << 24, "spare streams not enabled again", value);
      plan_enable[top] = 1'b1;

      // Streams that LANES leaves out
      if (config_value[7:0] == 8'd4) begin
        $display("enable: CONFIG LANES is 4, so no TDEST value names an absent stream; all eight must code");
        for (int number = 0; number < 8; number++) begin
          gen_chunk(number, 3, 0);
        end
        plan_generated();
        wait_drained();
        for (int number = 0; number < 8; number++) begin
          if (chunks_seen[number] == 0) begin
            check_fail($sformatf("stream %0d gave no chunk", number));
          end
        end
        expect_register(REG_ERROR, 32'h0, "ERROR after chunks on all eight streams");
      end else begin
        $display("enable: CONFIG LANES is %0d, tokens for streams %0d to 7 must be dropped",
                 config_value[7:0], 2 * config_value[7:0]);
        for (int number = 0; number < 8; number++) begin
          gen_chunk(number, 3, 0);
        end
        plan_generated();
        wait_drained();
        write_ok(REG_ENABLE, 32'hFF);
        expect_register(REG_ENABLE, {24'd0, PRESENT_MASK}, "ENABLE with absent streams after writing FF");
        poll_register(REG_ERROR, 32'hFF, {24'd0, ~PRESENT_MASK}, "tokens for absent streams not flagged", value);
      end
      wait_drained();
      poison_drops();
    endtask

    // Poisoned tokens to enabled, disabled and absent streams. The plan
    // follows the version under test, so in version 0x0100 the same tokens
    // show that bit 63 changes nothing.
    task poison_drops();
      logic [31:0] value;
      int          stream;
      int          planned;
      int          seen;
      int          expected;

      stream = 2;
      wait_drained();
      write_ok(REG_ERROR, 32'hFFFF_FFFF);
      clear_flagged();
      settled_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR before the poisoned tokens");

      // Open chunk ended by a poisoned plain literal without tlast
      gen_chunk(stream, 20, 0);
      void'(gen_q[stream].pop_back());
      plan_generated();
      wait_stream_taken(stream);
      settled_register(REG_STATUS, 32'h1 << stream, 32'h1 << stream, "chunk open before the poisoned token");
      plan_token(poison_word(stream, 0, 1'b0));
      wait_stream_taken(stream);
      expect_stream_state(stream, "after a poisoned literal without tlast");
      close_open_chunks();
      wait_drained();

      // Poisoned first token without tlast, an empty chunk
      plan_token(poison_word(stream, 2, 1'b0));
      wait_stream_taken(stream);
      expect_stream_state(stream, "after a poisoned first token");
      if (poison_version && last_chunk_bytes[stream] != 5) begin
        check_fail($sformatf("stream %0d: poisoned first token gave a chunk of %0d bytes, not 5",
                             stream, last_chunk_bytes[stream]));
      end
      close_open_chunks();
      wait_drained();

      // Disabled chunk ended by a poisoned matched literal, then the stream
      // enabled and its next chunk coded whole
      for (int last = 0; last < 2; last++) begin
        write_ok(REG_ENABLE, {24'd0, PRESENT_MASK & ~(8'h1 << stream)});
        poll_register(REG_STATUS, 32'h1 << (24 + stream), 32'h0, "stream 2 still enabled for its next chunk", value);
        plan_enable[stream] = 1'b0;
        gen_chunk(stream, 15, 0);
        void'(gen_q[stream].pop_back());
        plan_generated();
        plan_token(poison_word(stream, 1, last[0]));
        wait_stream_taken(stream);
        expect_stream_state(stream, $sformatf("after a poisoned token (tlast %0d) to a disabled chunk", last));

        // Version 0x0100 keeps the disabled chunk open without tlast, so the
        // next chunk is dropped with it
        expected = (poison_version || last == 1) ? 1 : 0;
        write_ok(REG_ENABLE, {24'd0, PRESENT_MASK});
        plan_enable[stream] = 1'b1;
        poll_register(REG_STATUS, 32'h1 << (24 + stream), plan_open[stream] ? 32'h0 : 32'h1 << (24 + stream),
                      "chunk-enabled bit of stream 2 after enabling", value);
        planned = plan_chunk_hash[stream].size();
        seen = chunks_seen[stream];
        gen_chunk(stream, 30, 0);
        plan_generated();
        wait_drained();
        planned = plan_chunk_hash[stream].size() - planned;
        if (chunks_seen[stream] - seen != expected || planned != expected) begin
          check_fail($sformatf("stream %0d: %0d chunks after enabling (%0d planned), expected %0d", stream,
                               chunks_seen[stream] - seen, planned, expected));
        end
        expect_stream_state(stream, "after the chunk that follows the enable");
        $display("poison: bit 63 token (tlast %0d) to a disabled chunk, %0d chunks coded after enabling",
                 last, planned);
      end

      // Streams 6 and 7 end open chunks with poisoned tokens while every
      // present stream has a chunk open, which must not end
      for (int number = 0; number < streams_present; number++) begin
        gen_chunk(number, 4, 0);
        void'(gen_q[number].pop_back());
      end
      plan_generated();
      for (int number = 6; number < 8; number++) begin
        gen_chunk(number, 5, 0);
        void'(gen_q[number].pop_back());
        gen_q[number].push_back(poison_word(number, number - 6, number == 6));
      end
      plan_generated();
      for (int number = 0; number < streams_present; number++) begin
        gen_chunk(number, 6, 0);
      end
      plan_generated();
      wait_tokens_taken();
      close_open_chunks();
      wait_drained();
      settled_register(REG_STATUS, 32'hFF, 32'h0, "open chunks after poisoned tokens to streams 6 and 7");
      settled_register(REG_ERROR, 32'hFF, {24'd0, flagged_mask()}, "ERROR after poisoned tokens to streams 6 and 7");

      // Every ERROR bit cleared by W1C
      write_then_read(REG_ERROR, 32'hFFFF_FFFF, REG_ERROR, value);
      if (value !== 32'h0) begin
        check_fail($sformatf("ERROR read right after its W1C of every bit reads %08h", value));
      end
      clear_flagged();
      settled_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after clearing the poisoned tokens' bits");
    endtask

    // ========================================================================
    // Backpressure run
    // ========================================================================
    task test_backpressure();
      stall_percent = 40;
      gap_percent = 30;
      run_case("lz_mixed");

      gen_mixed(PRESENT_MASK, 6, 60);
      plan_generated();
      wait_drained();

      stall_percent = 90;
      gap_percent = 0;
      gen_mixed(PRESENT_MASK, 3, 200);
      plan_generated();
      core_cycles(3000);
      stall_percent = 20;
      gap_percent = 60;
      wait_drained();

      // Output held for long spells, so that every stream fills both of its
      // line buffers, with short chunks ending in either of them
      gap_percent = 0;
      gen_mixed(PRESENT_MASK, 8, 40);
      plan_generated();
      for (int spell = 0; spell < 6; spell++) begin
        stall_percent = 100;
        core_cycles(1200);
        stall_percent = 97;
        core_cycles(400);
      end
      stall_percent = 0;
      wait_drained();
      expect_error_clean("ERROR after backpressure");
      poison_full_fifo();
    endtask

    // A poisoned token on stream 1 with its token FIFO full, the output held
    // so that the lane stalls and the intake fills behind it. The first pass
    // finds how many tokens the block then takes and offers the poisoned
    // token at the port while s_tok_tready is low. The second offers one
    // token fewer of the same chunk ahead of it, so that it waits for a
    // credit inside the intake.
    task poison_full_fifo();
      logic [31:0] probe [$];
      int          stream;
      int          capacity;
      int          held;
      string       where;

      stream = 1;
      gap_percent = 0;
      wait_drained();
      gen_chunk(stream, 400, 0);
      probe = gen_q[stream];
      gen_q[stream].delete();
      for (int pass = 0; pass < 2; pass++) begin
        stall_percent = 100;
        if (pass == 0) begin
          capacity = 0;
          held = 0;
          while (held < 300 && capacity < 399) begin
            plan_token(probe[capacity]);
            capacity++;
            wait_stream_taken(stream);
            held = 0;
            while (held < 300 && !s_tok_tready) begin
              core_cycles(1);
              held++;
            end
          end
          if (held < 300) begin
            fatal("poison: the intake never filled with the output held");
          end
          plan_token(poison_word(stream, 0, 1'b0));
          where = "held at the port";
          core_cycles(200);
          if (accepted_tokens[stream] == planned_tokens[stream]) begin
            check_fail("poison: poisoned token taken while the intake was full");
          end
        end else begin
          for (int index = 0; index < capacity - 1; index++) begin
            plan_token(probe[index]);
          end
          plan_token(poison_word(stream, 1, 1'b1));
          where = "waiting inside the intake";
          wait_stream_taken(stream);
          held = 0;
          while (held < 300 && !s_tok_tready) begin
            core_cycles(1);
            held++;
          end
          if (held < 300) begin
            check_fail("poison: intake not full with the poisoned token inside it");
          end
        end
        $display("poison: pass %0d, %0d tokens fill the intake, poisoned token %s", pass, capacity, where);
        stall_percent = 0;
        wait_stream_taken(stream);
        expect_stream_state(stream, $sformatf("after a poisoned token behind a full FIFO (pass %0d)", pass));
        close_open_chunks();
        wait_drained();
      end
      expect_error_clean("ERROR after poisoned tokens behind a full FIFO");
    endtask

    // ========================================================================
    // Flush run
    // ========================================================================
    // A held output (stall_percent 100) is released release_after ring
    // cycles after the write.
    task flush_and_wait(logic [7:0] mask, int position = -1, int release_after = 0);
      logic [31:0] value;
      bit          had_open [8];
      int          earlier  [8];
      longint      start;

      for (int stream = 0; stream < 8; stream++) begin
        if (mask[stream]) begin
          wait_stream_taken(stream);
        end
        had_open[stream] = plan_open[stream] && !plan_dropping[stream] && mask[stream] && stream < streams_present;
        if (position < 0) begin
          earlier[stream] = chunks_seen[stream];
          foreach (expect_q[stream][index]) begin
            earlier[stream] += int'(expect_q[stream][index][8]);
          end
          if (mask[stream]) begin
            model_flush(stream);
          end
        end else begin
          earlier[stream] = case_chunks_before(stream, position);
        end
      end

      write_then_read(REG_FLUSH, {24'd0, mask}, REG_FLUSH, value);
      if (release_after > 0) begin
        ring_cycles(release_after);
        stall_percent = 0;
      end
      for (int stream = 0; stream < 8; stream++) begin
        if (had_open[stream] && !value[stream]) begin
          check_fail($sformatf("stream %0d: FLUSH busy not visible in the packet after the write (%08h)",
                               stream, value));
        end
      end
      poll_register(REG_FLUSH, {24'd0, mask & PRESENT_MASK}, 32'h0, "FLUSH busy never fell", value);

      // Busy falls only once the flushed chunk's tlast beat is out and counted
      for (int stream = 0; stream < 8; stream++) begin
        if (had_open[stream]) begin
          if (chunks_seen[stream] != earlier[stream] + 1) begin
            check_fail($sformatf("stream %0d: FLUSH busy fell with %0d chunks out, expected %0d with the flushed one",
                                 stream, chunks_seen[stream], earlier[stream] + 1));
          end
          expect_register(REG_BYTES_LAST + 7'(stream), 32'(last_chunk_bytes[stream]),
                          $sformatf("BYTES_LAST of stream %0d when FLUSH busy falls", stream));
        end
      end

      // Streams with nothing to flush give no chunk and keep BYTES_LAST
      start = cycle;
      for (int stream = 0; stream < streams_present; stream++) begin
        if (mask[stream] && !had_open[stream]) begin
          while (chunks_seen[stream] < earlier[stream]) begin
            ring_cycles(1);
            if (cycle - start > 40000) begin
              fatal($sformatf("stream %0d: chunks before the FLUSH never came out", stream));
            end
          end
          core_cycles(300);
          if (chunks_seen[stream] != earlier[stream]) begin
            check_fail($sformatf("stream %0d: FLUSH with no open chunk changed the chunk count to %0d from %0d",
                                 stream, chunks_seen[stream], earlier[stream]));
          end
          poll_register(REG_BYTES_LAST + 7'(stream), 32'hFFFF_FFFF, 32'(last_chunk_bytes[stream]),
                        $sformatf("BYTES_LAST of stream %0d after a FLUSH with nothing open", stream), value, 20);
        end
      end
    endtask

    // Chunks of a stream that end before a case's token line, and whether one
    // is open there
    function void case_state_before(int stream, int position, output int count, output bit open);
      count = 0;
      open = 1'b0;
      for (int line = 0; line <= position; line++) begin
        for (int number = 0; number < case_commands; number++) begin
          if (int'(case_cmd[number][15:0]) == line && line < position && case_cmd[number][16 + stream] && open) begin
            count++;
            open = 1'b0;
          end
        end
        if (line < position && int'(case_tok[line][24:22]) == stream) begin
          count += int'(case_tok[line][21]);
          open = !case_tok[line][21];
        end
      end
    endfunction

    function int case_chunks_before(int stream, int position);
      int count;
      bit open;

      case_state_before(stream, position, count, open);
      return count;
    endfunction

    function bit case_open_before(int stream, int position);
      int count;
      bit open;

      case_state_before(stream, position, count, open);
      return open;
    endfunction

    // Stream 1 offers a chunk that the held intake cannot take (waiting of its
    // ten tokens stay out), then the stream's open chunk is flushed and the
    // output released
    task skid_flush(int stream, string where, int waiting);
      logic [31:0] value;

      gen_chunk(1, 10, 0);
      plan_generated();
      core_cycles(50);
      if (accepted_tokens[1] + waiting != planned_tokens[1] || accepted_tokens[stream] != planned_tokens[stream]
          || !s_tok_tvalid || s_tok_tready) begin
        check_fail($sformatf("flush: intake not held with stream %0d in %s", stream, where));
      end
      model_flush(stream);
      write_then_read(REG_FLUSH, 32'h1 << stream, REG_FLUSH, value);
      if (!value[stream]) begin
        check_fail($sformatf("stream %0d: FLUSH busy not visible in the packet after the write", stream));
      end
      ring_cycles(20);
      stall_percent = 0;
      poll_register(REG_FLUSH, 32'h1 << stream, 32'h0,
                    $sformatf("FLUSH busy never fell with stream %0d in %s", stream, where), value);
      wait_stream_taken(1);
      wait_stream_out(stream);
      expect_register(REG_BYTES_LAST + 7'(stream), 32'(last_chunk_bytes[stream]),
                      $sformatf("BYTES_LAST of stream %0d after FLUSH with the stream in %s", stream, where));
    endtask

    task test_flush();
      logic [31:0] value;
      logic [31:0] head [$];
      logic [31:0] skid_probe [$];
      logic [31:0] word;
      int          command;
      int          held;
      int          capacity;
      int          stream;

      wait_shadow_valid();

      // Case with its FLUSH commands
      load_case("flush", 1'b1);
      plan_case(1'b0);
      command = 0;
      for (int position = 0; position <= case_tokens; position++) begin
        while (command < case_commands && int'(case_cmd[command][15:0]) == position) begin
          wait_tokens_taken();
          for (int stream = 0; stream < 8; stream++) begin
            plan_open[stream] = case_open_before(stream, position);
            plan_dropping[stream] = 1'b0;
          end
          flush_and_wait(case_cmd[command][23:16], position);
          command++;
        end
        if (position < case_tokens) begin
          tok_q.push_back(case_tok[position]);
          planned_tokens[case_tok[position][24:22]]++;
        end
      end
      for (int index = 0; index < 8; index++) begin
        plan_open[index] = 1'b0;
      end
      wait_drained();
      $display("case flush: every byte matched");

      // Open chunk flushed while other streams code
      gen_mixed(8'hF0 & PRESENT_MASK, 3, 80);
      gen_chunk(1, 40, 0);
      void'(gen_q[1].pop_back());
      plan_generated();
      flush_and_wait(8'h02);

      // Nothing open
      flush_and_wait(8'h04);

      // Open chunks flushed behind earlier chunk ends still inside the block
      stall_percent = 100;
      for (int stream = 4; stream < 6; stream++) begin
        for (int number = 0; number < 3; number++) begin
          gen_chunk(stream, main_range(1, 4), number % 2);
        end
        gen_chunk(stream, 20, 0);
        void'(gen_q[stream].pop_back());
      end
      plan_generated();
      core_cycles(200);
      flush_and_wait(8'h30, -1, 20);

      // FLUSH right after a chunk's tlast token
      gen_chunk(2, 20, 0);
      plan_generated();
      flush_and_wait(8'h04);

      // FLUSH while tokens wait in the intake skid buffer. The output is
      // held, so that the lanes stall and the intake fills behind them. A
      // first pass finds how many tokens of one chunk the block takes in that
      // state, and later passes use one token fewer to place the flushed
      // stream in either skid register.
      stall_percent = 100;
      gen_chunk(5, 400, 0);
      skid_probe = gen_q[5];
      gen_q[5].delete();
      capacity = 0;
      held = 0;
      while (held < 300 && capacity < 399) begin
        plan_token(skid_probe[capacity]);
        capacity++;
        wait_stream_taken(5);
        held = 0;
        while (held < 300 && !s_tok_tready) begin
          core_cycles(1);
          held++;
        end
      end
      skid_flush(5, "both skid registers", 10);

      // Stream 5 in the head register, stream 1 behind it
      stall_percent = 100;
      for (int index = 0; index < capacity - 1; index++) begin
        plan_token(skid_probe[index]);
      end
      wait_stream_taken(5);
      skid_flush(5, "the head skid register", 9);

      // Stream 5 open, its next token in the second register behind a
      // blocked stream 2
      stall_percent = 100;
      gen_chunk(5, 2, 0);
      word = gen_q[5].pop_back();
      word[21] = 1'b0;
      plan_generated();
      wait_stream_taken(5);
      for (int index = 0; index < capacity - 1; index++) begin
        skid_probe[index][24:22] = 3'd2;
        plan_token(skid_probe[index]);
      end
      wait_stream_taken(2);
      plan_token(word);
      skid_flush(5, "the second skid register", 10);
      plan_token({7'd0, 3'd2, 1'b1, 1'b1, 20'd0});
      wait_drained();

      // FLUSH and CLEAR in back-to-back packets, then the next chunk
      gen_chunk(0, 35, 0);
      void'(gen_q[0].pop_back());
      plan_generated();
      wait_stream_taken(0);
      model_flush(0);
      command = ring_enqueue(8'h10, {1'b0, REG_FLUSH}, 32'h1);
      command = ring_enqueue(8'h10, {1'b0, REG_CLEAR}, 32'h1);
      ring_wait(command);
      poll_register(REG_FLUSH, 32'h1, 32'h0, "FLUSH busy never fell after FLUSH with CLEAR", value);
      poll_register(REG_CLEAR, 32'h1, 32'h0, "CLEAR busy never fell after FLUSH with CLEAR", value);
      gen_chunk(0, 25, 0);
      plan_generated();

      // CLEAR between chunks, with the next chunk waiting for it
      wait_drained();
      write_then_read(REG_CLEAR, 32'h2, REG_CLEAR, value);
      if (!value[1]) begin
        check_fail("CLEAR busy not visible in the packet after the write");
      end
      gen_chunk(1, 30, 0);
      plan_generated();
      poll_register(REG_CLEAR, 32'h2, 32'h0, "CLEAR busy never fell between chunks", value);

      // CLEAR while a chunk is open leaves the chunk whole
      gen_chunk(3, 120, 1);
      for (int number = 0; number < 60; number++) begin
        head.push_front(gen_q[3].pop_back());
      end
      plan_generated();
      wait_stream_taken(3);
      write_ok(REG_CLEAR, 32'h8);
      ring_cycles(20);
      while (head.size() != 0) begin
        plan_token(head.pop_front());
      end
      poll_register(REG_CLEAR, 32'h8, 32'h0, "CLEAR busy never fell after a chunk end", value);
      wait_drained();

      for (stream = 0; stream < streams_present; stream++) begin
        expect_register(REG_BYTES_LAST + 7'(stream), 32'(last_chunk_bytes[stream]),
                        $sformatf("BYTES_LAST of stream %0d at the end", stream));
      end
      expect_error_clean("ERROR after the FLUSH tests");
    endtask

    // ========================================================================
    // Carry, repeat and short mixed runs
    // ========================================================================
    task test_carry_repeat();
      run_case("carry");
      expect_error_clean("ERROR after the carry case");
      stall_percent = 25;
      run_case("repeat");
      expect_error_clean("ERROR after the repeat case");
    endtask

    task test_short_mixed();
      stall_percent = 30;
      gap_percent = 20;
      run_case("short_mixed");

      gen_mixed(PRESENT_MASK, 5, 50);
      plan_generated();
      wait_drained();
      expect_error_clean("ERROR after short_mixed");
    endtask

    // ========================================================================
    // Chunk-end clear run
    // ========================================================================
    // A CLEAR that meets a chunk-end clear is served by it, and busy falls
    // when that clear ends (LEINE-RCE Interface, section 9). A trial takes
    // the chunk's tlast token `offset` clk periods before the ring edge that
    // samples byte 5 of the CLEAR write. That edge is picked from five in a
    // row, whose phases against clk lie a fifth of a period apart, so the
    // offset lands within a tenth of a period of the one asked for.
    //
    // Busy must read 0 by 256 clk cycles after the later of the write and the
    // chunk's tlast beat, plus SHADOW_LAG ring cycles. The chunk-end clear
    // starts before the tlast beat leaves, and a clear of the write's own
    // starts when the command is applied, within the 8 cycles that SHADOW_LAG
    // adds to the 64 of the status refresh.
    task clear_trial(input int trial, input int stream, input logic [31:0] words [$], input real offset,
                     output real achieved, output realtime fall_delay, output bit stuck);
      logic [31:0] value;
      realtime     ring_edge;
      realtime     clk_edge;
      realtime     write_time;
      realtime     tlast_taken;
      realtime     deadline;
      realtime     sample_time;
      real         edges;
      real         miss;
      real         best_miss;
      int          first;
      int          best_edge;
      int          chunks_before;
      int          id;

      stuck = 1'b0;
      fall_delay = 0.0;

      // Schedule
      @(posedge ring_clk);
      ring_edge = $realtime;
      @(posedge clk);
      clk_edge = $realtime;
      first = int'($ceil((offset + words.size() + 4) * period_ns / RING_PERIOD_NS)) + 8;
      best_miss = 1.0;
      best_edge = 0;
      write_time = 0.0;
      for (int candidate = first; candidate < first + 5; candidate++) begin
        edges = (ring_edge + candidate * RING_PERIOD_NS - offset * period_ns - clk_edge) / period_ns;
        miss = edges - $floor(edges + 0.5);
        miss = (miss < 0.0) ? -miss : miss;
        if (miss < best_miss) begin
          best_miss = miss;
          best_edge = int'($floor(edges + 0.5));
          write_time = ring_edge + candidate * RING_PERIOD_NS;
        end
      end
      tlast_taken = clk_edge + best_edge * period_ns;
      achieved = (write_time - tlast_taken) / period_ns;

      // Chunk taken back to back, ending on the tlast token at its edge
      while ($realtime < tlast_taken - words.size() * period_ns - 0.0005) begin
        @(posedge clk);
      end
      chunks_before = chunks_seen[stream];
      foreach (words[index]) begin
        plan_token(words[index]);
      end
      while ($realtime < tlast_taken - 0.0005) begin
        @(posedge clk);
      end
      if (!tok_pending || tok_q.size() != 1) begin
        check_fail($sformatf("clear_chunk_end trial %0d: tlast token not taken at its planned clk edge", trial));
      end

      // CLEAR write
      while ($realtime < write_time - 6 * RING_PERIOD_NS - 0.0005) begin
        @(posedge ring_clk);
      end
      if (ring_q.size() != 0) begin
        fatal("clear_chunk_end: ring not idle ahead of the CLEAR write");
      end
      id = ring_enqueue(8'h10, {1'b0, REG_CLEAR}, 32'h1 << stream);
      ring_wait(id);
      if (pkt_header_time[id % PACKETS] < write_time - 5.5 * RING_PERIOD_NS - 0.001
          || pkt_header_time[id % PACKETS] > write_time - 5.5 * RING_PERIOD_NS + 0.001) begin
        fatal($sformatf("clear_chunk_end trial %0d: CLEAR write not on its planned ring edge", trial));
      end
      if (pkt_nack[id % PACKETS]) begin
        check_fail($sformatf("clear_chunk_end trial %0d: CLEAR write answered nack", trial));
      end

      // Busy polled up to the bound
      forever begin
        id = ring_enqueue(8'h00, {1'b0, REG_CLEAR}, main_random());
        ring_wait(id);
        value = packet_data(id);
        sample_time = pkt_addr_time[id % PACKETS] - RING_PERIOD_NS / 2.0;
        if (!pkt_nack[id % PACKETS] && !value[stream]) begin
          fall_delay = sample_time - write_time;
          return;
        end
        if (chunks_seen[stream] > chunks_before) begin
          deadline = (tlast_time[stream] > write_time) ? tlast_time[stream] : write_time;
          deadline += 256 * period_ns + SHADOW_LAG * RING_PERIOD_NS;
          if (sample_time > deadline) begin
            check_fail($sformatf("clear_chunk_end trial %0d: CLEAR reads %08h (nack %0b) %0.1f ns after the write, %0.1f ns past the bound; write %0.2f clk cycles after the tlast token",
                                 trial, value, pkt_nack[id % PACKETS], sample_time - write_time,
                                 sample_time - deadline, achieved));
            stuck = 1'b1;
            return;
          end
        end else if (sample_time > write_time + 4000 * period_ns) begin
          check_fail($sformatf("clear_chunk_end trial %0d: the chunk's tlast beat never came out", trial));
          stuck = 1'b1;
          return;
        end
      end
    endtask

    task test_clear_chunk_end();
      logic [31:0] words [$];
      realtime     fall_delay;
      real         offset;
      real         achieved;
      real         lowest;
      real         highest;
      int          stream;
      int          trials;
      int          served;
      int          own;
      bit          stuck;

      stream = 1;
      wait_shadow_valid();
      gen_chunk(stream, CLEAR_LITERALS, 0, 0);
      words = gen_q[stream];
      gen_q[stream].delete();

      // Four literals at 16 cycles each and the 256 of the clear end it about
      // 320 cycles after the tlast token is taken, and the command lands one
      // or two ring cycles after byte 5. The sweep runs from 280 to 340
      // cycles in half-cycle steps.
      served = 0;
      own = 0;
      trials = 0;
      lowest = 1.0e9;
      highest = -1.0e9;
      for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
        offset = CLEAR_OFFSET_FIRST + trial * CLEAR_STEP;
        clear_trial(trial, stream, words, offset, achieved, fall_delay, stuck);
        trials++;
        lowest = (achieved < lowest) ? achieved : lowest;
        highest = (achieved > highest) ? achieved : highest;
        if (stuck) begin
          break;
        end
        if (fall_delay < 256 * period_ns) begin
          served++;
        end else begin
          own++;
        end
      end
      $display("clear_chunk_end: %0d trials, write %0.2f to %0.2f clk cycles after the tlast token",
               trials, lowest, highest);
      $display("clear_chunk_end: %0d served by the chunk-end clear, %0d by a clear of their own", served, own);

      // Busy that falls within 256 cycles of the write was served by the
      // chunk-end clear, so both kinds show that the sweep crossed its end
      if (!stuck && (served == 0 || own == 0)) begin
        check_fail("clear_chunk_end: the sweep did not cross the end of the chunk-end clear");
      end

      // Next chunk from cleared counters
      gen_chunk(stream, 30, 1);
      plan_generated();
      wait_drained();
      expect_error_clean("ERROR after the chunk-end clears");
    endtask

    // ========================================================================
    // Core reset intake run
    // ========================================================================
    // rst_n falls `phase` of a clk period after an edge that takes a token,
    // and rises at the falling edge after the `hold`-th edge that samples it
    // low. Tokens stay offered throughout. Those taken at the first two low
    // edges belong to aborted chunks, and from the third on neither a token
    // nor a beat may pass (LEINE-RCE Interface, section 8). The tokens still
    // offered at the release are planned again as new chunks. Even trials
    // reset early in the traffic, while the token FIFOs have room. Odd ones
    // hold the output first, so that lines queue up, and reset after an edge
    // that also sends a beat, which puts the next beat of the packer's
    // three-cycle pace on the third low edge.
    task reset_intake_trial(input int trial, input real phase, input int hold, output bit took, output bit sent);
      logic [31:0] words [$];
      longint      start;

      for (int stream = 0; stream < streams_present; stream++) begin
        for (int number = 0; number < 4; number++) begin
          gen_chunk(stream, main_range(6, 30), main_range(0, 4));
        end
      end
      plan_generated(1'b1);
      start = tokens_accepted + main_range(20, 60);
      while (tokens_accepted < start) begin
        @(posedge clk);
      end

      // Fall
      foreach (low_edge_taken[index]) begin
        low_edge_taken[index] = 1'b0;
        low_edge_beat[index] = 1'b0;
      end
      if (trial % 2 == 1) begin
        stall_percent = 100;
        core_cycles(400);
        stall_percent = 0;
      end
      start = cycle;
      do begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          fatal("core_reset_intake: traffic stopped before the reset");
        end
      end while (!tok_pending || (trial % 2 == 1 && !(prev_beat_valid && prev_beat_ready)));
      #(phase * period_ns);
      rst_n_want = 1'b0;
      rst_n = 1'b0;
      core_fall_cycle = cycle;
      core_reset_taken = 1'b0;
      took = taken_before_fall;
      sent = sent_before_fall;
      repeat (2) @(posedge clk);
      core_reset_acted();
      repeat (hold - 2) @(posedge clk);
      rst_n_want = 1'b1;
      @(posedge clk);
      if (!rst_n) begin
        fatal("core_reset_intake: rst_n did not rise");
      end

      // Offered tokens planned again
      words = tok_q;
      tok_q.delete();
      plan_restart();
      for (int stream = 0; stream < 8; stream++) begin
        planned_tokens[stream] = accepted_tokens[stream];
      end
      foreach (words[index]) begin
        plan_token(words[index]);
      end

      // Edges of the reset
      if (!took) begin
        check_fail($sformatf("core_reset_intake trial %0d: no token taken at the edge before rst_n fell", trial));
      end
      for (int edge_number = 3; edge_number <= hold; edge_number++) begin
        if (low_edge_taken[edge_number]) begin
          check_fail($sformatf("core_reset_intake trial %0d (fall %0.2f period after an edge, %0d low edges): token taken at low edge %0d",
                               trial, phase, hold, edge_number));
        end
        if (low_edge_beat[edge_number]) begin
          check_fail($sformatf("core_reset_intake trial %0d (fall %0.2f period after an edge, %0d low edges): m_byt_tvalid high at low edge %0d",
                               trial, phase, hold, edge_number));
        end
      end
      wait_drained();
    endtask

    task test_core_reset_intake();
      real phases [6];
      int  taken;
      int  sent;
      int  room;
      bit  took;
      bit  beat;

      phases = '{0.1, 0.3, 0.45, 0.6, 0.75, 0.9};
      taken = 0;
      sent = 0;
      room = 0;
      for (int trial = 0; trial < RESET_TRIALS; trial++) begin
        reset_intake_trial(trial, phases[trial % 6], 4 + trial % 5, took, beat);
        taken += int'(took);
        sent += int'(beat);
        room += int'(low_edge_taken[2]);
      end
      $display("core_reset_intake: %0d resets, after an edge that took a token in %0d and sent a beat in %0d",
               RESET_TRIALS, taken, sent);
      $display("core_reset_intake: a token taken at the second low edge in %0d", room);

      // Tokens still taken at the second low edge show that the intake had
      // room up to the edge before the reset acts
      if (room == 0) begin
        check_fail("core_reset_intake: no reset found the intake taking tokens at its second low edge");
      end
      wait_shadow_valid();
      expect_error_clean("ERROR after the core resets");
    endtask

    // ========================================================================
    // Ring reset command run
    // ========================================================================
    // A write whose ring_rst_n falls `offset` ns after the ring edge that
    // samples its byte 5 (before it when negative). The rest of the packet
    // goes on into the reset, which is held for five ring cycles, and the
    // ring then idles for RING_RELEASE_DROP + 1. A random idle spell ahead
    // of the write moves it against the status words, which otherwise keep
    // the phase of the poll that ends the previous trial.
    task write_across_ring_reset(logic [6:0] address, logic [31:0] value, real offset);
      int id;

      @(posedge ring_clk);
      while (ring_q.size() != 0) begin
        @(posedge ring_clk);
      end
      ring_cycles(main_range(0, 7));
      id = ring_enqueue(8'h10, {1'b0, address}, value);
      #(6 * RING_PERIOD_NS + offset);
      ring_rst_want = 1'b0;
      ring_rst_n = 1'b0;
      ring_fall_rcycle = rcycle;
      ring_cycles(5);
      ring_rst_want = 1'b1;
      ring_cycles(RING_RELEASE_DROP + 1);
    endtask

    // Back-to-back reads after a ring reset. Every answered read must return
    // the same value. The last one is returned, so that a failed trial
    // leaves the plan on the settled state.
    task read_after_ring_reset(input string what, input logic [6:0] address, input logic [31:0] mask,
                               output logic [31:0] value, output bit answered);
      int          ids [RING_RESET_READS];
      int          nacks;
      int          first;
      bit          differed;
      logic [31:0] first_value;
      logic [31:0] read_value;

      foreach (ids[index]) begin
        ids[index] = ring_enqueue(8'h00, {1'b0, address}, main_random());
      end
      ring_wait(ids[RING_RESET_READS - 1]);

      nacks = 0;
      first = 0;
      answered = 1'b0;
      differed = 1'b0;
      first_value = 32'h0;
      value = 32'h0;
      foreach (ids[index]) begin
        read_value = packet_data(ids[index]) & mask;
        if (pkt_dropped[ids[index] % PACKETS]) begin
          check_fail($sformatf("%s: read %0d after the ring reset lost", what, index));
        end else if (pkt_nack[ids[index] % PACKETS]) begin
          if (answered) begin
            check_fail($sformatf("%s: read %0d nacked after an answered read", what, index));
          end
          nacks++;
        end else begin
          if (!answered) begin
            first = index;
            first_value = read_value;
          end else if (read_value !== first_value && !differed) begin
            check_fail($sformatf("%s: read %0d returns %08h, read %0d returned %08h, with no write between",
                                 what, index, read_value, first, first_value));
            differed = 1'b1;
          end
          answered = 1'b1;
          value = read_value;
        end
      end
      if (!answered) begin
        check_fail($sformatf("%s: no read answered in %0d ring cycles after the ring reset", what,
                             7 * RING_RESET_READS));
      end
    endtask

    // ENABLE 0x1E, then a write of 0x1A across the reset. A command in flight
    // at a ring reset is applied or lost, and the first status word shows
    // which (LEINE-RCE Interface, section 9). Stream 2 tells the two values
    // apart, so its next chunk must be coded or dropped as ENABLE reads.
    task enable_across_ring_reset(int trial, real offset, output bit applied);
      logic [31:0] value;
      logic [31:0] status;
      longint      start;
      int          errors;
      bit          answered;
      string       what;

      errors = error_count;
      what = $sformatf("ring_reset_command ENABLE trial %0d (reset %0.1f ns from byte 5)", trial, offset);
      write_ok(REG_ENABLE, 32'h1E);
      poll_register(REG_STATUS, 32'hFF00_0000, 32'h1E00_0000, "ENABLE 1E not applied", status);
      write_across_ring_reset(REG_ENABLE, 32'h1A, offset);
      read_after_ring_reset(what, REG_ENABLE, 32'hFFFF_FFFF, value, answered);
      applied = answered && value === 32'h1A;
      if (answered && value !== 32'h1A && value !== 32'h1E) begin
        check_fail($sformatf("%s: ENABLE reads %08h", what, value));
      end

      // Coding must follow the value read
      for (int stream = 0; stream < 8; stream++) begin
        plan_enable[stream] = value[stream];
      end
      gen_chunk(2, 6, 0);
      plan_generated();
      wait_stream_taken(2);
      start = cycle;
      while (expect_q[2].size() != 0 && cycle - start < 3000) begin
        @(posedge clk);
      end
      if (expect_q[2].size() != 0) begin
        check_fail($sformatf("%s: ENABLE reads %08h, but stream 2 did not code its chunk", what, value));
        expect_q[2].delete();
      end
      core_cycles(400);
      if (error_count != errors) begin
        $display("%s: ENABLE reads %08h (%0d errors above)", what, value, error_count - errors);
      end

      write_ok(REG_ERROR, 32'hFF);
      clear_flagged();
    endtask

    // FLUSH of stream 4, whose chunk is open and whose beats are held. An
    // applied FLUSH stays busy until the output is released, and a lost one
    // leaves the chunk open.
    task flush_across_ring_reset(int trial, real offset, output bit applied);
      logic [31:0] value;
      longint      start;
      int          errors;
      int          chunks_before;
      bit          answered;
      string       what;

      errors = error_count;
      what = $sformatf("ring_reset_command FLUSH trial %0d (reset %0.1f ns from byte 5)", trial, offset);
      stall_percent = 100;
      gen_chunk(4, 8, 0);
      void'(gen_q[4].pop_back());
      plan_generated();
      wait_stream_taken(4);
      chunks_before = chunks_seen[4];
      write_across_ring_reset(REG_FLUSH, 32'h10, offset);
      read_after_ring_reset(what, REG_FLUSH, 32'h10, value, answered);
      applied = answered && value[4];

      // The chunk ends on release exactly when FLUSH read busy
      if (applied) begin
        model_flush(4);
      end
      stall_percent = 0;
      start = cycle;
      while (chunks_seen[4] == chunks_before && cycle - start < 1000) begin
        @(posedge clk);
      end
      if (applied && chunks_seen[4] == chunks_before) begin
        check_fail($sformatf("%s: FLUSH reads busy, but the chunk did not end", what));
      end
      if (!applied && chunks_seen[4] != chunks_before) begin
        check_fail($sformatf("%s: FLUSH reads idle, but the chunk ended", what));
      end
      if (applied) begin
        poll_register(REG_FLUSH, 32'h10, 32'h0, $sformatf("%s: FLUSH busy never fell", what), value);
      end else begin
        plan_token({7'd0, 3'd4, 1'b1, 1'b1, 20'd0});
      end
      wait_stream_out(4);
      if (error_count != errors) begin
        $display("%s: FLUSH reads %0b (%0d errors above)", what, applied, error_count - errors);
      end
    endtask

    task test_ring_reset_command();
      logic [31:0] value;
      real         offset;
      int          applied_count [2];
      int          failed_count [2];
      int          errors;
      bit          applied;

      wait_shadow_valid();
      applied_count = '{0, 0};
      failed_count = '{0, 0};

      // ENABLE write across the reset
      for (int trial = 0; trial < RING_RESET_TRIALS; trial++) begin
        offset = RING_RESET_FIRST_NS + trial * RING_RESET_STEP_NS;
        errors = error_count;
        enable_across_ring_reset(trial, offset, applied);
        applied_count[0] += int'(applied);
        failed_count[0] += int'(error_count != errors);
      end
      write_ok(REG_ENABLE, {24'd0, PRESENT_MASK});
      poll_register(REG_STATUS, 32'hFF00_0000, {PRESENT_MASK, 24'd0}, "streams not enabled again", value);
      for (int stream = 0; stream < 8; stream++) begin
        plan_enable[stream] = 1'b1;
      end

      // FLUSH write across the reset
      for (int trial = 0; trial < RING_RESET_TRIALS; trial++) begin
        offset = RING_RESET_FIRST_NS + trial * RING_RESET_STEP_NS;
        errors = error_count;
        flush_across_ring_reset(trial, offset, applied);
        applied_count[1] += int'(applied);
        failed_count[1] += int'(error_count != errors);
      end

      $display("ring_reset_command: resets %0.1f to %0.1f ns from byte 5 of the write",
               RING_RESET_FIRST_NS, RING_RESET_FIRST_NS + (RING_RESET_TRIALS - 1) * RING_RESET_STEP_NS);
      $display("ring_reset_command: ENABLE applied in %0d of %0d resets, %0d trials failed",
               applied_count[0], RING_RESET_TRIALS, failed_count[0]);
      $display("ring_reset_command: FLUSH applied in %0d of %0d resets, %0d trials failed",
               applied_count[1], RING_RESET_TRIALS, failed_count[1]);

      // Writes both lost and applied show that the sweep crossed the write
      foreach (applied_count[index]) begin
        if (applied_count[index] == 0 || applied_count[index] == RING_RESET_TRIALS) begin
          check_fail($sformatf("ring_reset_command: the %s sweep did not cross the write",
                               (index == 0) ? "ENABLE" : "FLUSH"));
        end
      end
      wait_drained();
      expect_error_clean("ERROR after the ring resets");
    endtask

    // ========================================================================
    // Long chunk run
    // ========================================================================
    // One chunk of more than 2^16 coded bytes on every stream sets bit 16 of
    // every BYTES_LAST. The long chunk test generates the case into its build
    // folder and names that folder with +cases. The run takes about 1.04
    // million cycles, too long for the sign-off runs.
    task test_long_chunk();
      load_case("long_chunk");
      plan_case();
      wait_drained(LONG_DRAIN);

      for (int stream = 0; stream < streams_present; stream++) begin
        if (chunks_seen[stream] != 1 || last_chunk_bytes[stream] <= LONG_CHUNK_BYTES) begin
          check_fail($sformatf("long_chunk: stream %0d gave %0d chunks, the last of %0d bytes, not one of more than %0d",
                               stream, chunks_seen[stream], last_chunk_bytes[stream], LONG_CHUNK_BYTES));
        end
        expect_register(REG_BYTES_LAST + 7'(stream), 32'(last_chunk_bytes[stream]),
                        $sformatf("BYTES_LAST of stream %0d after a long chunk", stream));
        expect_register(REG_BYTES_TOTAL + 7'(stream), 32'(bytes_seen[stream]),
                        $sformatf("BYTES_TOTAL of stream %0d after a long chunk", stream));
        $display("long_chunk: stream %0d coded one chunk of %0d bytes", stream, last_chunk_bytes[stream]);
      end
      expect_error_clean("ERROR after the long chunks");
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================
  bench_runs   runs;
  logic [31:0] config_value;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    watchdog_ns = (test_name == "long_chunk") ? LONG_WATCHDOG_NS : WATCHDOG_NS;
    bench_version = VERSION_BASE;
    if ($test$plusargs("version=")) begin
      if (!$value$plusargs("version=0x%h", bench_version)
          || !(bench_version inside {VERSION_BASE, VERSION_POISON})) begin
        fatal("+version must be 0x0100 or 0x0101");
      end
    end
    poison_version = (bench_version == VERSION_POISON);
    bit63_exact = 1'b0;
    config_expected = {bench_version, 8'(STREAMS), 8'(LANES)};

    main_state = 32'h9E37_79B9 ^ 32'(seed);
    core_state = 32'h85EB_CA6B ^ (32'(seed) << 8);
    ring_state = 32'hC2B2_AE35 ^ (32'(seed) << 16);
    error_count = 0;

    // Bench state
    for (int stream = 0; stream < 8; stream++) begin
      coder[stream] = new();
      planned_tokens[stream] = 0;
      accepted_tokens[stream] = 0;
      chunks_seen[stream] = 0;
      tlast_cycle[stream].delete();
      tlast_time[stream] = 0.0;
      gen_q[stream].delete();
    end
    streams_present = STREAMS;
    model_to_check = 1'b0;
    plan_restart();
    core_reset_acted();
    core_judge = 1'b0;
    core_reset_taken = 1'b0;
    cycle = 0;
    rcycle = 0;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    core_rise_time = 0.0;
    ring_fall_rcycle = 0;
    ring_rise_rcycle = 0;
    tok_hold = 1'b0;
    tok_pending = 1'b0;
    low_edges = 0;
    taken_before_fall = 1'b0;
    sent_before_fall = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    tokens_accepted = 0;
    log_accepts = 1'b0;
    keep_history = 1'b0;
    prev_beat_valid = 1'b0;
    prev_beat_ready = 1'b0;
    ring_judge = 1'b0;
    ring_hold = 1'b0;
    ring_enqueued = 0;
    ring_started = 0;
    drive_valid = 1'b0;
    drive_position = 0;
    drive_packet = 0;
    drive_rcycle = 0;
    for (int slot = 0; slot < PACKETS; slot++) begin
      pkt_finished[slot] = 1'b0;
      pkt_dropped[slot] = 1'b0;
      pkt_rcycle[slot] = 0;
    end

    // Ports at rest, both resets asserted
    rst_n = 1'b0;
    rst_n_want = 1'b0;
    ring_rst_n = 1'b0;
    ring_rst_want = 1'b0;
    s_tok_tvalid = 1'b0;
    s_tok_tdata = '0;
    s_tok_tdest = '0;
    s_tok_tlast = 1'b0;
    m_byt_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("run %s, seed %0d, clk period %0.3f ns, version %04h", test_name, seed, period_ns, bench_version);
    run_clocks();
    fork
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    runs = new();
    runs.ring_cycles(6);
    rst_n_want = 1'b1;
    ring_rst_want = 1'b1;
    runs.ring_cycles(4);

    case (test_name)
      "workload":           runs.test_workload();
      "back_to_back":       runs.test_back_to_back();
      "all_streams_end":    runs.test_all_streams_end();
      "ring":               runs.test_ring();
      "core_reset":         runs.test_core_reset();
      "ring_reset":         runs.test_ring_reset();
      "enable":             runs.test_enable();
      "backpressure":       runs.test_backpressure();
      "flush":              runs.test_flush();
      "carry_repeat":       runs.test_carry_repeat();
      "short_mixed":        runs.test_short_mixed();
      "long_chunk":         runs.test_long_chunk();
      "clear_chunk_end":    runs.test_clear_chunk_end();
      "core_reset_intake":  runs.test_core_reset_intake();
      "ring_reset_command": runs.test_ring_reset_command();
      default:              fatal($sformatf("unknown run %s", test_name));
    endcase

    // Nothing may follow the last planned byte, and the block is the version
    // under test
    runs.core_cycles(200);
    if (runs.bytes_awaited() != 0) begin
      check_fail($sformatf("%0d expected bytes never came out", runs.bytes_awaited()));
    end
    runs.check_config(config_value);
    $display("run %s: %0d cycles, %0d tokens, %0d errors", test_name, cycle, tokens_accepted, error_count);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
