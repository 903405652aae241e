// ============================================================================
// rce_packer.sv : lane arbitration, beat register and byte counters
// ============================================================================
module rce_packer
  import rce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // Lane lines
  input  logic [LANES-1:0]                 line_valid,
  output logic [LANES-1:0]                 line_ready,
  input  logic [LANES-1:0]                 line_slot,
  input  logic [LANES-1:0][127:0]          line_data,
  input  logic [LANES-1:0][4:0]            line_bytes,
  input  logic [LANES-1:0]                 line_last,

  // Beat output
  output logic                             m_byt_tvalid,
  input  logic                             m_byt_tready,
  output logic [127:0]                     m_byt_tdata,
  output logic [15:0]                      m_byt_tkeep,
  output logic [2:0]                       m_byt_tdest,
  output logic                             m_byt_tlast,

  // Chunk ends issued by the intake
  input  logic [MAX_STREAMS-1:0]           end_sent,
  input  logic [MAX_STREAMS-1:0]           flush_sent,

  // Counters
  output logic [MAX_STREAMS-1:0]           flush_waiting,
  output logic [MAX_STREAMS-1:0][31:0]     bytes_last,
  output logic [MAX_STREAMS-1:0][31:0]     bytes_total
);

  typedef struct packed {
    logic         valid;
    logic [2:0]   dest;
    logic         last;
    logic [4:0]   bytes;
    logic [127:0] data;
  } beat_t;

  // --------------------------------------------------------------------------
  // Line intake
  // --------------------------------------------------------------------------

  logic [LANES-1:0] accept;
  logic             accepted;
  beat_t            incoming;

  assign accept   = line_valid & line_ready;
  assign accepted = |accept;

  always_comb begin
    incoming       = '0;
    incoming.valid = accepted;
    for (int lane = 0; lane < LANES; lane++) begin
      if (line_ready[lane]) begin
        incoming.dest  = {2'(lane), line_slot[lane]};
        incoming.last  = line_last[lane];
        incoming.bytes = line_bytes[lane];
        incoming.data  = line_data[lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------

  // The grant is registered and only given while the beat register is empty
  // and not being filled, which keeps m_byt_tready out of the grant path. One
  // line every three cycles is still well above what the lanes produce.
  beat_t            out_beat;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] pick;
  logic [1:0]       turn;
  logic [1:0]       pick_lane;
  logic             room;

  // A lane being taken now is skipped, since its next line is not known yet.
  assign candidates = line_valid & ~accept;
  assign room       = ~out_beat.valid & ~accepted;

  always_comb begin
    int lane;
    pick      = '0;
    pick_lane = turn;
    for (int step = LANES - 1; step >= 0; step--) begin
      lane = int'(turn) + step;
      if (lane >= LANES) begin
        lane = lane - LANES;
      end
      if (candidates[lane]) begin
        pick      = LANES'(1) << lane;
        pick_lane = 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_ready <= '0;
      turn       <= '0;
    end else begin
      line_ready <= room ? pick : '0;
      if (room && candidates != '0) begin
        turn <= (int'(pick_lane) == LANES - 1) ? 2'd0 : pick_lane + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic [15:0] keep_next;
  logic        send;

  assign send = m_byt_tvalid & m_byt_tready;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      keep_next[i] = 5'(i) < incoming.bytes;
    end
  end

  // The grant alone loads the register, since a granted lane holds its line.
  // The sideband bits are reset too, so that no control output is unknown
  // after reset. The data bits are left without one.
  always_ff @(posedge clk) begin
    if (line_ready != '0) begin
      out_beat    <= incoming;
      m_byt_tkeep <= keep_next;
    end else if (send) begin
      out_beat.valid <= 1'b0;
    end
    if (rst) begin
      out_beat.valid <= 1'b0;
      out_beat.last  <= 1'b0;
      out_beat.dest  <= '0;
      m_byt_tkeep    <= '0;
    end
  end

  // Gated like s_tok_tready, so that no beat leaves at the edge at which the
  // reset empties the beat register.
  assign m_byt_tvalid = out_beat.valid & ~rst;
  assign m_byt_tdata  = out_beat.data;
  assign m_byt_tdest  = out_beat.dest;
  assign m_byt_tlast  = out_beat.last;

  // --------------------------------------------------------------------------
  // Byte counters
  // --------------------------------------------------------------------------

  // Every beat but the last of a chunk holds 16 bytes, so a chunk is counted
  // in beats and its byte count is rebuilt from the last beat. Each stream
  // has its own adders so that no select sits in front of a carry chain.
  logic [MAX_STREAMS-1:0]       sent_hit;
  logic                         sent_last;
  logic [4:0]                   sent_bytes;
  logic [MAX_STREAMS-1:0][27:0] chunk_beats;
  logic [MAX_STREAMS-1:0]       sent_end;

  always_ff @(posedge clk) begin
    sent_last  <= out_beat.last;
    sent_bytes <= out_beat.bytes;
    if (rst) begin
      sent_hit <= '0;
    end else begin
      sent_hit <= send ? MAX_STREAMS'(1) << out_beat.dest : '0;
    end
  end

  assign sent_end = sent_last ? sent_hit : '0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < MAX_STREAMS; s++) begin
      if (rst || s >= STREAMS) begin
        bytes_total[s] <= '0;
        bytes_last[s]  <= '0;
        chunk_beats[s] <= '0;
      end else if (sent_hit[s]) begin
        bytes_total[s] <= bytes_total[s] + 32'(sent_bytes);
        if (sent_last) begin
          bytes_last[s]  <= {chunk_beats[s] + 28'(sent_bytes[4]), sent_bytes[3:0]};
          chunk_beats[s] <= '0;
        end else begin
          chunk_beats[s] <= chunk_beats[s] + 28'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flush completion
  // --------------------------------------------------------------------------

  // Chunk ends issued but not yet sent are counted per stream. A flush waits
  // for the ends that were ahead of its own, including its own.
  logic [MAX_STREAMS-1:0][5:0] ends_open;
  logic [MAX_STREAMS-1:0][5:0] flush_wait;
  logic [MAX_STREAMS-1:0][5:0] ends_next;

  always_comb begin
    for (int s = 0; s < MAX_STREAMS; s++) begin
      ends_next[s]     = ends_open[s] + 6'(end_sent[s]) - 6'(sent_end[s]);
      flush_waiting[s] = flush_wait[s] != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < MAX_STREAMS; s++) begin
      if (rst || s >= STREAMS) begin
        ends_open[s]  <= '0;
        flush_wait[s] <= '0;
      end else begin
        ends_open[s] <= ends_next[s];
        if (flush_sent[s]) begin
          flush_wait[s] <= ends_next[s];
        end else if (sent_end[s] && flush_waiting[s]) begin
          flush_wait[s] <= flush_wait[s] - 6'd1;
        end
      end
    end
  end

endmodule
