// ============================================================================
// rce_tb_coder.sv : reference literal range coder for the testbench
// ============================================================================
package rce_tb_coder_pkg;

  // ==========================================================================
  // Format constants
  // ==========================================================================
  localparam int          COUNTERS      = 8 * 'h300;
  localparam int unsigned COUNTER_START = 1024;
  localparam int          FLUSH_SHIFTS  = 5;

  // ==========================================================================
  // One stream of the coder
  // ==========================================================================
  // Bytes leave in bytes[] as {chunk end, byte}, in the order of the coder.
  class literal_coder;

    int unsigned      counter [COUNTERS];
    longint unsigned  low;
    int unsigned      range;
    logic [7:0]       cache;
    longint unsigned  pending;
    logic [8:0]       bytes [$];
    int unsigned      literals;

    function new();
      bytes.delete();
      start();
    endfunction

    function void start();
      foreach (counter[index]) begin
        counter[index] = COUNTER_START;
      end
      low      = 0;
      range    = 32'hFFFF_FFFF;
      cache    = 8'h00;
      pending  = 1;
      literals = 0;
    endfunction

    function void shift_low();
      logic       carry;
      logic [7:0] value;

      if (low < 64'hFF00_0000 || low >= 64'h1_0000_0000) begin
        carry = low[32];
        value = cache;
        do begin
          bytes.push_back({1'b0, value + {7'd0, carry}});
          value = 8'hFF;
          pending = pending - 1;
        end while (pending != 0);
        cache = low[31:24];
      end
      pending = pending + 1;
      low = (low & 64'h00FF_FFFF) << 8;
    endfunction

    function void code_bit(int index, logic bit_value);
      int unsigned probability;
      int unsigned bound;

      probability = counter[index];
      bound = (range >> 11) * probability;
      if (bit_value) begin
        low = low + longint'(bound);
        range = range - bound;
        counter[index] = probability - (probability >> 5);
      end else begin
        range = bound;
        counter[index] = probability + ((2048 - probability) >> 5);
      end

      if (range < 32'h0100_0000) begin
        range = range << 8;
        shift_low();
      end
    endfunction

    // Token fields as in s_tok_tdata[20:0]
    function void code_literal(logic [20:0] token);
      logic [7:0] literal;
      logic [7:0] match;
      logic       following;
      int         base;
      int         node;
      logic       bit_value;
      logic       match_bit;

      literal   = token[7:0];
      match     = token[15:8];
      following = token[16];
      base      = int'(token[19:17]) * 'h300;
      for (int k = 0; k < 8; k++) begin
        bit_value = literal[7 - k];
        node = (1 << k) | int'(literal >> (8 - k));
        if (following) begin
          match_bit = match[7 - k];
          code_bit(base + 'h100 + (int'(match_bit) << 8) + node, bit_value);
          following = (match_bit == bit_value);
        end else begin
          code_bit(base + node, bit_value);
        end
      end
      literals++;
    endfunction

    // Chunk end: five flush shifts, then the counters start over
    function void finish();
      logic [8:0] last;

      for (int shift = 0; shift < FLUSH_SHIFTS; shift++) begin
        shift_low();
      end
      last = bytes.pop_back();
      bytes.push_back({1'b1, last[7:0]});
      start();
    endfunction

  endclass

endpackage
