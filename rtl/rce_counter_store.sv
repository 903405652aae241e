// ============================================================================
// rce_counter_store.sv : counter macros with read-modify-write and clear
// ============================================================================
module rce_counter_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic        request_count,
  input  logic [1:0]  request_macro,
  input  logic [7:0]  request_word,
  input  logic [2:0]  request_slot,
  input  logic        request_bit,
  input  logic [2:0]  request_tag,
  input  logic        result_space,
  output logic        request_ready,

  input  logic        clear_start,
  output logic        clearing,
  output logic        clear_done,

  output logic        result_valid,
  output logic        result_bit,
  output logic [10:0] result_counter,
  output logic [2:0]  result_tag
);

  localparam int MACROS = 3;
  localparam int SLOTS  = 8;

  localparam logic [15:0] SLOT_INIT = 16'h0400;

  // ==========================================================================
  // Request stage
  // ==========================================================================

  logic [MACROS-1:0] request_select;
  logic [MACROS-1:0] request_read;
  logic [MACROS-1:0] port_blocked;
  logic              request_accept;

  logic              update_valid;
  logic              update_bit;
  logic [7:0]        update_word;
  logic [2:0]        update_tag;

  logic        clear_run;
  logic        clear_next;
  logic [7:0]  clear_word;

  assign request_select[0] = (request_macro == 2'd0);
  assign request_select[1] = (request_macro == 2'd1);
  assign request_select[2] = (request_macro == 2'd2);

  // The update stage writes back in the cycle after each read, so a read of
  // the same macro waits one cycle and always finds the newest word.
  assign request_ready  = result_space & ~(request_count & |(port_blocked & request_select));
  assign request_accept = request_valid & request_ready;
  assign request_read   = {MACROS{request_accept & request_count}} & request_select;

  // Port state for the next cycle, so that ready starts from flops only
  always_ff @(posedge clk) begin
    port_blocked <= {MACROS{clear_next}} | request_read;
  end

  // ==========================================================================
  // Update stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= request_accept;
    end
  end

  always_ff @(posedge clk) begin
    update_bit  <= request_bit;
    update_word <= request_word;
    update_tag  <= request_tag;
  end

  // ==========================================================================
  // Clear sequencer
  // ==========================================================================

  assign clear_next = rst | clear_start | (clear_run & (clear_word != 8'hFF));

  always_ff @(posedge clk) begin
    clear_run <= clear_next;
    if (rst | clear_start) begin
      clear_word <= 8'd0;
    end else if (clear_run) begin
      clear_word <= clear_word + 8'd1;
    end
  end

  // A read blocks one macro at a time, so all three ports are blocked only
  // by a clear. The walker takes the flag from these light flops and stays
  // off the select net of the write data.
  assign clearing   = &port_blocked;
  assign clear_done = clear_run & (clear_word == 8'hFF);

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [10:0] macro_counter [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [127:0] read_data;
    logic [127:0] write_data;
    logic [7:0]   address;
    logic [7:0]   pick;
    logic [10:0]  counter;
    logic         carry_in;
    logic [10:0]  addend;
    logic [11:0]  sum;
    logic [10:0]  adapted;

    // A clear takes the port from the update stage, so the write-back of a
    // chunk's last bit is dropped and nothing stale lands after the clear.
    // Outside a clear the port is blocked only by its own write-back.
    always_comb begin
      if (clear_run) begin
        address = clear_word;
      end else if (port_blocked[m]) begin
        address = update_word;
      end else begin
        address = request_word;
      end
    end

    // One-hot slot of the update, zero when this macro was not read
    always_ff @(posedge clk) begin
      pick <= request_read[m] ? SLOTS'(1) << request_slot : '0;
    end

    // Counter of the picked slot
    always_comb begin
      counter = '0;
      for (int j = 0; j < SLOTS; j++) begin
        counter = counter | (read_data[16*j +: 11] & {11{pick[j]}});
      end
    end

    // Both updates share one add. A one adds -(p >> 5), and a zero adds
    // (2048 - p) >> 5, which equals 63 - (p >> 5) plus one when p[4:0] is 0.
    assign carry_in = update_bit | (counter[4:0] == 5'd0);
    assign addend   = {{5{update_bit}}, ~counter[10:5]};
    assign sum      = {counter, 1'b1} + {addend, carry_in};
    assign adapted  = sum[11:1];

    // Merged word, or the initial counters while clearing
    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      always_comb begin
        if (clear_run) begin
          write_data[16*j +: 16] = SLOT_INIT;
        end else if (pick[j]) begin
          write_data[16*j +: 16] = {5'd0, adapted};
        end else begin
          write_data[16*j +: 16] = {5'd0, read_data[16*j +: 11]};
        end
      end
    end

    rce_sram u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (clear_run | request_read[m] | port_blocked[m]),
      .write      (clear_run | port_blocked[m]),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    assign macro_counter[m] = counter;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  assign result_valid = update_valid;
  assign result_bit   = update_bit;
  assign result_tag   = update_tag;

  // Only the macro that was read has a picked slot
  assign result_counter = macro_counter[0] | macro_counter[1] | macro_counter[2];

endmodule
