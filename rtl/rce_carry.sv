// ============================================================================
// rce_carry.sv : carry resolver and coded byte lines
// ============================================================================
module rce_carry (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         reserve,
  input  logic         retire,
  output logic         credit_ok,

  input  logic         shift_valid,
  input  logic         shift_carry,
  input  logic [7:0]   shift_byte,
  input  logic         shift_last,

  output logic         line_offer,
  output logic [127:0] line_data,
  output logic [4:0]   line_bytes,
  output logic         line_last,
  input  logic         line_pick,
  input  logic         line_take,

  output logic         overflow,
  output logic         busy
);

  localparam int QUEUE_DEPTH = 4;

  localparam logic [23:0] PENDING_MAX = 24'hFF_FFFF;

  // ==========================================================================
  // Shift queue and credits
  // ==========================================================================

  logic [9:0] queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [2:0] credits;
  logic       queue_pop;
  logic       head_valid;
  logic       head_carry;
  logic [7:0] head_byte;
  logic       head_last;

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      queue[queue_write] <= {shift_last, shift_carry, shift_byte};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (shift_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, shift_valid} - {2'd0, queue_pop};
    end
  end

  // Every issued operation holds a credit until it leaves T3 without a
  // shift or its byte leaves the queue, so the queue never overflows.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(QUEUE_DEPTH);
    end else begin
      credits <= credits - {2'd0, reserve} + {2'd0, retire} + {2'd0, queue_pop};
    end
  end

  assign credit_ok = (credits != 3'd0);

  assign head_valid = (queue_count != 3'd0);
  assign head_last  = queue[queue_read][9];
  assign head_carry = queue[queue_read][8];
  assign head_byte  = queue[queue_read][7:0];

  // ==========================================================================
  // Resolver
  // ==========================================================================

  logic [7:0]  cache;
  logic [23:0] pending;
  logic        emitting;
  logic        padding;
  logic        run_carry;
  logic        run_last;
  logic        fill_select;
  logic [3:0]  fill_count;
  logic [4:0]  fill_bytes;
  logic [1:0]  buffer_ready;

  logic        space_free;
  logic        resolve;
  logic        start;
  logic        absorb;
  logic        resume;
  logic        pad;
  logic        emit;
  logic        run_done;
  logic        chunk_done;
  logic        close;
  logic [7:0]  emit_value;

  assign space_free = ~buffer_ready[fill_select];

  // ShiftLow resolves unless low is 0xFFxxxxxx with no carry
  assign resolve = head_carry | (head_byte != 8'hFF);
  assign start   = ~emitting & ~padding & head_valid & resolve & space_free;
  assign absorb  = ~emitting & ~padding & head_valid & ~resolve;
  assign resume  = emitting & space_free;
  assign pad     = padding & space_free;
  assign emit    = start | resume | pad;

  assign queue_pop = start | absorb;

  // The pending count doubles as the length of the run still to send
  assign run_done   = (pending == 24'd1);
  assign chunk_done = (start | resume) & run_done & (emitting ? run_last : head_last);
  assign close      = emit & (fill_count == 4'd15);

  always_comb begin
    if (start) begin
      emit_value = cache + {7'd0, head_carry};
    end else if (resume) begin
      emit_value = run_carry ? 8'h00 : 8'hFF;
    end else begin
      emit_value = 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cache     <= 8'd0;
      pending   <= 24'd1;
      emitting  <= 1'b0;
      run_carry <= 1'b0;
      run_last  <= 1'b0;
    end else begin
      if (start) begin
        cache     <= head_byte;
        run_carry <= head_carry;
        run_last  <= head_last;
      end
      if (absorb) begin
        if (pending != PENDING_MAX) begin
          pending <= pending + 24'd1;
        end
      end else if (start | resume) begin
        pending <= run_done ? 24'd1 : pending - 24'd1;
      end
      if (start | resume) begin
        emitting <= ~run_done;
      end
    end
  end

  assign overflow = absorb & (pending == PENDING_MAX);

  // ==========================================================================
  // Line fill
  // ==========================================================================

  // A chunk's short last line is padded to 16 slots so that its first byte
  // reaches byte 0 of the shift register.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_select <= 1'b0;
      fill_count  <= 4'd0;
      padding     <= 1'b0;
    end else if (emit) begin
      fill_count <= fill_count + 4'd1;
      if (fill_count == 4'd15) begin
        fill_select <= ~fill_select;
        padding     <= 1'b0;
      end else if (chunk_done) begin
        padding <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_done) begin
      fill_bytes <= {1'b0, fill_count} + 5'd1;
    end
  end

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  logic        write_valid;
  logic        write_select;
  logic [7:0]  write_value;
  logic        write_close;
  logic [4:0]  write_bytes;
  logic        write_last;
  logic        out_select;

  logic [1:0][127:0] buffer;
  logic [1:0][4:0]   buffer_bytes;
  logic [1:0]        buffer_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    write_select <= fill_select;
    write_value  <= emit_value;
    write_close  <= close;
    write_bytes  <= padding ? fill_bytes : 5'd16;
    write_last   <= padding | chunk_done;
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic buffer_clk;

    rce_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (write_valid & (write_select == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    logic [127:0] line;

    always_ff @(posedge buffer_clk) begin
      line <= {write_value, line[127:8]};
    end

    assign buffer[b] = line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_ready <= 2'b00;
      out_select   <= 1'b0;
    end else begin
      if (write_valid & write_close) begin
        buffer_ready[write_select] <= 1'b1;
      end
      if (line_take) begin
        buffer_ready[out_select] <= 1'b0;
        out_select               <= ~out_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid & write_close) begin
      buffer_bytes[write_select] <= write_bytes;
      buffer_last[write_select]  <= write_last;
    end
  end

  // The lane ORs both streams, so an unpicked stream drives zeros
  logic [1:0] out_pick;

  assign out_pick[0] = line_pick & ~out_select;
  assign out_pick[1] = line_pick & out_select;

  assign line_offer = buffer_ready[out_select];
  assign line_data  = (buffer[0] & {128{out_pick[0]}}) | (buffer[1] & {128{out_pick[1]}});
  assign line_bytes = (buffer_bytes[0] & {5{out_pick[0]}}) | (buffer_bytes[1] & {5{out_pick[1]}});
  assign line_last  = |(buffer_last & out_pick);

  assign busy = (credits != 3'(QUEUE_DEPTH)) | emitting | padding | write_valid | (|buffer_ready);

endmodule
