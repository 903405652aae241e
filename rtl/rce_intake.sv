// ============================================================================
// rce_intake.sv : token skid buffer, credits and flush insertion
// ============================================================================
module rce_intake
  import rce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Token input
  input  logic                        s_tok_tvalid,
  output logic                        s_tok_tready,
  input  logic [63:0]                 s_tok_tdata,
  input  logic [2:0]                  s_tok_tdest,
  input  logic                        s_tok_tlast,

  // Lane token bus
  output logic [LANES-1:0]            tok_valid,
  output logic                        tok_slot,
  output logic [TOKEN_BITS-1:0]       tok_data,
  output logic                        tok_last,
  input  logic [MAX_STREAMS-1:0]      tok_pop,

  // Control
  input  logic [MAX_STREAMS-1:0]      enable,
  input  logic [MAX_STREAMS-1:0]      flush_apply,

  // Status
  output logic [MAX_STREAMS-1:0]      flush_pending,
  output logic [MAX_STREAMS-1:0]      chunk_open,
  output logic [MAX_STREAMS-1:0]      chunk_enabled,
  output logic [MAX_STREAMS-1:0]      drop_event,
  output logic [MAX_STREAMS-1:0]      end_sent,
  output logic [MAX_STREAMS-1:0]      flush_sent
);

  localparam logic [MAX_STREAMS-1:0] PRESENT   = MAX_STREAMS'((1 << STREAMS) - 1);
  localparam logic [4:0]             CREDITS   = 5'(FIFO_DEPTH);
  localparam logic [TOKEN_BITS-1:0]  END_TOKEN = TOKEN_BITS'(1) << TOK_NO_LIT;

  typedef struct packed {
    logic                  valid;
    logic                  flush_after;
    logic [2:0]            dest;
    logic                  last;
    logic [TOKEN_BITS-1:0] data;
  } entry_t;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  entry_t head;
  entry_t second;
  entry_t head_next;
  entry_t second_next;
  entry_t incoming;
  logic   ready;
  logic   push;

  logic   unused_tdata;

  assign unused_tdata = ^s_tok_tdata[63:TOKEN_BITS];

  // The synchronized reset acts at the edge after it rises, and ready could
  // only fall there too, so the port is gated with it to take no token at
  // that edge.
  assign s_tok_tready = ready & ~rst;
  assign push         = s_tok_tvalid & s_tok_tready;

  always_comb begin
    incoming.valid       = push;
    incoming.flush_after = 1'b0;
    incoming.dest        = s_tok_tdest;
    incoming.last        = s_tok_tlast;
    incoming.data        = s_tok_tdata[TOKEN_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Flush marks
  // --------------------------------------------------------------------------

  // A flush waits behind the youngest buffered token of its stream, so it
  // lands after every token accepted before the command was applied.
  logic [MAX_STREAMS-1:0] head_holds;
  logic [MAX_STREAMS-1:0] second_holds;
  logic [MAX_STREAMS-1:0] flush_direct;
  logic                   head_marked;
  logic                   second_marked;

  assign head_holds    = head.valid   ? MAX_STREAMS'(1) << head.dest   : '0;
  assign second_holds  = second.valid ? MAX_STREAMS'(1) << second.dest : '0;
  assign second_marked = second.flush_after | (|(flush_apply & second_holds));
  assign head_marked   = head.flush_after   | (|(flush_apply & head_holds & ~second_holds));
  assign flush_direct  = flush_apply & PRESENT & ~head_holds & ~second_holds;

  // --------------------------------------------------------------------------
  // Stream state
  // --------------------------------------------------------------------------

  logic [MAX_STREAMS-1:0]      open;
  logic [MAX_STREAMS-1:0]      chunk_enable;
  logic [MAX_STREAMS-1:0]      flush_now;
  logic [MAX_STREAMS-1:0]      pop;
  logic [MAX_STREAMS-1:0]      has_credit;
  logic [MAX_STREAMS-1:0][4:0] credit;

  always_comb begin
    for (int s = 0; s < MAX_STREAMS; s++) begin
      has_credit[s] = credit[s] != 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Flush engine
  // --------------------------------------------------------------------------

  // A flush completes at once when there is nothing to end, and otherwise
  // needs a credit for its end token, so only those that can go are picked.
  logic [MAX_STREAMS-1:0] flush_ready;
  logic [2:0]             flush_stream;
  logic                   flush_codes;
  logic                   flush_done;
  logic                   flush_emit;

  assign flush_ready = flush_now & (~(open & chunk_enable) | has_credit);

  always_comb begin
    flush_stream = '0;
    for (int s = MAX_STREAMS - 1; s >= 0; s--) begin
      if (flush_ready[s]) begin
        flush_stream = 3'(s);
      end
    end
  end

  assign flush_done  = |flush_ready;
  assign flush_codes = open[flush_stream] & chunk_enable[flush_stream];
  assign flush_emit  = flush_done & flush_codes;

  // --------------------------------------------------------------------------
  // Head decision
  // --------------------------------------------------------------------------

  logic head_keep;
  logic head_skip;
  logic head_coded;
  logic head_done;
  logic head_emit;

  // A no-literal token without tlast only opens the chunk, so it never goes
  // to the lane and needs no credit.
  assign head_keep  = PRESENT[head.dest] &
                      (open[head.dest] ? chunk_enable[head.dest] : enable[head.dest]);
  assign head_skip  = head.data[TOK_NO_LIT] & ~head.last;
  assign head_coded = head_keep & ~head_skip;
  assign head_done  = head.valid & ~flush_now[head.dest] &
                      (~head_coded | (has_credit[head.dest] & ~flush_emit));
  assign head_emit  = head_done & head_coded;

  always_comb begin
    head_next               = head;
    second_next             = second;
    head_next.flush_after   = head_marked;
    second_next.flush_after = second_marked;

    if (!head.valid || head_done) begin
      if (second.valid) begin
        head_next   = second;
        head_next.flush_after = second_marked;
        second_next = incoming;
      end else begin
        head_next   = incoming;
      end
    end else if (push) begin
      second_next = incoming;
    end
  end

  always_ff @(posedge clk) begin
    head   <= head_next;
    second <= second_next;
    ready  <= ~rst & ~second_next.valid;
    if (rst) begin
      head.valid   <= 1'b0;
      second.valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stream state update
  // --------------------------------------------------------------------------

  logic [2:0]             emit_stream;
  logic                   emit;
  logic [MAX_STREAMS-1:0] emit_here;
  logic [MAX_STREAMS-1:0] head_here;
  logic [MAX_STREAMS-1:0] flush_here;

  assign emit        = flush_emit | head_emit;
  assign emit_stream = flush_emit ? flush_stream : head.dest;
  assign emit_here   = emit       ? MAX_STREAMS'(1) << emit_stream  : '0;
  assign head_here   = head_done  ? MAX_STREAMS'(1) << head.dest    : '0;
  assign flush_here  = flush_done ? MAX_STREAMS'(1) << flush_stream : '0;

  always_ff @(posedge clk) begin
    pop <= tok_pop & PRESENT;
    for (int s = 0; s < MAX_STREAMS; s++) begin
      if (head_here[s] && !open[s]) begin
        chunk_enable[s] <= enable[s];
      end
    end
    if (rst) begin
      pop <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < MAX_STREAMS; s++) begin
      if (rst || !PRESENT[s]) begin
        open[s]      <= 1'b0;
        flush_now[s] <= 1'b0;
        credit[s]    <= PRESENT[s] ? CREDITS : 5'd0;
      end else begin
        if (head_here[s]) begin
          open[s] <= ~head.last;
        end else if (flush_here[s] && flush_codes) begin
          open[s] <= 1'b0;
        end
        flush_now[s] <= (flush_now[s] & ~flush_here[s]) | flush_direct[s] |
                        (head_here[s] & head_marked);
        credit[s]    <= credit[s] + 5'(pop[s]) - 5'(emit_here[s]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch and spine registers
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      send_valid;
  logic                  send_slot;
  logic [TOKEN_BITS-1:0] send_data;
  logic                  send_last;

  always_ff @(posedge clk) begin
    send_slot <= emit_stream[0];
    send_data <= flush_emit ? END_TOKEN : head.data;
    send_last <= flush_emit | head.last;
    tok_slot  <= send_slot;
    tok_data  <= send_data;
    tok_last  <= send_last;

    if (rst) begin
      send_valid <= '0;
      tok_valid  <= '0;
      end_sent   <= '0;
      flush_sent <= '0;
      drop_event <= '0;
    end else begin
      send_valid <= emit ? LANES'(1) << emit_stream[2:1] : '0;
      tok_valid  <= send_valid;
      end_sent   <= (flush_emit | head.last) ? emit_here : '0;
      flush_sent <= flush_emit ? emit_here : '0;
      drop_event <= head_keep ? '0 : head_here;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign chunk_open    = open;
  assign chunk_enabled = PRESENT & ((open & chunk_enable) | (~open & enable));
  assign flush_pending = flush_now | flush_sent |
                         (head.flush_after   ? head_holds   : '0) |
                         (second.flush_after ? second_holds : '0);

endmodule
