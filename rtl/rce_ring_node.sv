// ============================================================================
// rce_ring_node.sv : register ring node, shadows and command sender
// ============================================================================
module rce_ring_node
  import rce_pkg::*;
(
  // Ring
  input  logic                             ring_clk,
  input  logic                             ring_rst,
  input  logic                             ring_in_valid,
  input  logic [7:0]                       ring_in_data,
  output logic                             ring_out_valid,
  output logic [7:0]                       ring_out_data,

  // Core clock
  input  logic                             clk,
  input  logic                             rst,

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

  localparam logic [MAX_STREAMS-1:0] PRESENT = MAX_STREAMS'((1 << STREAMS) - 1);
  localparam logic [31:0]            CONFIG  = {VERSION, 8'(STREAMS), 8'(LANES)};

  // Register addresses
  localparam logic [6:0] ADDR_ENABLE = 7'h00;
  localparam logic [6:0] ADDR_CLEAR  = 7'h01;
  localparam logic [6:0] ADDR_FLUSH  = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_ERROR  = 7'h04;
  localparam logic [6:0] ADDR_CONFIG = 7'h05;
  localparam logic [6:0] ADDR_STALLS = 7'h06;

  // --------------------------------------------------------------------------
  // Core-clock half
  // --------------------------------------------------------------------------

  logic                         command_request;
  logic                         command_enable_write;
  logic [MAX_STREAMS-1:0]       command_enable;
  logic [MAX_STREAMS-1:0]       command_clear;
  logic [MAX_STREAMS-1:0]       command_flush;
  logic [16:0]                  command_error;
  logic [1:0]                   sent_count;
  logic                         command_acknowledge;

  logic                         status_request;
  logic                         status_acknowledge;
  logic                         reset_notice;
  logic                         notice_echo;
  logic                         word_marker;
  logic [1:0]                   word_count;
  logic [MAX_STREAMS-1:0]       word_enable;
  logic [MAX_STREAMS-1:0]       word_clear_busy;
  logic [MAX_STREAMS-1:0]       word_flush_busy;
  logic [16:0]                  word_error;
  logic [MAX_STREAMS-1:0]       word_open;
  logic [MAX_STREAMS-1:0]       word_clearing;
  logic [MAX_STREAMS-1:0]       word_chunk_enabled;
  logic [31:0]                  word_stalls;
  logic [MAX_STREAMS-1:0][31:0] word_bytes_last;
  logic [MAX_STREAMS-1:0][31:0] word_bytes_total;

  rce_node_core u_core (
    .clk                  (clk),
    .rst                  (rst),
    .command_request      (command_request),
    .command_enable_write (command_enable_write),
    .command_enable       (command_enable),
    .command_clear        (command_clear),
    .command_flush        (command_flush),
    .command_error        (command_error),
    .command_count        (sent_count),
    .command_acknowledge  (command_acknowledge),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .reset_notice         (reset_notice),
    .notice_echo          (notice_echo),
    .word_marker          (word_marker),
    .word_count           (word_count),
    .word_enable          (word_enable),
    .word_clear_busy      (word_clear_busy),
    .word_flush_busy      (word_flush_busy),
    .word_error           (word_error),
    .word_open            (word_open),
    .word_clearing        (word_clearing),
    .word_chunk_enabled   (word_chunk_enabled),
    .word_stalls          (word_stalls),
    .word_bytes_last      (word_bytes_last),
    .word_bytes_total     (word_bytes_total),
    .enable               (enable),
    .clear_request        (clear_request),
    .flush_apply          (flush_apply),
    .clear_busy           (clear_busy),
    .clearing             (clearing),
    .flush_pending        (flush_pending),
    .flush_waiting        (flush_waiting),
    .chunk_open           (chunk_open),
    .chunk_enabled        (chunk_enabled),
    .drop_event           (drop_event),
    .overflow             (overflow),
    .stall                (stall),
    .bytes_last           (bytes_last),
    .bytes_total          (bytes_total)
  );

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic status_request_sync;
  logic notice_sync;
  logic command_acknowledge_sync;

  rce_sync u_sync_status (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  rce_sync u_sync_notice (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (reset_notice),
    .sync_out (notice_sync)
  );

  rce_sync u_sync_command_ack (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (command_acknowledge),
    .sync_out (command_acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Packet framing
  // --------------------------------------------------------------------------

  logic       armed;
  logic [2:0] position;
  logic       execute;
  logic       write_access;
  logic       nack;
  logic [6:0] address;
  logic       byte_in;
  logic       header_byte;
  logic       address_byte;
  logic       data_byte;
  logic       final_byte;
  logic [2:0] hop;
  logic       done;

  assign byte_in      = ring_in_valid & armed;
  assign header_byte  = byte_in & (position == 3'd0);
  assign address_byte = byte_in & (position == 3'd1);
  assign data_byte    = byte_in & (position >= 3'd2) & (position <= 3'd5);
  assign final_byte   = byte_in & (position == 3'd5);
  assign hop          = ring_in_data[7:5];
  assign done         = ring_in_data[3];

  // After a ring reset the node waits for an idle cycle, so that it never
  // takes the middle of a packet for a header.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      armed          <= 1'b0;
      position       <= '0;
      execute        <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= byte_in;
      if (!ring_in_valid) begin
        armed    <= 1'b1;
        position <= '0;
      end else if (position != 3'd6) begin
        position <= position + 3'd1;
      end
      if (header_byte) begin
        execute <= ~done & (hop == 3'd0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [6:0] in_address;
  logic       mapped;
  logic       core_side;
  logic       writable;
  logic       shadow_valid;
  logic       shadow_live;
  logic       nack_now;

  assign in_address  = ring_in_data[6:0];
  assign mapped      = (in_address <= ADDR_STALLS) | (in_address[6:4] == 3'b001);
  assign core_side   = mapped & (in_address != ADDR_CONFIG);
  assign writable    = (in_address == ADDR_ENABLE) | (in_address == ADDR_CLEAR) |
                       (in_address == ADDR_FLUSH)  | (in_address == ADDR_ERROR);
  assign shadow_live = shadow_valid & ~notice_sync;
  assign nack_now    = ~mapped | (write_access & ~writable) | (core_side & ~shadow_live);

  // --------------------------------------------------------------------------
  // Shadows
  // --------------------------------------------------------------------------

  logic [MAX_STREAMS-1:0]       enable_shadow;
  logic [MAX_STREAMS-1:0]       clear_shadow;
  logic [MAX_STREAMS-1:0]       flush_shadow;
  logic [16:0]                  error_shadow;
  logic [MAX_STREAMS-1:0]       open_shadow;
  logic [MAX_STREAMS-1:0]       clearing_shadow;
  logic [MAX_STREAMS-1:0]       chunk_enabled_shadow;
  logic [31:0]                  stalls_shadow;
  logic [MAX_STREAMS-1:0][31:0] bytes_last_shadow;
  logic [MAX_STREAMS-1:0][31:0] bytes_total_shadow;

  // --------------------------------------------------------------------------
  // Read and write data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] packet_data;
  logic [31:0] write_value;
  logic        write_now;
  logic        write_enable;
  logic        write_clear;
  logic        write_flush;
  logic        write_error;

  always_comb begin
    read_value = '0;
    case (in_address)
      ADDR_ENABLE: read_value = 32'(enable_shadow);
      ADDR_CLEAR:  read_value = 32'(clear_shadow);
      ADDR_FLUSH:  read_value = 32'(flush_shadow);
      ADDR_STATUS: read_value = {chunk_enabled_shadow, flush_shadow, clearing_shadow, open_shadow};
      ADDR_ERROR:  read_value = 32'(error_shadow);
      ADDR_CONFIG: read_value = CONFIG;
      ADDR_STALLS: read_value = stalls_shadow;
      default: begin
        if (in_address[6:4] == 3'b001) begin
          read_value = in_address[3] ? bytes_total_shadow[in_address[2:0]] :
                                       bytes_last_shadow[in_address[2:0]];
        end
      end
    endcase
  end

  assign write_now    = final_byte & execute & write_access & ~nack;
  assign write_value  = {ring_in_data, packet_data[31:8]};
  assign write_enable = write_now & (address == ADDR_ENABLE);
  assign write_clear  = write_now & (address == ADDR_CLEAR);
  assign write_flush  = write_now & (address == ADDR_FLUSH);
  assign write_error  = write_now & (address == ADDR_ERROR);

  // Read data is taken whole when the address arrives and shifted out a
  // byte at a time; write data is shifted in the same way.
  always_ff @(posedge ring_clk) begin
    if (header_byte) begin
      write_access <= ring_in_data[4];
    end
    if (address_byte) begin
      address <= in_address;
      nack    <= nack_now;
    end
    if (address_byte && execute && !write_access && !nack_now) begin
      packet_data <= read_value;
    end else if (data_byte) begin
      packet_data <= write_value;
    end
  end

  // --------------------------------------------------------------------------
  // Ring output
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_in_data;
    if (header_byte && !done) begin
      if (hop != 3'd0) begin
        ring_out_data[7:5] <= hop - 3'd1;
      end else begin
        ring_out_data[3] <= 1'b1;
      end
    end
    if (address_byte && execute) begin
      ring_out_data[7] <= nack_now;
    end
    if (data_byte && execute && !write_access && !nack) begin
      ring_out_data <= packet_data[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Status word intake
  // --------------------------------------------------------------------------

  // Command fields of a word are taken only when the word was sampled after
  // the latest command was applied. Before the first command after a reset
  // every word is taken and its count adopted.
  logic pending_valid;
  logic count_locked;
  logic status_take;
  logic word_stale;
  logic word_current;
  logic take_commands;

  assign status_take   = status_request_sync & ~status_acknowledge;
  assign word_current  = status_take & ~word_marker & ~word_stale;
  assign take_commands = word_current & ~pending_valid &
                         (~count_locked | (word_count == sent_count));

  // The echo of a reset notice rises only while the status handshake is
  // idle, so once the core sees it no request from before the reset can
  // still be taken.
  //
  // The first word taken after a ring reset is acknowledged and dropped. The
  // core may have sampled it before it applied a command that was in flight
  // at the reset, and the next word is sampled only after this handshake.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_acknowledge <= 1'b0;
      notice_echo        <= 1'b0;
      shadow_valid       <= 1'b0;
      word_stale         <= 1'b1;
    end else begin
      status_acknowledge <= status_request_sync;
      if (status_take) begin
        word_stale <= 1'b0;
      end
      if (!notice_sync) begin
        notice_echo <= 1'b0;
      end else if (!status_request_sync && !status_acknowledge) begin
        notice_echo <= 1'b1;
      end
      if (notice_sync) begin
        shadow_valid <= 1'b0;
      end else if (word_current) begin
        shadow_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word_current) begin
      open_shadow          <= word_open;
      clearing_shadow      <= word_clearing;
      chunk_enabled_shadow <= word_chunk_enabled;
      stalls_shadow        <= word_stalls;
      bytes_last_shadow    <= word_bytes_last;
      bytes_total_shadow   <= word_bytes_total;
    end

    if (write_enable) begin
      enable_shadow <= write_value[7:0] & PRESENT;
    end else if (take_commands) begin
      enable_shadow <= word_enable;
    end
    clear_shadow <= (take_commands ? word_clear_busy : clear_shadow) |
                    (write_clear ? write_value[7:0] & PRESENT : '0);
    flush_shadow <= (take_commands ? word_flush_busy : flush_shadow) |
                    (write_flush ? write_value[7:0] & PRESENT : '0);
    error_shadow <= (take_commands ? word_error : error_shadow) &
                    ~(write_error ? write_value[16:0] : '0);
  end

  // --------------------------------------------------------------------------
  // Command sender
  // --------------------------------------------------------------------------

  // Writes merge into the pending command while one is in flight. The first
  // command after a reset skips a count, so that a word carrying a command
  // applied by the core during a ring reset cannot match it.
  logic                   pending_enable_write;
  logic [MAX_STREAMS-1:0] pending_enable;
  logic [MAX_STREAMS-1:0] pending_clear;
  logic [MAX_STREAMS-1:0] pending_flush;
  logic [16:0]            pending_error;
  logic                   command_send;
  logic                   write_command;

  assign write_command = write_enable | write_clear | write_flush | write_error;
  assign command_send  = ~command_request & ~command_acknowledge_sync &
                         pending_valid & ~notice_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || notice_sync) begin
      command_request      <= 1'b0;
      count_locked         <= 1'b0;
      pending_valid        <= 1'b0;
      pending_enable_write <= 1'b0;
      pending_clear        <= '0;
      pending_flush        <= '0;
      pending_error        <= '0;
    end else begin
      if (command_send) begin
        command_request <= 1'b1;
        count_locked    <= 1'b1;
      end else if (command_acknowledge_sync) begin
        command_request <= 1'b0;
      end
      pending_valid        <= write_command | (pending_valid & ~command_send);
      pending_enable_write <= write_enable | (pending_enable_write & ~command_send);
      pending_clear        <= (command_send ? '0 : pending_clear) |
                              (write_clear ? write_value[7:0] & PRESENT : '0);
      pending_flush        <= (command_send ? '0 : pending_flush) |
                              (write_flush ? write_value[7:0] & PRESENT : '0);
      pending_error        <= (command_send ? '0 : pending_error) |
                              (write_error ? write_value[16:0] : '0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_enable) begin
      pending_enable <= write_value[7:0] & PRESENT;
    end
    if (command_send) begin
      command_enable_write <= pending_enable_write;
      command_enable       <= pending_enable;
      command_clear        <= pending_clear;
      command_flush        <= pending_flush;
      command_error        <= pending_error;
      sent_count           <= sent_count + (count_locked ? 2'd1 : 2'd2);
    end else if (word_current && !count_locked) begin
      sent_count <= word_count;
    end
  end

endmodule
