diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index a5a0b10..af90d22 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -35,6 +35,7 @@ module axi_regs
   output logic             load_toggle,
   output logic [7:0]       load_base,
   output logic             swap_toggle,
+  output logic             swap_in_gap,
   output logic [1:0]       window_lane,
   output logic [7:0]       window_word,
   output logic [1:0]       window_slice,
@@ -51,7 +52,7 @@ module axi_regs
   output logic [16:0]      clear_mask
 );
 
-  localparam logic [31:0] ID = 32'h5453_4301;
+  localparam logic [31:0] ID = 32'h5453_4302;
   localparam logic [31:0] TAPS_WORD = {23'd0, WORDS_PER_SET > 1, 4'd0, 4'(TAPS)};
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -94,6 +95,7 @@ module axi_regs
   logic       is_coef_write;
   logic       is_load;
   logic       is_swap;
+  logic       is_swap_control;
   logic       is_control;
   logic       is_estimate_start;
   logic       is_capture_start;
@@ -114,6 +116,7 @@ module axi_regs
   assign is_coef_write = low_page && (address[5:2] == 4'h8);
   assign is_load = low_page && (address[5:2] == 4'h9);
   assign is_swap = low_page && (address[5:2] == 4'hA);
+  assign is_swap_control = low_page && (address[5:2] == 4'hB);
   assign is_control = low_page && (address[5:2] == 4'hC);
   assign is_estimate_start = low_page && (address[5:2] == 4'hD);
   assign is_capture_start = low_page && (address[5:2] == 4'hE);
@@ -123,7 +126,7 @@ module axi_regs
   assign is_window_word = (address[3:2] != 2'd3);
 
   assign listed = is_id || is_status || is_taps || is_index || (|is_data) || is_coef_write || is_load
-                  || is_swap || is_control || is_estimate_start || is_capture_start || is_estimate
+                  || is_swap || is_swap_control || is_control || is_estimate_start || is_capture_start || is_estimate
                   || is_table || is_capture;
 
   // control
@@ -233,6 +236,7 @@ module axi_regs
       coef_word <= '0;
       estimate_length <= '0;
       estimate_source <= 1'b0;
+      swap_in_gap <= 1'b0;
     end else if (execute) begin
       if (is_index && write_strobe[0]) begin
         coef_index <= write_data[7:0];
@@ -244,6 +248,9 @@ module axi_regs
           end
         end
       end
+      if (is_swap_control && write_strobe[0]) begin
+        swap_in_gap <= write_data[0];
+      end
       if (is_control && write_strobe[0]) begin
         estimate_length <= write_data[4:0];
       end
@@ -340,6 +347,9 @@ module axi_regs
         register_word = coef_word[32 * word +: 32];
       end
     end
+    if (is_swap_control) begin
+      register_word = {31'd0, swap_in_gap};
+    end
     if (is_control) begin
       register_word = {23'd0, estimate_source, 3'd0, estimate_length};
     end
diff --git a/rtl/clock_reset.sv b/rtl/clock_reset.sv
index 70b5672..31acd3e 100644
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -13,6 +13,7 @@ module clock_reset (
   input  logic       estimator_request,
   input  logic       capture_request,
   input  logic [3:0] coef_write,
+  output logic       root_closed,
   output logic       core_clock,
   output logic       rx_clock,
   output logic       estimator_clock,
@@ -142,6 +143,7 @@ module clock_reset (
   // the lane port, so the gated registers see every cycle of their own reset.
   logic [3:0] drain_count;
   logic       root_enable;
+  logic       root_demand;
   logic       estimator_enable;
   logic       capture_enable;
   logic [3:0] shadow_enable;
@@ -156,8 +158,13 @@ module clock_reset (
     end
   end
 
+  // the root gate passes edge e + 1 when root_enable is high after edge e, so it
+  // is closed at the next two edges while root_enable and its demand are both low
+  assign root_demand = rx_enable || (drain_count != '0) || !lane_rst_n;
+  assign root_closed = !root_enable && !root_demand;
+
   always_ff @(posedge core_clock) begin
-    root_enable <= rx_enable || (drain_count != '0) || !lane_rst_n;
+    root_enable <= root_demand;
     estimator_enable <= estimator_request || !lane_rst_n || !cfg_rst_n;
     capture_enable <= capture_request || !lane_rst_n || !cfg_rst_n;
     shadow_enable <= coef_write | {4{!lane_rst_n}};
diff --git a/rtl/coef_table.sv b/rtl/coef_table.sv
index 8c7b7e8..5854461 100644
--- a/rtl/coef_table.sv
+++ b/rtl/coef_table.sv
@@ -16,6 +16,8 @@ module coef_table
   input  logic                load_toggle,
   input  logic [7:0]          load_base,
   input  logic                swap_toggle,
+  input  logic                swap_in_gap,
+  input  logic                root_closed,
   output logic [SET_BITS-1:0] coef_data,
   output logic [1:0]          coef_select,
   output logic [3:0]          coef_write,
@@ -76,7 +78,10 @@ module coef_table
   assign write_now = write_pending && !load_reading;
   assign read_now = read_pending && !write_pending && !engine_busy;
   assign start_now = load_pending && !write_pending && !read_pending && !engine_busy;
-  assign swap_now = swap_pending && !load_pending && !engine_busy;
+  // a swap bound to the gap also waits for the root gate to stay closed at its edge
+  logic swap_gap_bound;
+
+  assign swap_now = swap_pending && !load_pending && !engine_busy && (!swap_gap_bound || root_closed);
 
   // sram port
   logic        table_enable;
@@ -220,6 +225,16 @@ module coef_table
   end
 
   // swap
+  // the field is taken with each SWAP command and binds the swap that it requests;
+  // only a core reset clears it, so a configuration reset leaves a waiting swap bound
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      swap_gap_bound <= 1'b0;
+    end else if (swap_command) begin
+      swap_gap_bound <= swap_in_gap;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       swap_pending <= 1'b0;
diff --git a/rtl/sagunto_tsc.sv b/rtl/sagunto_tsc.sv
index a082f5e..6c07409 100644
--- a/rtl/sagunto_tsc.sv
+++ b/rtl/sagunto_tsc.sv
@@ -120,6 +120,8 @@ module sagunto_tsc
   logic             load_toggle;
   logic [7:0]       load_base;
   logic             swap_toggle;
+  logic             swap_in_gap;
+  logic             root_closed;
   logic [1:0]       window_lane;
   logic [7:0]       window_word;
   logic [1:0]       window_slice;
@@ -161,6 +163,7 @@ module sagunto_tsc
     .estimator_request(estimator_request),
     .capture_request  (capture_request),
     .coef_write       (coef_write),
+    .root_closed      (root_closed),
     .core_clock       (core_clock),
     .rx_clock         (rx_clock),
     .estimator_clock  (estimator_clock),
@@ -392,6 +395,8 @@ module sagunto_tsc
     .load_toggle       (load_toggle),
     .load_base         (load_base),
     .swap_toggle       (swap_toggle),
+    .swap_in_gap       (swap_in_gap),
+    .root_closed       (root_closed),
     .coef_data         (coef_data),
     .coef_select       (coef_select),
     .coef_write        (coef_write),
@@ -488,6 +493,7 @@ module sagunto_tsc
     .load_toggle        (load_toggle),
     .load_base          (load_base),
     .swap_toggle        (swap_toggle),
+    .swap_in_gap        (swap_in_gap),
     .window_lane        (window_lane),
     .window_word        (window_word),
     .window_slice       (window_slice),
