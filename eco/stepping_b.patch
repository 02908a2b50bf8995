Stepping B: diagonal load from register 0x06 (DIAG_LOAD) into the solver's load stage

--- a/rtl/irc_config.sv
+++ b/rtl/irc_config.sv
@@ -25,6 +25,7 @@
   logic [7:0] group;
   logic [7:0] alpha;
   logic [7:0] llr_scale;
+  logic [7:0] diag_load;
 
   logic       latched_mod16;
   logic       latched_first;
@@ -33,6 +34,7 @@
   logic [7:0] latched_group;
   logic [7:0] latched_alpha;
   logic [7:0] latched_scale;
+  logic [7:0] latched_diag_load;
 
   // Register writes
   always_ff @(posedge clk or negedge rst_n) begin
@@ -42,6 +44,7 @@
       group <= 8'h00;
       alpha <= 8'hC0;
       llr_scale <= 8'h5A;
+      diag_load <= 8'h00;
     end else if (reg_wr_en) begin
       case (reg_addr)
         4'h1: mode16 <= reg_wdata[0];
@@ -49,6 +52,7 @@
         4'h3: group <= reg_wdata[7:0];
         4'h4: alpha <= reg_wdata[7:0];
         4'h5: llr_scale <= reg_wdata[7:0];
+        4'h6: diag_load <= reg_wdata[7:0];
         default: ;
       endcase
     end
@@ -63,6 +67,7 @@
       4'h3: reg_rdata = {8'd0, group};
       4'h4: reg_rdata = {8'd0, alpha};
       4'h5: reg_rdata = {8'd0, llr_scale};
+      4'h6: reg_rdata = {8'd0, diag_load};
       default: reg_rdata = 16'd0;
     endcase
   end
@@ -79,6 +84,7 @@
       latched_group <= 8'h00;
       latched_alpha <= 8'h00;
       latched_scale <= 8'h00;
+      latched_diag_load <= 8'h00;
     end else if (desc_latch) begin
       latched_mod16 <= mode16;
       latched_first <= repetition[0] | (desc_truncate & latched_first);
@@ -87,11 +93,11 @@
       latched_group <= group;
       latched_alpha <= alpha;
       latched_scale <= llr_scale;
+      latched_diag_load <= diag_load;
     end
   end
 
-  // Diagonal load is reserved in this stepping
-  assign desc.diag_load = 8'h00;
+  assign desc.diag_load = latched_diag_load;
   assign desc.llr_scale = latched_scale;
   assign desc.alpha = latched_alpha;
   assign desc.group = latched_group;
--- a/rtl/irc_packet_parser.sv
+++ b/rtl/irc_packet_parser.sv
@@ -101,7 +101,7 @@
   // Address map
   assign is_write = ~control_format[0];
   assign local_address = address[7:4] == 4'h0;
-  assign writable = local_address && address[3:0] >= 4'h1 && address[3:0] <= 4'h5;
+  assign writable = local_address && address[3:0] >= 4'h1 && address[3:0] <= 4'h6;
   assign readable = local_address && address[3:0] != 4'h7 && address[3:0] <= 4'hC;
 
   assign crc_error = evaluate & format_ok & ~crc_ok;
--- a/rtl/irc_solver.sv
+++ b/rtl/irc_solver.sv
@@ -87,6 +87,9 @@
   logic [31:0] aux_word;
 
   logic capture_diagonal;
+  logic [7:0] diagonal_addend;
+  logic [31:0] diagonal_sum;
+  logic [31:0] diagonal_loaded;
   logic [32:0] diagonal_re;
   logic [32:0] scale_source;
   logic [32:0] diagonal_or;
@@ -186,7 +189,12 @@
 
   // Diagonal load and the normalization exponent
   assign capture_diagonal = staged_entry < 4'(2 * PASS1_READS);
-  assign diagonal_re = {staged[31], staged[31:0]} + (capture_diagonal ? {25'd0, desc.diag_load} : 33'd0);
+  assign diagonal_addend = capture_diagonal ? desc.diag_load : 8'h00;
+  assign diagonal_sum = staged[31:0] + {24'd0, diagonal_addend};
+  // The sum saturates to the averaged entry's 32 bits. The addend is never
+  // negative, so only the positive bound can be passed.
+  assign diagonal_loaded = (~staged[31] & diagonal_sum[31]) ? 32'h7fff_ffff : diagonal_sum;
+  assign diagonal_re = {diagonal_loaded[31], diagonal_loaded};
   assign scale_source = diagonal_or | diagonal_re;
 
   always_comb begin
