// ============================================================================
// rce_range.sv : bound multiply, range and low update
// ============================================================================
module rce_range (
  input  logic        clk,
  input  logic [1:0]  stream_clk,
  input  logic        rst,

  input  logic        issue_valid,
  input  logic        issue_stream,
  input  logic        issue_bit,
  input  logic [10:0] issue_counter,
  input  logic        issue_flush,
  input  logic        issue_last,

  output logic        shift_valid,
  output logic        shift_stream,
  output logic        shift_carry,
  output logic [7:0]  shift_byte,
  output logic        shift_last,
  output logic        retire_valid,
  output logic        retire_stream
);

  localparam int ROWS = 6;

  logic [31:0] range_state [2];
  logic [32:0] low_state   [2];

  // ==========================================================================
  // T1 : Booth partial products and carry-save reduction
  // ==========================================================================

  logic        t1_valid;
  logic        t1_stream;
  logic        t1_bit;
  logic        t1_flush;
  logic        t1_last;
  logic [10:0] t1_counter;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    t1_stream  <= issue_stream;
    t1_bit     <= issue_bit;
    t1_flush   <= issue_flush;
    t1_last    <= issue_last;
    t1_counter <= issue_counter;
  end

  logic [31:0] t1_range;
  logic [20:0] multiplicand;
  logic [12:0] multiplier;
  logic [ROWS-1:0] negative;
  logic [31:0] row [ROWS];

  assign t1_range     = t1_stream ? range_state[1] : range_state[0];
  assign multiplicand = t1_range[31:11];

  // Zero below for the first digit and a zero sign bit above the counter
  assign multiplier = {1'b0, t1_counter, 1'b0};

  for (genvar i = 0; i < ROWS; i++) begin : g_booth
    logic        high;
    logic        middle;
    logic        low;
    logic        single;
    logic        double;
    logic [21:0] magnitude;
    logic [21:0] digit;

    assign high   = multiplier[2*i+2];
    assign middle = multiplier[2*i+1];
    assign low    = multiplier[2*i];

    assign negative[i] = high & ~(middle & low);
    assign single      = middle ^ low;
    assign double      = (high & ~middle & ~low) | (~high & middle & low);

    always_comb begin
      if (single) begin
        magnitude = {1'b0, multiplicand};
      end else if (double) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = 22'd0;
      end
    end

    assign digit = magnitude ^ {22{negative[i]}};

    // Sign extension is folded into constant ones, and the two's complement
    // increment of each negative row rides in the free low bits of the next.
    if (i == 0) begin : g_first
      assign row[i] = {7'd0, ~negative[0], negative[0], negative[0], digit};
    end else if (i < ROWS - 1) begin : g_inner
      logic [31:0] body;
      assign body   = {8'd0, 1'b1, ~negative[i], digit} << (2 * i);
      assign row[i] = body | ({31'd0, negative[i-1]} << (2 * i - 2));
    end else begin : g_last
      assign row[i] = {digit, 1'b0, negative[i-1], 8'd0};
    end
  end

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[30:0], 1'b0};
  endfunction

  logic [63:0] level_a;
  logic [63:0] level_b;
  logic [63:0] level_c;
  logic [63:0] level_d;
  logic [63:0] level_e;

  // Reduction tree
  assign level_a = compress(row[0], row[1], row[2]);
  assign level_b = compress(row[3], row[4], row[5]);
  assign level_c = compress(level_a[63:32], level_a[31:0], level_b[63:32]);
  assign level_d = compress(level_c[63:32], level_c[31:0], level_b[31:0]);

  // Range minus bound in carry-save form, short of a constant 2
  assign level_e = compress(t1_range, ~level_d[63:32], ~level_d[31:0]);

  // ==========================================================================
  // T2 : carry-propagate adds, select and renormalize
  // ==========================================================================

  logic        t2_valid;
  logic        t2_stream;
  logic        t2_bit;
  logic        t2_flush;
  logic        t2_last;
  logic [31:0] t2_bound_sum;
  logic [31:0] t2_bound_carry;
  logic [31:0] t2_rest_sum;
  logic [31:1] t2_rest_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    t2_stream      <= t1_stream;
    t2_bit         <= t1_bit;
    t2_flush       <= t1_flush;
    t2_last        <= t1_last;
    t2_bound_sum   <= level_d[63:32];
    t2_bound_carry <= level_d[31:0];
    t2_rest_sum    <= level_e[63:32];
    t2_rest_carry  <= level_e[31:1];
  end

  logic [31:0] bound;
  logic [32:0] rest_total;
  logic [31:0] rest;
  logic [31:0] next_range;
  logic        renormalize;
  logic [31:0] range_update;

  assign bound = t2_bound_sum + t2_bound_carry;

  // Both operands carry a one below bit 0, which adds the missing 2 as a
  // carry into bit 1 and into the free bit 0 of the carry word.
  assign rest_total = {t2_rest_sum, 1'b1} + {t2_rest_carry, 2'b11};
  assign rest       = rest_total[32:1];

  assign next_range   = t2_bit ? rest : bound;
  assign renormalize  = (next_range[31:24] == 8'd0);
  assign range_update = renormalize ? {next_range[23:0], 8'd0} : next_range;

  for (genvar s = 0; s < 2; s++) begin : g_range
    logic [31:0] state;

    always_ff @(posedge stream_clk[s]) begin
      if (rst) begin
        state <= 32'hFFFF_FFFF;
      end else if (t2_valid & (t2_stream == s)) begin
        if (t2_last) begin
          state <= 32'hFFFF_FFFF;
        end else if (~t2_flush) begin
          state <= range_update;
        end
      end
    end

    assign range_state[s] = state;
  end

  // ==========================================================================
  // T3 : low update and shift
  // ==========================================================================

  logic        t3_valid;
  logic        t3_stream;
  logic        t3_shift;
  logic        t3_last;
  logic [31:0] t3_addend;

  always_ff @(posedge clk) begin
    if (rst) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge clk) begin
    t3_stream <= t2_stream;
    t3_shift  <= t2_flush | renormalize;
    t3_last   <= t2_last;
    t3_addend <= (t2_bit & ~t2_flush) ? bound : 32'd0;
  end

  logic [32:0] low_sum;
  logic [32:0] low_update;

  assign low_sum    = (t3_stream ? low_state[1] : low_state[0]) + {1'b0, t3_addend};
  assign low_update = t3_shift ? {1'b0, low_sum[23:0], 8'd0} : low_sum;

  for (genvar s = 0; s < 2; s++) begin : g_low
    logic [32:0] state;

    always_ff @(posedge stream_clk[s]) begin
      if (rst) begin
        state <= 33'd0;
      end else if (t3_valid & (t3_stream == s)) begin
        state <= low_update;
      end
    end

    assign low_state[s] = state;
  end

  assign shift_valid   = t3_valid & t3_shift;
  assign shift_stream  = t3_stream;
  assign shift_carry   = low_sum[32];
  assign shift_byte    = low_sum[31:24];
  assign shift_last    = t3_last;
  assign retire_valid  = t3_valid & ~t3_shift;
  assign retire_stream = t3_stream;

endmodule
