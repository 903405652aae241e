// ============================================================================
// leine_rce.sv : LEINE-RCE literal range encoder block
// ============================================================================
module leine_rce
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Tokens
  input  logic         s_tok_tvalid,
  output logic         s_tok_tready,
  input  logic [63:0]  s_tok_tdata,
  input  logic [2:0]   s_tok_tdest,
  input  logic         s_tok_tlast,

  // Coded bytes
  output logic         m_byt_tvalid,
  input  logic         m_byt_tready,
  output logic [127:0] m_byt_tdata,
  output logic [15:0]  m_byt_tkeep,
  output logic [2:0]   m_byt_tdest,
  output logic         m_byt_tlast,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic ring_rst;

  rce_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  rce_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // --------------------------------------------------------------------------
  // Stream signals
  // --------------------------------------------------------------------------

  logic [MAX_STREAMS-1:0]       enable;
  logic [MAX_STREAMS-1:0]       clear_request;
  logic [MAX_STREAMS-1:0]       flush_apply;
  logic [MAX_STREAMS-1:0]       flush_pending;
  logic [MAX_STREAMS-1:0]       flush_waiting;
  logic [MAX_STREAMS-1:0]       chunk_open;
  logic [MAX_STREAMS-1:0]       chunk_enabled;
  logic [MAX_STREAMS-1:0]       drop_event;
  logic [MAX_STREAMS-1:0]       end_sent;
  logic [MAX_STREAMS-1:0]       flush_sent;
  logic [MAX_STREAMS-1:0]       tok_pop;
  logic [MAX_STREAMS-1:0]       clear_busy;
  logic [MAX_STREAMS-1:0]       clearing;
  logic [MAX_STREAMS-1:0]       overflow;
  logic [MAX_STREAMS-1:0]       stall;
  logic [MAX_STREAMS-1:0][31:0] bytes_last;
  logic [MAX_STREAMS-1:0][31:0] bytes_total;

  logic [LANES-1:0]             tok_valid;
  logic                         tok_slot;
  logic [TOKEN_BITS-1:0]        tok_data;
  logic                         tok_last;

  logic [LANES-1:0]             line_valid;
  logic [LANES-1:0]             line_ready;
  logic [LANES-1:0]             line_slot;
  logic [LANES-1:0][127:0]      line_data;
  logic [LANES-1:0][4:0]        line_bytes;
  logic [LANES-1:0]             line_last;

  // --------------------------------------------------------------------------
  // Intake
  // --------------------------------------------------------------------------

  rce_intake u_intake (
    .clk           (clk),
    .rst           (rst),
    .s_tok_tvalid  (s_tok_tvalid),
    .s_tok_tready  (s_tok_tready),
    .s_tok_tdata   (s_tok_tdata),
    .s_tok_tdest   (s_tok_tdest),
    .s_tok_tlast   (s_tok_tlast),
    .tok_valid     (tok_valid),
    .tok_slot      (tok_slot),
    .tok_data      (tok_data),
    .tok_last      (tok_last),
    .tok_pop       (tok_pop),
    .enable        (enable),
    .flush_apply   (flush_apply),
    .flush_pending (flush_pending),
    .chunk_open    (chunk_open),
    .chunk_enabled (chunk_enabled),
    .drop_event    (drop_event),
    .end_sent      (end_sent),
    .flush_sent    (flush_sent)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    rce_lane #(
      .LANE (lane)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .tok_valid  (tok_valid[lane]),
      .tok_slot   (tok_slot),
      .tok_data   (tok_data),
      .tok_last   (tok_last),
      .tok_pop    (tok_pop[2*lane +: 2]),
      .clear_req  (clear_request[2*lane +: 2]),
      .clear_busy (clear_busy[2*lane +: 2]),
      .clearing   (clearing[2*lane +: 2]),
      .line_valid (line_valid[lane]),
      .line_ready (line_ready[lane]),
      .line_slot  (line_slot[lane]),
      .line_data  (line_data[lane]),
      .line_bytes (line_bytes[lane]),
      .line_last  (line_last[lane]),
      .overflow   (overflow[2*lane +: 2]),
      .stall      (stall[2*lane +: 2])
    );
  end

  if (STREAMS < MAX_STREAMS) begin : gen_absent
    logic unused_clear;

    assign unused_clear                      = ^clear_request[MAX_STREAMS-1:STREAMS];
    assign tok_pop[MAX_STREAMS-1:STREAMS]    = '0;
    assign clear_busy[MAX_STREAMS-1:STREAMS] = '0;
    assign clearing[MAX_STREAMS-1:STREAMS]   = '0;
    assign overflow[MAX_STREAMS-1:STREAMS]   = '0;
    assign stall[MAX_STREAMS-1:STREAMS]      = '0;
  end

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------

  rce_packer u_packer (
    .clk           (clk),
    .rst           (rst),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_slot     (line_slot),
    .line_data     (line_data),
    .line_bytes    (line_bytes),
    .line_last     (line_last),
    .m_byt_tvalid  (m_byt_tvalid),
    .m_byt_tready  (m_byt_tready),
    .m_byt_tdata   (m_byt_tdata),
    .m_byt_tkeep   (m_byt_tkeep),
    .m_byt_tdest   (m_byt_tdest),
    .m_byt_tlast   (m_byt_tlast),
    .end_sent      (end_sent),
    .flush_sent    (flush_sent),
    .flush_waiting (flush_waiting),
    .bytes_last    (bytes_last),
    .bytes_total   (bytes_total)
  );

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  rce_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .clear_request  (clear_request),
    .flush_apply    (flush_apply),
    .clear_busy     (clear_busy),
    .clearing       (clearing),
    .flush_pending  (flush_pending),
    .flush_waiting  (flush_waiting),
    .chunk_open     (chunk_open),
    .chunk_enabled  (chunk_enabled),
    .drop_event     (drop_event),
    .overflow       (overflow),
    .stall          (stall),
    .bytes_last     (bytes_last),
    .bytes_total    (bytes_total)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

endmodule
