// ============================================================================
// rce_node_core.sv : core-clock registers, command apply and status word
// ============================================================================
module rce_node_core
  import rce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // Command from the ring side, held while command_request is high
  input  logic                             command_request,
  input  logic                             command_enable_write,
  input  logic [MAX_STREAMS-1:0]           command_enable,
  input  logic [MAX_STREAMS-1:0]           command_clear,
  input  logic [MAX_STREAMS-1:0]           command_flush,
  input  logic [16:0]                      command_error,
  input  logic [1:0]                       command_count,
  output logic                             command_acknowledge,

  // Status word to the ring side, held while status_request is high
  output logic                             status_request,
  input  logic                             status_acknowledge,
  output logic                             reset_notice,
  input  logic                             notice_echo,
  output logic                             word_marker,
  output logic [1:0]                       word_count,
  output logic [MAX_STREAMS-1:0]           word_enable,
  output logic [MAX_STREAMS-1:0]           word_clear_busy,
  output logic [MAX_STREAMS-1:0]           word_flush_busy,
  output logic [16:0]                      word_error,
  output logic [MAX_STREAMS-1:0]           word_open,
  output logic [MAX_STREAMS-1:0]           word_clearing,
  output logic [MAX_STREAMS-1:0]           word_chunk_enabled,
  output logic [31:0]                      word_stalls,
  output logic [MAX_STREAMS-1:0][31:0]     word_bytes_last,
  output logic [MAX_STREAMS-1:0][31:0]     word_bytes_total,

  // Core control
  output logic [MAX_STREAMS-1:0]           enable,
  output logic [MAX_STREAMS-1:0]           clear_request,
  output logic [MAX_STREAMS-1:0]           flush_apply,

  // Core status
  input  logic [MAX_STREAMS-1:0]           clear_busy,
  input  logic [MAX_STREAMS-1:0]           clearing,
  input  logic [MAX_STREAMS-1:0]           flush_pending,
  input  logic [MAX_STREAMS-1:0]           flush_waiting,
  input  logic [MAX_STREAMS-1:0]           chunk_open,
  input  logic [MAX_STREAMS-1:0]           chunk_enabled,
  input  logic [MAX_STREAMS-1:0]           drop_event,
  input  logic [MAX_STREAMS-1:0]           overflow,
  input  logic [MAX_STREAMS-1:0]           stall,
  input  logic [MAX_STREAMS-1:0][31:0]     bytes_last,
  input  logic [MAX_STREAMS-1:0][31:0]     bytes_total
);

  localparam logic [MAX_STREAMS-1:0] PRESENT     = MAX_STREAMS'((1 << STREAMS) - 1);
  localparam logic [16:0]            ERROR_RESET = 17'h10000;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic command_request_sync;
  logic status_acknowledge_sync;
  logic notice_echo_sync;

  rce_sync u_sync_command (
    .clk      (clk),
    .rst      (rst),
    .async_in (command_request),
    .sync_out (command_request_sync)
  );

  rce_sync u_sync_status_ack (
    .clk      (clk),
    .rst      (rst),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_sync)
  );

  rce_sync u_sync_echo (
    .clk      (clk),
    .rst      (rst),
    .async_in (notice_echo),
    .sync_out (notice_echo_sync)
  );

  // --------------------------------------------------------------------------
  // Command apply
  // --------------------------------------------------------------------------

  // Commands are refused while the reset notice is up, because a request
  // seen then may be a stale one that the ring side has already dropped.
  logic       command_take;
  logic [1:0] applied_count;

  assign command_take = command_request_sync & ~command_acknowledge & ~reset_notice;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_acknowledge <= 1'b0;
      applied_count       <= '0;
      enable              <= PRESENT;
      clear_request       <= '0;
      flush_apply         <= '0;
    end else begin
      command_acknowledge <= command_take | (command_acknowledge & command_request_sync);
      clear_request       <= command_take ? command_clear & PRESENT : '0;
      flush_apply         <= command_take ? command_flush & PRESENT : '0;
      if (command_take) begin
        applied_count <= command_count;
      end
      if (command_take && command_enable_write) begin
        enable <= command_enable & PRESENT;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core registers
  // --------------------------------------------------------------------------

  logic [MAX_STREAMS-1:0] overflow_seen;
  logic [MAX_STREAMS-1:0] stall_seen;
  logic [16:0]            error;
  logic [16:0]            error_clear;
  logic [31:0]            stalls;
  logic [3:0]             stall_sum;

  assign error_clear = command_take ? command_error : '0;

  always_comb begin
    stall_sum = '0;
    for (int s = 0; s < MAX_STREAMS; s++) begin
      stall_sum = stall_sum + 4'(stall_seen[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_seen <= '0;
      stall_seen    <= '0;
      error         <= ERROR_RESET;
      stalls        <= '0;
    end else begin
      overflow_seen <= overflow & PRESENT;
      stall_seen    <= stall & PRESENT;
      error         <= (error & ~error_clear) | {1'b0, overflow_seen, drop_event};
      stalls        <= stalls + 32'(stall_sum);
    end
  end

  // --------------------------------------------------------------------------
  // Status word
  // --------------------------------------------------------------------------

  // The notice stays up until the ring side has taken the marked word. A
  // word is only sampled once the echo matches the notice, so after a core
  // reset the ring side is known to have stopped sampling the old word.
  logic status_idle;

  assign status_idle = ~status_request & ~status_acknowledge_sync &
                       (notice_echo_sync == reset_notice);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
      reset_notice   <= 1'b1;
    end else begin
      if (status_idle) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
      if (status_request && status_acknowledge_sync && word_marker) begin
        reset_notice <= 1'b0;
      end
    end
  end

  // The lane's busy flag rises one cycle after clear_request, and never
  // when the request lands in the last cycle of a running clear, because
  // that clear satisfies it. clear_request alone covers the cycle between.
  always_ff @(posedge clk) begin
    if (!rst && status_idle) begin
      word_marker        <= reset_notice;
      word_count         <= applied_count;
      word_enable        <= enable;
      word_clear_busy    <= clear_request | (clear_busy & PRESENT);
      word_flush_busy    <= flush_apply | flush_pending | flush_waiting;
      word_error         <= error;
      word_open          <= chunk_open;
      word_clearing      <= clearing & PRESENT;
      word_chunk_enabled <= chunk_enabled;
      word_stalls        <= stalls;
      word_bytes_last    <= bytes_last;
      word_bytes_total   <= bytes_total;
    end
  end

endmodule
