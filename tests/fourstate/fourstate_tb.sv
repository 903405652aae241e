// ============================================================================
// fourstate_tb.sv : control outputs stay known after every reset
// ============================================================================
`timescale 1ns / 1ps

module fourstate_tb;

  localparam realtime CLK_HALF      = 0.5555;
  localparam realtime RING_CLK_HALF = 4.0;
  localparam int      CORE_OUTPUTS  = 5;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         s_tok_tvalid = 1'b0;
  logic         s_tok_tready;
  logic [63:0]  s_tok_tdata = '0;
  logic [2:0]   s_tok_tdest = '0;
  logic         s_tok_tlast = 1'b0;

  logic         m_byt_tvalid;
  logic         m_byt_tready = 1'b1;
  logic [127:0] m_byt_tdata;
  logic [15:0]  m_byt_tkeep;
  logic [2:0]   m_byt_tdest;
  logic         m_byt_tlast;

  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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

  always #(CLK_HALF) clk = ~clk;
  always #(RING_CLK_HALF) ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // Each group is judged from the fourth edge of its own clock after its
  // reset was first asserted, when the reset chain has reached the registers.
  // Samples are taken on the falling edge, away from the register updates.
  reg [8*24:1] phase = "power-up reset";
  bit          core_armed;
  bit          ring_armed;
  int          core_checked;
  int          ring_checked;
  int          beats;
  int          unknown_count [CORE_OUTPUTS + 1];
  realtime     first_time    [CORE_OUTPUTS + 1];
  reg [8*24:1] first_phase   [CORE_OUTPUTS + 1];

  logic [CORE_OUTPUTS-1:0] core_unknown;

  assign core_unknown[0] = ^s_tok_tready === 1'bx;
  assign core_unknown[1] = ^m_byt_tvalid === 1'bx;
  assign core_unknown[2] = ^m_byt_tlast === 1'bx;
  assign core_unknown[3] = ^m_byt_tkeep === 1'bx;
  assign core_unknown[4] = ^m_byt_tdest === 1'bx;

  function automatic string output_name(int index);
    case (index)
      0:       return "s_tok_tready";
      1:       return "m_byt_tvalid";
      2:       return "m_byt_tlast";
      3:       return "m_byt_tkeep";
      4:       return "m_byt_tdest";
      default: return "ring_out_valid";
    endcase
  endfunction

  task automatic record(int index);
    if (unknown_count[index] == 0) begin
      first_time[index]  = $realtime;
      first_phase[index] = phase;
    end
    unknown_count[index]++;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    core_armed = 1'b1;
  end

  initial begin
    repeat (4) @(posedge ring_clk);
    ring_armed = 1'b1;
  end

  always @(negedge clk) begin
    if (core_armed) begin
      core_checked++;
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if (core_unknown[index]) begin
          record(index);
        end
      end
      if (m_byt_tvalid === 1'b1) begin
        beats++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_checked++;
      if (^ring_out_valid === 1'bx) begin
        record(CORE_OUTPUTS);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Literal tokens of one chunk on stream 0, the last one with TLAST
  task automatic send_chunk(int count);
    for (int index = 0; index < count; index++) begin
      s_tok_tvalid      <= 1'b1;
      s_tok_tdata       <= '0;
      s_tok_tdata[7:0]  <= 8'(index * 37 + 11);
      s_tok_tdest       <= 3'd0;
      s_tok_tlast       <= (index == count - 1);
      @(posedge clk);
      while (s_tok_tready !== 1'b1) begin
        @(posedge clk);
      end
    end
    s_tok_tvalid <= 1'b0;
    s_tok_tlast  <= 1'b0;
  endtask

  initial begin
    int failures;

    // Both resets from power-up
    ring_cycles(8);
    rst_n      <= 1'b1;
    ring_rst_n <= 1'b1;
    phase = "after power-up reset";
    core_cycles(300);

    // Core reset while beats leave
    phase = "traffic";
    send_chunk(64);
    for (int wait_cycles = 0; wait_cycles < 5000 && m_byt_tvalid !== 1'b1; wait_cycles++) begin
      core_cycles(1);
    end
    phase = "core reset";
    rst_n <= 1'b0;
    core_cycles(6);
    rst_n <= 1'b1;
    phase = "after core reset";
    core_cycles(300);

    // Ring reset alone
    phase = "ring reset";
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_cycles(6);
    ring_rst_n <= 1'b1;
    phase = "after ring reset";
    ring_cycles(40);

    // Verdict
    failures = 0;
    for (int index = 0; index <= CORE_OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        failures++;
        $display("FAIL %0s: X or Z in %0d samples, first at %0.3f ns (%0s)",
                 output_name(index), unknown_count[index], first_time[index], first_phase[index]);
      end
    end
    if (core_checked == 0 || ring_checked == 0 || beats == 0) begin
      failures++;
      $display("FAIL bench: %0d clk samples, %0d ring_clk samples, %0d beat cycles", core_checked, ring_checked, beats);
    end
    $display("samples: %0d on clk, %0d on ring_clk, %0d with m_byt_tvalid", core_checked, ring_checked, beats);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d", failures);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL bench: watchdog");
    $display("FOURSTATE FAIL 1");
    $finish;
  end

endmodule
