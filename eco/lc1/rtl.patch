# ============================================================================
# rtl.patch : version 0x0101 intake on the frozen RTL
# ============================================================================
diff -u a/rtl/rce_intake.sv b/rtl/rce_intake.sv
--- a/rtl/rce_intake.sv	2026-12-24 20:02:26.761860659 +0000
+++ b/rtl/rce_intake.sv	2026-12-24 20:02:26.766222724 +0000
@@ -38,7 +38,10 @@
   localparam logic [4:0]             CREDITS   = 5'(FIFO_DEPTH);
   localparam logic [TOKEN_BITS-1:0]  END_TOKEN = TOKEN_BITS'(1) << TOK_NO_LIT;
 
+  // Poison is the top field, so the other fields keep their bit positions
+  // and their registers keep the names of version 0x0100.
   typedef struct packed {
+    logic                  poison;
     logic                  valid;
     logic                  flush_after;
     logic [2:0]            dest;
@@ -60,7 +63,7 @@
 
   logic   unused_tdata;
 
-  assign unused_tdata = ^s_tok_tdata[63:TOKEN_BITS];
+  assign unused_tdata = ^s_tok_tdata[62:TOKEN_BITS];
 
   // The synchronized reset acts at the edge after it rises, and ready could
   // only fall there too, so the port is gated with it to take no token at
@@ -73,6 +76,7 @@
     incoming.flush_after = 1'b0;
     incoming.dest        = s_tok_tdest;
     incoming.last        = s_tok_tlast;
+    incoming.poison      = s_tok_tdata[63];
     incoming.data        = s_tok_tdata[TOKEN_BITS-1:0];
   end
 
@@ -147,12 +151,23 @@
   logic head_coded;
   logic head_done;
   logic head_emit;
+  logic head_last;
+
+  logic [TOKEN_BITS-1:0] head_token;
+
+  // A poisoned token goes on as a no-literal token with tlast
+  always_comb begin
+    head_token             = head.data;
+    head_token[TOK_NO_LIT] = head.data[TOK_NO_LIT] | head.poison;
+  end
+
+  assign head_last = head.last | head.poison;
 
   // A no-literal token without tlast only opens the chunk, so it never goes
   // to the lane and needs no credit.
   assign head_keep  = PRESENT[head.dest] &
                       (open[head.dest] ? chunk_enable[head.dest] : enable[head.dest]);
-  assign head_skip  = head.data[TOK_NO_LIT] & ~head.last;
+  assign head_skip  = head_token[TOK_NO_LIT] & ~head_last;
   assign head_coded = head_keep & ~head_skip;
   assign head_done  = head.valid & ~flush_now[head.dest] &
                       (~head_coded | (has_credit[head.dest] & ~flush_emit));
@@ -223,7 +238,7 @@
         credit[s]    <= PRESENT[s] ? CREDITS : 5'd0;
       end else begin
         if (head_here[s]) begin
-          open[s] <= ~head.last;
+          open[s] <= ~head_last;
         end else if (flush_here[s] && flush_codes) begin
           open[s] <= 1'b0;
         end
@@ -245,8 +260,8 @@
 
   always_ff @(posedge clk) begin
     send_slot <= emit_stream[0];
-    send_data <= flush_emit ? END_TOKEN : head.data;
-    send_last <= flush_emit | head.last;
+    send_data <= flush_emit ? END_TOKEN : head_token;
+    send_last <= flush_emit | head_last;
     tok_slot  <= send_slot;
     tok_data  <= send_data;
     tok_last  <= send_last;
@@ -260,9 +275,9 @@
     end else begin
       send_valid <= emit ? LANES'(1) << emit_stream[2:1] : '0;
       tok_valid  <= send_valid;
-      end_sent   <= (flush_emit | head.last) ? emit_here : '0;
+      end_sent   <= (flush_emit | head_last) ? emit_here : '0;
       flush_sent <= flush_emit ? emit_here : '0;
-      drop_event <= head_keep ? '0 : head_here;
+      drop_event <= (head_keep & ~head.poison) ? '0 : head_here;
     end
   end
 
Only in b/rtl: rce_intake.sv.orig
diff -u a/rtl/rce_pkg.sv b/rtl/rce_pkg.sv
--- a/rtl/rce_pkg.sv	2026-12-24 20:02:26.762072972 +0000
+++ b/rtl/rce_pkg.sv	2026-12-24 20:02:26.766274698 +0000
@@ -18,6 +18,6 @@
   localparam int TOK_NO_LIT   = 20;
 
   // Identification
-  localparam logic [15:0] VERSION = 16'h0100;
+  localparam logic [15:0] VERSION = 16'h0101;
 
 endpackage
