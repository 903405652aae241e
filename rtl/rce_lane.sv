// ============================================================================
// rce_lane.sv : two interleaved streams from tokens to coded lines
// ============================================================================
module rce_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tok_valid,
  input  logic         tok_slot,
  input  logic [20:0]  tok_data,
  input  logic         tok_last,
  output logic [1:0]   tok_pop,

  input  logic [1:0]   clear_req,
  output logic [1:0]   clear_busy,
  output logic [1:0]   clearing,

  output logic         line_valid,
  input  logic         line_ready,
  output logic         line_slot,
  output logic [127:0] line_data,
  output logic [4:0]   line_bytes,
  output logic         line_last,

  output logic [1:0]   overflow,
  output logic [1:0]   stall
);

  import rce_pkg::*;

  localparam int ENTRY_BITS  = TOKEN_BITS + 1;
  localparam int ARRAY_DEPTH = FIFO_DEPTH - 1;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [2:0] FLUSH_SHIFTS = 3'd5;

  // Operation from the counter store to the range datapath
  typedef struct packed {
    logic        flush;
    logic        last;
    logic        final_bit;
    logic        bit_value;
    logic [10:0] counter;
  } operation_t;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic [1:0] stream_clk;
  logic [1:0] stream_enable;
  logic [1:0] stream_busy;
  logic [1:0] busy_state;
  logic [1:0] token_write;
  logic       lane_clk;
  logic       lane_enable;

  assign token_write[0] = tok_valid & ~tok_slot;
  assign token_write[1] = tok_valid & tok_slot;

  // The flag is one cycle late, so the cycle's own inputs open the gate too
  always_ff @(posedge clk) begin
    busy_state <= stream_busy | token_write | clear_req | {2{rst}};
  end

  assign stream_enable = busy_state | token_write | clear_req | {2{rst}};
  assign lane_enable   = |stream_enable | line_valid;

  for (genvar s = 0; s < 2; s++) begin : g_gate
    rce_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (stream_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stream_clk[s])
    );
  end

  rce_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ==========================================================================
  // Shared lane signals
  // ==========================================================================

  logic       phase;
  logic       issue_stream;
  logic       issue_valid;
  operation_t issue_op;

  logic [1:0]   queue_valid;
  operation_t   queue_head [2];
  logic [1:0]   credit_ok;
  logic [1:0]   chunk_open;
  logic [1:0]   head_pop;
  logic [1:0]   overflow_now;

  logic         shift_valid;
  logic         shift_stream;
  logic         shift_carry;
  logic [7:0]   shift_byte;
  logic         shift_last;
  logic         retire_valid;
  logic         retire_stream;

  logic [1:0]   offer;
  logic [127:0] offer_data [2];
  logic [4:0]   offer_bytes [2];
  logic [1:0]   offer_last;
  logic [1:0]   take;
  logic         pick;
  logic         served;
  logic         line_free;
  logic         line_load;

  // ==========================================================================
  // Streams
  // ==========================================================================

  for (genvar s = 0; s < 2; s++) begin : g_stream

    // Icarus loses the genvar after the nested entry loop, so the slot
    // number is kept in a local parameter.
    localparam int SLOT = s;

    // ------------------------------------------------------------------------
    // Token FIFO
    // ------------------------------------------------------------------------

    logic [ARRAY_DEPTH-1:0] write_slot;
    logic [ARRAY_DEPTH-1:0] read_slot;
    logic [4:0]             array_count;
    logic                   head_valid;
    logic [ENTRY_BITS-1:0]  head;
    logic [ENTRY_BITS-1:0]  entries [ARRAY_DEPTH];
    logic [ENTRY_BITS-1:0]  array_head;
    logic                   head_load;
    logic                   array_read;
    logic                   bypass;
    logic                   array_write;
    logic                   head_enter;
    logic [ENTRY_BITS-1:0]  head_fill;

    // A token goes straight to the head only while the FIFO is empty. The
    // entry enables then need no term from the walker, so they stay short.
    assign head_load   = ~head_valid | head_pop[SLOT];
    assign array_read  = head_load & (array_count != 5'd0);
    assign bypass      = token_write[SLOT] & ~head_valid & (array_count == 5'd0);
    assign array_write = token_write[SLOT] & ~bypass;

    // Entries, read through a one-hot AND-OR
    always_comb begin
      array_head = '0;
      for (int e = 0; e < ARRAY_DEPTH; e++) begin
        array_head = array_head | (entries[e] & {ENTRY_BITS{read_slot[e]}});
      end
    end

    for (genvar e = 0; e < ARRAY_DEPTH; e++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] entry;

      rce_clock_gate u_entry_gate (
        .clk         (stream_clk[SLOT]),
        .enable      (array_write & write_slot[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= {tok_last, tok_data};
      end

      assign entries[e] = entry;
    end

    // The array and the bypass never load together, so the count picks the source
    assign head_enter = array_read | bypass;
    assign head_fill  = (array_count != 5'd0) ? array_head : {tok_last, tok_data};

    always_ff @(posedge stream_clk[SLOT]) begin
      if (head_enter) begin
        head <= head_fill;
      end
    end

    always_ff @(posedge stream_clk[SLOT]) begin
      if (rst) begin
        write_slot  <= ARRAY_DEPTH'(1);
        read_slot   <= ARRAY_DEPTH'(1);
        array_count <= 5'd0;
        head_valid  <= 1'b0;
      end else begin
        if (array_write) begin
          write_slot <= {write_slot[ARRAY_DEPTH-2:0], write_slot[ARRAY_DEPTH-1]};
        end
        if (array_read) begin
          read_slot <= {read_slot[ARRAY_DEPTH-2:0], read_slot[ARRAY_DEPTH-1]};
        end
        array_count <= array_count + {4'd0, array_write} - {4'd0, array_read};
        if (head_load) begin
          head_valid <= array_read | bypass;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Bit walker
    // ------------------------------------------------------------------------

    logic [7:0] literal;
    logic [7:0] match;
    logic [2:0] tree_context;
    logic       no_literal;
    logic       token_last;
    logic [2:0] bit_index;
    logic       walker_open;
    logic [2:0] flush_count;
    logic       clear_pending;

    logic       bit_value;
    logic [7:0] node;
    logic [1:0] macro;
    logic [1:0] first_macro;
    logic       next_following;
    logic [1:0] next_macro;
    logic       flush_mode;
    logic       last_shift;
    logic       final_bit;
    logic       clear_hold;
    logic       token_ready;
    logic       bit_request;
    logic       last_request;
    logic       bit_accept;
    logic       empty_accept;
    logic       chunk_end;
    logic       clear_start;

    logic        request_valid;
    logic        request_ready;
    logic [2:0]  request_tag;
    logic        store_clearing;
    logic        store_clear_done;
    logic        result_valid;
    logic        result_bit;
    logic [10:0] result_counter;
    logic [2:0]  result_tag;
    logic        result_space;

    assign literal      = head[TOK_LITERAL +: 8];
    assign match        = head[TOK_MATCH +: 8];
    assign tree_context = head[TOK_CONTEXT +: 3];
    assign no_literal   = head[TOK_NO_LIT];
    assign token_last   = head[TOKEN_BITS];

    // Tree node and counter location
    assign bit_value = literal[3'd7 - bit_index];
    assign node      = (8'd1 << bit_index) | (literal >> (4'd8 - {1'b0, bit_index}));

    // The macro is registered one bit ahead to keep the walker out of the
    // store's ready. A literal follows its match while every coded bit equals
    // the match bit, which the macro of the current bit already encodes.
    assign first_macro    = head_fill[TOK_MATCHED] ? (head_fill[TOK_MATCH + 7] ? 2'd2 : 2'd1) : 2'd0;
    assign next_following = macro[1] ? bit_value : (macro[0] & ~bit_value);
    assign next_macro     = next_following ? (match[3'd6 - bit_index] ? 2'd2 : 2'd1) : 2'd0;

    always_ff @(posedge stream_clk[SLOT]) begin
      if (head_enter) begin
        macro <= first_macro;
      end else if (bit_accept) begin
        macro <= next_macro;
      end
    end

    // A clear requested between chunks goes ahead of the next token
    assign clear_hold  = (clear_pending | clear_req[SLOT]) & ~walker_open;
    assign flush_mode  = (flush_count != 3'd0);
    assign token_ready = head_valid & ~flush_mode & ~store_clearing & ~clear_hold;

    assign bit_request   = token_ready & ~no_literal;
    assign last_request  = bit_request & (bit_index == 3'd7);
    assign request_valid = flush_mode | bit_request;
    assign last_shift    = (flush_count == 3'd1);
    assign final_bit     = token_last & (bit_index == 3'd7);
    assign request_tag   = flush_mode ? {1'b1, last_shift, 1'b0} : {2'b00, final_bit};

    // The store's ready arrives last, so it enters the pop through one gate
    assign bit_accept     = bit_request & request_ready;
    assign empty_accept   = token_ready & no_literal;
    assign head_pop[SLOT] = empty_accept | (last_request & request_ready);
    assign chunk_end      = head_pop[SLOT] & token_last;
    assign clear_start    = chunk_end | (clear_hold & ~store_clearing);

    always_ff @(posedge stream_clk[SLOT]) begin
      if (rst) begin
        bit_index     <= 3'd0;
        walker_open   <= 1'b0;
        flush_count   <= 3'd0;
        clear_pending <= 1'b0;
      end else begin
        if (bit_accept) begin
          bit_index <= bit_index + 3'd1;
        end
        if (chunk_end) begin
          walker_open <= 1'b0;
        end else if (bit_accept | empty_accept) begin
          walker_open <= 1'b1;
        end
        if (chunk_end) begin
          flush_count <= FLUSH_SHIFTS;
        end else if (flush_mode & request_ready) begin
          flush_count <= flush_count - 3'd1;
        end
        clear_pending <= (clear_pending | clear_req[SLOT]) & ~store_clear_done;
      end
    end

    // ------------------------------------------------------------------------
    // Counter store
    // ------------------------------------------------------------------------

    rce_counter_store u_store (
      .clk            (stream_clk[SLOT]),
      .rst            (rst),
      .scan_en        (scan_en),
      .request_valid  (request_valid),
      .request_count  (~flush_mode),
      .request_macro  (macro),
      .request_word   ({tree_context, node[7:3]}),
      .request_slot   (node[2:0]),
      .request_bit    (bit_value & ~flush_mode),
      .request_tag    (request_tag),
      .result_space   (result_space),
      .request_ready  (request_ready),
      .clear_start    (clear_start),
      .clearing       (store_clearing),
      .clear_done     (store_clear_done),
      .result_valid   (result_valid),
      .result_bit     (result_bit),
      .result_counter (result_counter),
      .result_tag     (result_tag)
    );

    // ------------------------------------------------------------------------
    // Operation queue
    // ------------------------------------------------------------------------

    operation_t queue [QUEUE_DEPTH];
    logic [1:0] queue_write;
    logic [1:0] queue_read;
    logic [2:0] queue_count;
    logic       queue_pop;

    assign queue_pop    = issue_valid & (issue_stream == 1'(SLOT));
    assign result_space = ({1'b0, queue_count} + {3'd0, result_valid}) < 4'(QUEUE_DEPTH);

    always_ff @(posedge stream_clk[SLOT]) begin
      if (result_valid) begin
        queue[queue_write] <= {result_tag, result_bit, result_counter};
      end
    end

    always_ff @(posedge stream_clk[SLOT]) begin
      if (rst) begin
        queue_write <= 2'd0;
        queue_read  <= 2'd0;
        queue_count <= 3'd0;
      end else begin
        if (result_valid) begin
          queue_write <= queue_write + 2'd1;
        end
        if (queue_pop) begin
          queue_read <= queue_read + 2'd1;
        end
        queue_count <= queue_count + {2'd0, result_valid} - {2'd0, queue_pop};
      end
    end

    operation_t head_op;

    assign head_op           = queue[queue_read];
    assign queue_valid[SLOT] = (queue_count != 3'd0);
    assign queue_head[SLOT]  = head_op;

    // Inside a chunk from its first coded bit to its last
    logic coding;

    always_ff @(posedge stream_clk[SLOT]) begin
      if (rst) begin
        coding <= 1'b0;
      end else if (queue_pop) begin
        coding <= ~head_op.flush & ~head_op.final_bit;
      end
    end

    assign chunk_open[SLOT] = coding;

    // ------------------------------------------------------------------------
    // Carry resolver
    // ------------------------------------------------------------------------

    logic carry_busy;

    rce_carry u_carry (
      .clk         (stream_clk[SLOT]),
      .rst         (rst),
      .scan_en     (scan_en),
      .reserve     (queue_pop),
      .retire      (retire_valid & (retire_stream == 1'(SLOT))),
      .credit_ok   (credit_ok[SLOT]),
      .shift_valid (shift_valid & (shift_stream == 1'(SLOT))),
      .shift_carry (shift_carry),
      .shift_byte  (shift_byte),
      .shift_last  (shift_last),
      .line_offer  (offer[SLOT]),
      .line_data   (offer_data[SLOT]),
      .line_bytes  (offer_bytes[SLOT]),
      .line_last   (offer_last[SLOT]),
      .line_pick   (pick == 1'(SLOT)),
      .line_take   (take[SLOT]),
      .overflow    (overflow_now[SLOT]),
      .busy        (carry_busy)
    );

    // ------------------------------------------------------------------------
    // Activity and status
    // ------------------------------------------------------------------------

    assign stream_busy[SLOT] = head_valid
                             | flush_mode
                             | clear_pending
                             | store_clearing
                             | result_valid
                             | queue_valid[SLOT]
                             | carry_busy;

    assign clear_busy[SLOT] = clear_pending;
    assign clearing[SLOT]   = store_clearing;
  end

  // ==========================================================================
  // Issue (T0)
  // ==========================================================================

  // Slot 0 owns T1 in even cycles, so T0 serves the other slot
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign issue_stream = ~phase;
  assign issue_valid  = queue_valid[issue_stream] & credit_ok[issue_stream];
  assign issue_op     = queue_head[issue_stream];

  rce_range u_range (
    .clk           (lane_clk),
    .stream_clk    (stream_clk),
    .rst           (rst),
    .issue_valid   (issue_valid),
    .issue_stream  (issue_stream),
    .issue_bit     (issue_op.bit_value),
    .issue_counter (issue_op.counter),
    .issue_flush   (issue_op.flush),
    .issue_last    (issue_op.last),
    .shift_valid   (shift_valid),
    .shift_stream  (shift_stream),
    .shift_carry   (shift_carry),
    .shift_byte    (shift_byte),
    .shift_last    (shift_last),
    .retire_valid  (retire_valid),
    .retire_stream (retire_stream)
  );

  // ==========================================================================
  // Line output
  // ==========================================================================

  assign line_free = ~line_valid | line_ready;
  assign pick      = (offer[0] & offer[1]) ? ~served : offer[1];
  assign line_load = line_free & (|offer);
  assign take[0]   = line_load & ~pick;
  assign take[1]   = line_load & pick;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      line_valid <= 1'b0;
      served     <= 1'b1;
    end else begin
      if (line_free) begin
        line_valid <= |offer;
      end
      if (line_load) begin
        served <= pick;
      end
    end
  end

  logic line_clk;

  rce_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_slot  <= pick;
    line_data  <= offer_data[0] | offer_data[1];
    line_bytes <= offer_bytes[0] | offer_bytes[1];
    line_last  <= |offer_last;
  end

  // ==========================================================================
  // Status pulses
  // ==========================================================================

  logic [1:0] slot_lost;

  assign slot_lost[0] = ~issue_stream & chunk_open[0] & ~issue_valid;
  assign slot_lost[1] = issue_stream & chunk_open[1] & ~issue_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_pop  <= 2'b00;
      overflow <= 2'b00;
      stall    <= 2'b00;
    end else begin
      tok_pop  <= head_pop;
      overflow <= overflow_now;
      stall    <= slot_lost;
    end
  end

endmodule
