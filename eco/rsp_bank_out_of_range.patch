diff -ru a/rtl/rsp_bank.sv b/rtl/rsp_bank.sv
--- a/rtl/rsp_bank.sv
+++ b/rtl/rsp_bank.sv
@@ -55,6 +55,7 @@
   logic [63:0]        m_context;
   logic               m_qualified;
   logic               m_stale;
+  logic               m_out_of_range;
   logic               m_done;
   logic [63:0]        m_next;
   logic               ack_push;
@@ -130,6 +131,7 @@
     .r_post        (r_post),
     .r_row         (r_row),
     .r_generation  (r_data[OP_GEN_LO +: 16]),
+    .r_psn         (r_data[OP_PSN_LO +: 8]),
     .r_row_valid   (r_row_valid),
     .r_same_row_m  (r_same_row_m),
     .r_same_row_w  (r_same_row_w),
@@ -139,6 +141,7 @@
     .m_context     (m_context),
     .m_qualified   (m_qualified),
     .m_stale       (m_stale),
+    .m_out_of_range (m_out_of_range),
     .m_done        (m_done)
   );
 
@@ -227,6 +230,7 @@
     .m_context      (m_context),
     .m_qualified    (m_qualified),
     .m_stale        (m_stale),
+    .m_out_of_range (m_out_of_range),
     .m_done         (m_done),
     .m_next         (m_next),
     .ack_push       (ack_push),
diff -ru a/rtl/rsp_bank_check.sv b/rtl/rsp_bank_check.sv
--- a/rtl/rsp_bank_check.sv
+++ b/rtl/rsp_bank_check.sv
@@ -19,6 +19,7 @@
   input  logic [63:0]                m_context,
   input  logic                       m_qualified,
   input  logic                       m_stale,
+  input  logic                       m_out_of_range,
   input  logic                       m_done,
   output logic [63:0]                m_next,
 
@@ -84,14 +85,12 @@
   assign hit = lane_hit[lane];
   assign mask = 64'd1 << psn[5:0];
 
-  // Out-of-range descriptors do not exist in this revision. The next transport
-  // revision sets this term, which then stops the count and marks the message
-  // errored.
-  assign out_of_range = 1'b0;
+  assign out_of_range = m_out_of_range;
 
   // outcome
   assign duplicate = m_done || (m_qualified && hit);
-  assign count_enable = m_qualified && !hit && !out_of_range;
+  // An out-of-range op is never qualified, so the count needs no term of its own.
+  assign count_enable = m_qualified && !hit;
   assign received = m_context[CTX_RECEIVED_LO +: 9];
   assign received_next = received + 9'd1;
   assign completes = descriptor && count_enable && received_next == m_context[CTX_EXPECTED_LO +: 9];
@@ -120,9 +119,10 @@
   end
 
   // The window keeps the op's bit only where the op wrote it, so a duplicate
-  // on a done slot returns the stored word.
+  // on a done slot returns the stored word. An out-of-range ACK has a zero
+  // window, as a stale one does.
   always_comb begin
-    if (m_stale) begin
+    if (m_stale || out_of_range) begin
       window = '0;
     end else if (m_qualified || hit) begin
       window = word;
@@ -158,7 +158,7 @@
     report_data[BCPR_ROW_LO +: 6] = row;
     report_data[BCPR_GEN_LO +: 16] = generation;
     report_data[BCPR_COUNT_LO +: 9] = received_next;
-    report_data[BCPR_ERR_BIT] = m_next[CTX_ERR_BIT];
+    report_data[BCPR_ERR_BIT] = m_context[CTX_ERR_BIT];
     report_data[BCPR_CTAG_LO +: 16] = m_context[CTX_CTAG_LO +: 16];
   end
 
diff -ru a/rtl/rsp_bank_ctx.sv b/rtl/rsp_bank_ctx.sv
--- a/rtl/rsp_bank_ctx.sv
+++ b/rtl/rsp_bank_ctx.sv
@@ -18,6 +18,7 @@
   input  logic        r_post,
   input  logic [5:0]  r_row,
   input  logic [15:0] r_generation,
+  input  logic [7:0]  r_psn,
   input  logic        r_row_valid,
   input  logic        r_same_row_m,
   input  logic        r_same_row_w,
@@ -29,6 +30,7 @@
   output logic [63:0] m_context,
   output logic        m_qualified,
   output logic        m_stale,
+  output logic        m_out_of_range,
   output logic        m_done
 );
 
@@ -89,9 +91,8 @@
   assign open = known && state == STATE_OPEN;
   assign done = known && state == STATE_DONE;
 
-  // PSN within the expected count, which always holds in this revision. The
-  // out-of-range rule of the next transport revision replaces this term.
-  assign r_in_range = 1'b1;
+  // PSN within the expected count
+  assign r_in_range = {1'b0, r_psn} < stored[CTX_EXPECTED_LO +: 9];
 
   // write qualifier of the bitmap lanes
   assign r_qualified = open && r_in_range;
@@ -107,6 +108,7 @@
   always_ff @(posedge m_clk) begin
     m_context <= stored;
     m_qualified <= r_qualified;
+    m_out_of_range <= open && !r_in_range;
     m_stale <= !(open || done);
     m_done <= done;
     m_row <= r_row;
