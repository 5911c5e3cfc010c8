diff -ru a/rtl/gtl_axi_slave.sv b/rtl/gtl_axi_slave.sv
--- a/rtl/gtl_axi_slave.sv
+++ b/rtl/gtl_axi_slave.sv
@@ -47,7 +47,7 @@
     logic prescale;
     logic slot;
     logic term;
-    top_register = (address[15:8] == 8'h00) && (address[7:2] <= 6'd4);
+    top_register = (address[15:8] == 8'h00) && ((address[7:2] <= 6'd4) || (address[7:4] == 4'h2));
     prescale = (address[15:8] == 8'h01);
     slot = address[15] && !address[11] && (int'(address[10:6]) < SLOTS) && !address[5];
     term = address[15] && (address[11:9] == 3'b100) && (address[3:2] != 2'd3);
diff -ru a/rtl/gtl_config_bus.sv b/rtl/gtl_config_bus.sv
--- a/rtl/gtl_config_bus.sv
+++ b/rtl/gtl_config_bus.sv
@@ -34,7 +34,11 @@
   // PRESCALE FACTORS
   output logic         factor_write,
   output logic [5:0]   factor_index,
-  input  logic [23:0]  factor_read
+  input  logic [23:0]  factor_read,
+
+  // FINAL-OR MASKS
+  output logic [63:0]  finor_mask,
+  output logic [63:0]  veto_mask
 );
 
   // REGISTER ADDRESSES
@@ -44,6 +48,7 @@
   localparam logic [9:0] INCOMPLETE_WORD = 10'h003;
   localparam logic [9:0] DROPPED_WORD = 10'h004;
   localparam logic [3:0] PRESCALE_PAGE = 4'h1;      // word address bits 9:6
+  localparam logic [7:0] MASK_WORDS = 8'h02;        // word address bits 9:2, FINOR_MASK and VETO_MASK
 
   // ISSUE
   // An access runs through four stages. It is at the tile ports in stage 0,
@@ -106,6 +111,35 @@
     end
   end
 
+  // FINAL-OR MASKS
+  // Word 8 and 9 hold FINOR_MASK, words 10 and 11 VETO_MASK, low half first.
+  // A write lands byte by byte at the end of stage 0, like every top register.
+  logic mask_write;
+
+  assign mask_write = top_write && (cfg_addr[9:2] == MASK_WORDS);
+
+  for (genvar b = 0; b < 8; b++) begin : g_mask_byte
+    logic finor_hit;
+    logic veto_hit;
+
+    assign finor_hit = mask_write && !cfg_addr[1] && (cfg_addr[0] == 1'(b / 4)) && cfg_wstrb[b % 4];
+    assign veto_hit = mask_write && cfg_addr[1] && (cfg_addr[0] == 1'(b / 4)) && cfg_wstrb[b % 4];
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        finor_mask[8*b +: 8] <= 8'hFF;
+        veto_mask[8*b +: 8] <= 8'h00;
+      end else begin
+        if (finor_hit) begin
+          finor_mask[8*b +: 8] <= cfg_wdata[8*(b % 4) +: 8];
+        end
+        if (veto_hit) begin
+          veto_mask[8*b +: 8] <= cfg_wdata[8*(b % 4) +: 8];
+        end
+      end
+    end
+  end
+
   // ERROR AND CROSSING COUNTERS
   // A clear and an event in the same cycle leave the count at 1, so that no
   // event is lost.
@@ -156,6 +190,13 @@
     top_read = 32'd0;
     if (cfg_addr[9:6] == PRESCALE_PAGE) begin
       top_read = {8'd0, factor_read};
+    end else if (cfg_addr[9:2] == MASK_WORDS) begin
+      unique case (cfg_addr[1:0])
+        2'd0:    top_read = finor_mask[31:0];
+        2'd1:    top_read = finor_mask[63:32];
+        2'd2:    top_read = veto_mask[31:0];
+        default: top_read = veto_mask[63:32];
+      endcase
     end else begin
       unique case (cfg_addr)
         CONTROL_WORD:    top_read = {31'd0, run};
diff -ru a/rtl/gtl_final_or.sv b/rtl/gtl_final_or.sv
--- a/rtl/gtl_final_or.sv
+++ b/rtl/gtl_final_or.sv
@@ -14,6 +14,8 @@
   output logic        alg_due,                      // cycle 8 + SLOTS, alg_valid expected from the tiles
   output logic        advance,                      // cycle 9 + SLOTS, the crossing passes
   input  logic [63:0] prescaled,                    // cycle 10 + SLOTS
+  input  logic [63:0] finor_mask,
+  input  logic [63:0] veto_mask,
 
   // DECISION PORTS
   output logic        dec_valid,                    // cycle 11 + SLOTS
@@ -52,7 +54,14 @@
   assign advance = pass_q[STAGES-1] && run;
 
   // DECISION REGISTER
+  // An algorithm enters the final-OR through its FINOR_MASK bit, and one that
+  // passed its prescale with its VETO_MASK bit set keeps the crossing at 0.
   logic decide_q;
+  logic accept;
+  logic veto;
+
+  assign accept = |(prescaled & finor_mask);
+  assign veto = |(prescaled & veto_mask);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -63,7 +72,7 @@
     end else begin
       decide_q <= valid_q[STAGES-1];
       dec_valid <= decide_q;
-      dec_final_or <= |prescaled;
+      dec_final_or <= accept && !veto;
       dec_algo <= prescaled;
     end
   end
diff -ru a/rtl/gtl_top.sv b/rtl/gtl_top.sv
--- a/rtl/gtl_top.sv
+++ b/rtl/gtl_top.sv
@@ -165,6 +165,8 @@
   logic         factor_write;
   logic [5:0]   factor_index;
   logic [23:0]  factor_read;
+  logic [63:0]  finor_mask;
+  logic [63:0]  veto_mask;
 
   gtl_config_bus u_config_bus (
     .clk                (clk),
@@ -190,7 +192,9 @@
     .word_dropped       (word_dropped),
     .factor_write       (factor_write),
     .factor_index       (factor_index),
-    .factor_read        (factor_read)
+    .factor_read        (factor_read),
+    .finor_mask         (finor_mask),
+    .veto_mask          (veto_mask)
   );
 
   // PRESCALE
@@ -223,6 +227,8 @@
     .alg_due           (alg_due),
     .advance           (advance),
     .prescaled         (prescaled),
+    .finor_mask        (finor_mask),
+    .veto_mask         (veto_mask),
     .dec_valid         (dec_valid),
     .dec_final_or      (dec_final_or),
     .dec_algo          (dec_algo)
