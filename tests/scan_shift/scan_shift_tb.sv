// ============================================================================
// scan_shift_tb.sv : shifts patterns through every scan chain of a netlist
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CYCLES = 1000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [15:0]  pattern [CYCLES];
  string        pattern_file;

  logic         s_tok_tready;
  logic         m_byt_tvalid;
  logic [127:0] m_byt_tdata;
  logic [15:0]  m_byt_tkeep;
  logic [2:0]   m_byt_tdest;
  logic         m_byt_tlast;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  // Shift mode, functional inputs held still
  leine_rce dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_tok_tvalid   (1'b0),
    .s_tok_tready   (s_tok_tready),
    .s_tok_tdata    (64'd0),
    .s_tok_tdest    (3'd0),
    .s_tok_tlast    (1'b0),
    .m_byt_tvalid   (m_byt_tvalid),
    .m_byt_tready   (1'b0),
    .m_byt_tdata    (m_byt_tdata),
    .m_byt_tkeep    (m_byt_tkeep),
    .m_byt_tdest    (m_byt_tdest),
    .m_byt_tlast    (m_byt_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks rise together at 100 MHz. Line k of the output is scan_out
  // after k edges, sampled on the falling edge before scan_in changes.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file)) begin
      $display("SCAN FAIL no +patterns file");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5;
      $display("OUT %b", scan_out);
      scan_in  = pattern[cycle];
      #0.5;
      clk      = 1'b1;
      ring_clk = 1'b1;
      #4.5;
      clk      = 1'b0;
      ring_clk = 1'b0;
    end
    $display("SCAN DONE %0d", CYCLES);
    $finish;
  end

endmodule
