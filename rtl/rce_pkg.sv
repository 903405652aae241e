// ============================================================================
// rce_pkg.sv : LEINE-RCE sizes and field positions
// ============================================================================
package rce_pkg;

  // Sizing
  localparam int LANES      = 3;
  localparam int STREAMS    = 2 * LANES;
  localparam int MAX_STREAMS = 8;
  localparam int FIFO_DEPTH = 24;

  // Token fields in s_tok_tdata
  localparam int TOKEN_BITS   = 21;
  localparam int TOK_LITERAL  = 0;
  localparam int TOK_MATCH    = 8;
  localparam int TOK_MATCHED  = 16;
  localparam int TOK_CONTEXT  = 17;
  localparam int TOK_NO_LIT   = 20;

  // Identification
  localparam logic [15:0] VERSION = 16'h0100;

endpackage
