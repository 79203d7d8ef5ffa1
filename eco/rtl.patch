diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -26,6 +26,7 @@
   input  logic [1:0]   desc_count,
   input  logic [15:0]  desc_maps,
   input  logic [415:0] desc_slot,
+  input  logic [63:0]  desc_next,
   output logic         stage_write,
   output logic [2:0]   stage_index,
   output logic         cmap_request,
@@ -169,6 +170,42 @@
     return error;
   endfunction
 
+  // descriptor ranges
+  // only the fields with a range are read
+  /* verilator lint_off UNUSEDSIGNAL */
+  function automatic logic descriptor_invalid(input logic [31:0] word0, input logic [31:0] word1);
+    logic format3;
+    logic [2:0] prbs;
+    logic [8:0] prb_end;
+    logic [3:0] symbols;
+    logic [2:0] dmrs;
+    logic [5:0] payload;
+    logic [3:0] log2_length;
+    logic [1:0] mode;
+    logic invalid;
+    format3 = word0[8];
+    prbs = word0[11:9];
+    prb_end = {1'b0, word0[23:16]} + {6'd0, prbs};
+    symbols = word1[3:0];
+    dmrs = word1[6:4];
+    payload = word1[13:8];
+    log2_length = word1[19:16];
+    mode = word1[21:20];
+    invalid = prbs == 3'd0 || prbs > 3'd4 || prb_end > 9'd256;
+    invalid = invalid || payload < 6'd3 || payload > 6'd53;
+    if (format3) begin
+      invalid = invalid || prbs == 3'd3 || symbols < 4'd4 || symbols > 4'd14;
+      invalid = invalid || !(dmrs == 3'd1 || dmrs == 3'd2 || dmrs == 3'd4);
+    end else begin
+      invalid = invalid || symbols == 4'd0 || symbols > 4'd2;
+    end
+    if (payload >= 6'd12) begin
+      invalid = invalid || log2_length < 4'd5 || log2_length > 4'd9 || mode == 2'd3;
+    end
+    return invalid;
+  endfunction
+  /* verilator lint_on UNUSEDSIGNAL */
+
   // address phase
   logic active;
   logic ready;
@@ -182,6 +219,13 @@
   logic [5:0] bus_group;
   logic bus_error;
   logic held_error;
+  logic [31:0] check_word0;
+  logic [31:0] check_word1;
+  logic out_of_range;
+  logic bus_full;
+  logic bus_refused;
+  logic held_refused;
+  logic desc_error;
 
   assign complete = active && ready && !response;
   assign capture = hsel && htrans[1] && hready;
@@ -189,11 +233,26 @@
 
   // Writes completing in this cycle are counted before the next address
   // phase is checked, because they take effect only at this clock edge.
-  assign bus_error = transfer_error(bus_group, hsize, hwrite,
-                                    desc_count[1] || (desc_count[0] && desc_push),
-                                    cmap_pending || cmap_request, core_in_reset);
+  // A DESC word written in this cycle is checked as written, because a push
+  // whose address phase ends now sees the slot only after this clock edge.
+  assign check_word0 = desc_write && desc_word == 4'd0 ? write_data : desc_next[31:0];
+  assign check_word1 = desc_write && desc_word == 4'd1 ? write_data : desc_next[63:32];
+  assign out_of_range = descriptor_invalid(check_word0, check_word1);
+
+  // A push refused for a full queue or for the core reset is not checked,
+  // because its slot then holds a queued descriptor or moves with the reset.
+  assign bus_full = desc_count[1] || (desc_count[0] && desc_push);
+  assign bus_refused = hwrite && bus_group[GROUP_PUSH] && hsize == 3'd2 && !bus_full && !core_in_reset
+                       && out_of_range;
+  assign held_refused = write && group[GROUP_PUSH] && size == 3'd2 && !desc_count[1] && !core_in_reset
+                        && out_of_range;
+
+  assign bus_error = transfer_error(bus_group, hsize, hwrite, bus_full,
+                                    cmap_pending || cmap_request, core_in_reset)
+                     || bus_refused;
   assign held_error = transfer_error(group, size, write, desc_count[1], cmap_pending, core_in_reset)
-                      || (write && group[GROUP_CMAP] && busy_next[hwdata[3:0]]);
+                      || (write && group[GROUP_CMAP] && busy_next[hwdata[3:0]])
+                      || held_refused;
 
   // These flops take the hresetn pin as their reset, so that the first
   // transfer after hresetn rises is captured while hrst is still high.
@@ -225,6 +284,17 @@
     end
   end
 
+  // refused descriptors, sticky until hresetn
+  always_ff @(posedge hclk) begin
+    if (hrst) begin
+      desc_error <= 1'b0;
+    end else if (active && !ready && !response) begin
+      desc_error <= desc_error || held_refused;
+    end else if (capture && !(active && !ready)) begin
+      desc_error <= desc_error || bus_refused;
+    end
+  end
+
   always_ff @(posedge hclk) begin
     if (capture && (!active || ready)) begin
       group <= bus_group;
@@ -256,7 +326,7 @@
   logic [31:0] desc_read;
   logic [31:0] stage_read;
 
-  assign status_word = {busy, 10'd0, re_error_sync, cmap_pending, core_idle_sync, core_in_reset,
+  assign status_word = {busy, 9'd0, desc_error, re_error_sync, cmap_pending, core_idle_sync, core_in_reset,
                         desc_count};
 
   always_comb begin
diff -ru a/rtl/desc_fifo.sv b/rtl/desc_fifo.sv
--- a/rtl/desc_fifo.sv
+++ b/rtl/desc_fifo.sv
@@ -9,6 +9,7 @@
   output logic [1:0]   desc_count,
   output logic [15:0]  desc_maps,
   output logic [415:0] desc_slot,
+  output logic [63:0]  desc_next,
   input  logic         clk,
   input  logic         rst,
   input  logic         hresetn,
@@ -93,6 +94,13 @@
 
   assign desc_slot = storage[write_binary[0]];
 
+  // words 0 and 1 of the slot that the next push fills
+  // A push completing in this cycle moves the write pointer at this clock edge.
+  logic next_slot;
+
+  assign next_slot = write_binary[0] ^ desc_push;
+  assign desc_next = {storage[next_slot][1], storage[next_slot][0]};
+
   // queued maps
   logic [3:0] oldest_map;
   logic [3:0] newest_map;
diff -ru a/rtl/geranium_pucch.sv b/rtl/geranium_pucch.sv
--- a/rtl/geranium_pucch.sv
+++ b/rtl/geranium_pucch.sv
@@ -78,6 +78,7 @@
   logic [1:0]   desc_count;
   logic [15:0]  desc_maps;
   logic [415:0] desc_slot;
+  logic [63:0]  desc_next;
   logic         stage_write;
   logic [2:0]   stage_index;
   logic         cmap_request;
@@ -109,6 +110,7 @@
     .desc_count(desc_count),
     .desc_maps(desc_maps),
     .desc_slot(desc_slot),
+    .desc_next(desc_next),
     .stage_write(stage_write),
     .stage_index(stage_index),
     .cmap_request(cmap_request),
@@ -132,6 +134,7 @@
     .desc_count(desc_count),
     .desc_maps(desc_maps),
     .desc_slot(desc_slot),
+    .desc_next(desc_next),
     .clk(clk),
     .rst(rst),
     .hresetn(hresetn),
