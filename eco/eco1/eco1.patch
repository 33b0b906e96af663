diff --git a/model/README.rst b/model/README.rst
index 7a5391c..4ba6b24 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -4,7 +4,8 @@ Reference model
 The model computes, bit for bit, what Sagunto-TSC delivers for a given stream
 of frames and coefficient sets. It follows the Sagunto-TSC interface, sections
 Frames and samples, Data path, Coefficient table and load, Capture, Estimator
-and Coefficient swap timing. It is written in Python 3.11 with the standard
+and Coefficient swap timing, with its rule for a swap held to the gap in
+eco1. It is written in Python 3.11 with the standard
 library, and uses NumPy only for the spectrum.
 
 Modules
@@ -15,7 +16,8 @@ module              contents
 ==================  =========================================================
 ``frames``          frame packing, the lane view, hex files
 ``cascade``         the three FIR stages, table words and loads, validity
-                    windows, the receive stream and the coefficient swap
+                    windows, the receive stream, the coefficient swap and
+                    the swap held to the gap between receive slots
 ``estimator``       the eight accumulators and the capture words
 ``coefficients``    coefficient sets that correct given channel skews
 ``signals``         tones sampled with skews, a floating-point cascade
@@ -29,6 +31,22 @@ and 1 for the two stage 1 sets and 2 and 3 for stages 2 and 3. A stream of
 frames is either one period of a looped stream (``circular=True``) or a
 finite stream whose ends are invalid.
 
+Receive slots
+-------------
+
+A receive slot is a run of valid input frames. The window of a valid output
+lies inside one slot, so ``slot_stream`` gives each slot its own group of sets
+and takes every valid output from that group alone. ``gap_swap`` gives the
+outputs of a swap held to the gap. Frames are read one a cycle, so a gap of
+``n`` invalid frames stands for ``n`` edges of the retimed enable low, and
+``gap_swap_slot`` finds the first gap of at least 17 invalid frames in which
+the swap is due by the second frame after it (edge ``R + 1``). Every slot
+before it keeps the old sets and every later one takes the new sets. The
+result equals that of ``swap`` with stage 1 switching at any frame ``g`` deep
+enough inside the gap, with the invalid outputs set to zero. The testbench
+applies the same rule to the enable pin and compares each valid frame with
+one table.
+
 Correction
 ----------
 
diff --git a/model/cascade.py b/model/cascade.py
index 6233330..e138926 100644
--- a/model/cascade.py
+++ b/model/cascade.py
@@ -215,3 +215,81 @@ def stream(frames, valid, sets, taps=TAPS):
     dout_valid = cascade_valid(valid, taps)[2]
     dout = [frame if ok else [0] * SAMPLES for frame, ok in zip(corrected, dout_valid)]
     return dout, dout_valid
+
+
+# receive slots
+
+# a swap bound to the gap needs this many invalid frames in a row, one for each
+# edge at which the retimed enable is low (16 of the root gate's delay and one
+# of its enable register)
+GAP_FRAMES = 17
+
+
+def slots(valid):
+    """(first, last) frame of every run of valid input frames."""
+    runs = []
+    first = None
+    for frame, ok in enumerate(valid):
+        if ok and first is None:
+            first = frame
+        elif not ok and first is not None:
+            runs.append((first, frame - 1))
+            first = None
+    if first is not None:
+        runs.append((first, len(valid) - 1))
+    return runs
+
+
+def slot_stream(frames, valid, sets_of_slot, taps=TAPS):
+    """dout_data and dout_valid when receive slot i uses sets_of_slot[i] throughout.
+
+    The window of a valid output lies inside one slot, so the output takes that
+    slot's sets alone, whatever the sets were while the root gate was closed.
+    """
+    runs = slots(valid)
+    if len(sets_of_slot) != len(runs):
+        raise ValueError(f"{len(runs)} receive slots, {len(sets_of_slot)} groups of sets")
+    slot_of = [None] * len(frames)
+    for index, (first, last) in enumerate(runs):
+        for frame in range(first, last + 1):
+            slot_of[frame] = index
+
+    dout_valid = cascade_valid(valid, taps)[2]
+    outputs = {}
+    dout = []
+    for frame, ok in enumerate(dout_valid):
+        if not ok:
+            dout.append([0] * SAMPLES)
+            continue
+        sets = sets_of_slot[slot_of[frame]]
+        if id(sets) not in outputs:
+            outputs[id(sets)] = cascade(frames, sets, taps, circular=False)[2]
+        dout.append(list(outputs[id(sets)][frame]))
+    return dout, dout_valid
+
+
+def gap_swap_slot(valid, due):
+    """Index of the first slot that a swap bound to the gap makes new, or None.
+
+    Frames are read one a cycle, and the swap is due from the read of frame
+    `due` on. It acts in the first gap of at least GAP_FRAMES invalid frames
+    in which it is due by the read of the second frame after the gap (the
+    frame of edge R + 1, with R the rise of the retimed enable).
+    """
+    runs = slots(valid)
+    for index in range(len(runs)):
+        first_invalid = runs[index - 1][1] + 1 if index else 0
+        after = runs[index][0]
+        if after - first_invalid >= GAP_FRAMES and due <= after + 1:
+            return index
+    return None
+
+
+def gap_swap(frames, valid, old_sets, new_sets, due, taps=TAPS):
+    """dout_data and dout_valid of a swap bound to the gap, due from frame `due` on."""
+    runs = slots(valid)
+    first_new = gap_swap_slot(valid, due)
+    if first_new is None:
+        first_new = len(runs)
+    sets_of_slot = [old_sets if index < first_new else new_sets for index in range(len(runs))]
+    return slot_stream(frames, valid, sets_of_slot, taps)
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
diff --git a/rtl/capture_buffer.sv b/rtl/capture_buffer.sv
index b1ca820..eff50cf 100644
--- a/rtl/capture_buffer.sv
+++ b/rtl/capture_buffer.sv
@@ -26,8 +26,12 @@ module capture_buffer (
 
   assign enabled = rst_n && cfg_rst_n;
 
+  // a command that reaches the core while the core domain alone is in reset
+  // waits for the reset to end, since cfg_clk restarts a cycle before it
   always_ff @(posedge clk) begin
-    start_seen <= capture_toggle;
+    if (rst_n || !cfg_rst_n) begin
+      start_seen <= capture_toggle;
+    end
   end
 
   assign start_now = enabled && (capture_toggle != start_seen);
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
index 8c7b7e8..068cdea 100644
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
@@ -36,9 +38,13 @@ module coef_table
 
   assign enabled = rst_n && cfg_rst_n;
 
+  // a command that reaches the core while the core domain alone is in reset
+  // waits for the reset to end, since cfg_clk restarts a cycle before it
   always_ff @(posedge clk) begin
-    load_seen <= load_toggle;
-    swap_seen <= swap_toggle;
+    if (rst_n || !cfg_rst_n) begin
+      load_seen <= load_toggle;
+      swap_seen <= swap_toggle;
+    end
   end
 
   assign load_command = enabled && (load_toggle != load_seen);
@@ -76,7 +82,10 @@ module coef_table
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
@@ -220,6 +229,16 @@ module coef_table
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
diff --git a/rtl/skew_estimator.sv b/rtl/skew_estimator.sv
index 79a1df1..4cdf822 100644
--- a/rtl/skew_estimator.sv
+++ b/rtl/skew_estimator.sv
@@ -37,8 +37,12 @@ module skew_estimator
 
   assign enabled = rst_n && cfg_rst_n;
 
+  // a command that reaches the core while the core domain alone is in reset
+  // waits for the reset to end, since cfg_clk restarts a cycle before it
   always_ff @(posedge clk) begin
-    start_seen <= start_toggle;
+    if (rst_n || !cfg_rst_n) begin
+      start_seen <= start_toggle;
+    end
   end
 
   assign start_now = enabled && (start_toggle != start_seen);
diff --git a/tb/README.rst b/tb/README.rst
index 0b49d6e..cf6a00b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,6 +32,15 @@ be zero from the second ``tx_clk`` edge of the reset, and for a reset longer
 than the stretch it must carry ``dac_in`` again from the third edge after its
 end. The two edges are constants at the top of the bench.
 
+A swap requested with ``swap_in_gap`` at 1 is held by the bench until the
+enable pin has been sampled low at 17 edges in a row, the shortest gap in
+which the interface lets it act. Output frames marked by a sample of that gap
+or later must then match the new table, and every earlier one the old table,
+so each valid frame of a receive slot is compared with one table and a frame
+that mixes sets fails. The runs request such a swap only while the enable is
+high and keep it high for a few cycles after, so that the swap is due before
+the next gap starts.
+
 Runs
 ----
 
@@ -47,16 +56,29 @@ plusargs                       checks
                                mid-traffic, with an access in the first cycle
                                after each; a read held across a core reset, a
                                write lost in a configuration reset, and a load,
-                               capture and estimate that complete through it
+                               capture and estimate that complete through it;
+                               each reset alone while a swap bound to the gap
+                               waits (adc, tx and configuration resets keep
+                               it, a core reset drops it), with an access in
+                               the first cycle after each
 ``+test=pulses +seed=2``       one-cycle core, adc and tx resets, the shortest
                                configuration reset, and core and configuration
-                               resets released together
+                               resets released together, ``SWAP_CONTROL``
+                               cleared by both
 ``+test=tdd``                  receive slots of 1 to 64 cycles, estimates and a
                                capture across slots, capture reads during a slot
 ``+test=coef``                 swaps that switch every lane on one frame, a swap
                                swept through a load, a table write and a second
                                load during a load, a table read during a load,
-                               shadow sets after a core reset
+                               shadow sets after a core reset; swaps bound to
+                               the gap through gaps of 16 and 17 cycles (the
+                               enable rising at ``R + 2`` and ``R + 1`` of the
+                               swap), through three random series of slots of
+                               8 to 60 cycles and gaps of 1 to 40, and against
+                               a ``LOAD`` in the slot or early in the gap, a
+                               second ``SWAP`` at 1 and at 0, the field written
+                               0, and a ``SWAP`` at 0 behind two loads merged
+                               with one at 1
 ``+test=estimator``            raw and corrected estimates with N from 0 to 31
                                on the saturating vectors
 ``+test=capture``              a capture read back through the window, reads
@@ -64,7 +86,8 @@ plusargs                       checks
 ``+test=axi``                  reset values, access types, strobes, address
                                bits 1:0, unmapped addresses, a write and a read
                                in the same cycle, command registers without
-                               strobes, back-pressure
+                               strobes, back-pressure; ``ID`` of eco1 and
+                               ``SWAP_CONTROL`` with the strobe of byte 0
 ``+test=passthrough``          two-cycle latency and zero output around tx
                                resets of random length and timing
 ``+test=fifo_start +seed=3``   random adc phases, release order and valid
@@ -129,8 +152,6 @@ top 17     first pass-through stage not reset      its stale word equals ``dac_i
                                                    window after a tx reset allows
 top 27     a window tap of lane 2's stage 1 for    the tied lane index never selects it
            another lane's position
-top 109    the cfg edge counter's reset term       no release order that the bench drives
-                                                   shows a difference at the ports
 lane 0     underflow at a fill of exactly 0        paused channel clocks give fills of 24
                                                    and above, not 0
 lane 6     a stage 3 shadow write when no write    the shadow gate opens only in cycles
diff --git a/tb/tsc_tb.sv b/tb/tsc_tb.sv
index 2f3a970..1ea0aa1 100644
--- a/tb/tsc_tb.sv
+++ b/tb/tsc_tb.sv
@@ -19,6 +19,10 @@ module tsc_tb;
   localparam int TX_HOLD_EDGE = 2;
   localparam int TX_DATA_EDGE = 8;
 
+  // a swap bound to the gap acts only after the enable pin was low at this
+  // many edges in a row: 16 of the root gate's delay and one of its enable
+  localparam int GAP_EDGES = 17;
+
   // bench coefficient tables
   localparam int IDENTITY = 0;
   localparam int WORKLOAD = 1;
@@ -36,6 +40,7 @@ module tsc_tb;
   localparam logic [15:0] ADDR_COEF_WRITE = 16'h0020;
   localparam logic [15:0] ADDR_LOAD = 16'h0024;
   localparam logic [15:0] ADDR_SWAP = 16'h0028;
+  localparam logic [15:0] ADDR_SWAP_CONTROL = 16'h002C;
   localparam logic [15:0] ADDR_EST_CONTROL = 16'h0030;
   localparam logic [15:0] ADDR_EST_START = 16'h0034;
   localparam logic [15:0] ADDR_CAP_START = 16'h0038;
@@ -43,7 +48,7 @@ module tsc_tb;
   localparam logic [15:0] ADDR_TABLE = 16'h2000;
   localparam logic [15:0] ADDR_CAPTURE = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE = 32'h5453_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5453_4302;
 
   // status fields
   localparam logic [31:0] ST_OVERFLOW = 32'h0000_00FF;
@@ -263,6 +268,12 @@ module tsc_tb;
   int frames_checked;
   bit core_checks;
 
+  // swap bound to the gap
+  bit gap_armed;
+  int gap_table;
+  int gap_low;
+  int gap_switch;
+
   // log of valid output frames
   int log_count;
   int log_frame [LOG_SIZE];
@@ -714,6 +725,10 @@ module tsc_tb;
   task automatic scoreboard(input int c, input logic valid, input logic [95:0] data);
     int frame;
     int chosen;
+    if (c >= gap_switch) begin
+      active_table = gap_table;
+      gap_switch = NEVER;
+    end
     case (output_state)
       OUT_LOW: begin
         if (valid)
@@ -860,6 +875,14 @@ module tsc_tb;
     forever begin
       cycle++;
       en_history[cycle % HISTORY] = tdd_rx_en;
+      // outputs marked by a pin sample of the gap or later take the new sets
+      if (gap_armed) begin
+        gap_low = tdd_rx_en ? 0 : gap_low + 1;
+        if (gap_low == GAP_EDGES) begin
+          gap_armed = 0;
+          gap_switch = cycle - GAP_EDGES + 1 + 16;
+        end
+      end
       if (core_rst_n) begin
         core_low_edges = 0;
         core_high_edges++;
@@ -1454,6 +1477,8 @@ module tsc_tb;
     wait_cycles(length);
     core_rst_n = 1;
     active_table = IDENTITY;
+    gap_armed = 0;
+    gap_switch = NEVER;
     wait_drained();
     begin_seek(reason);
   endtask
@@ -1736,6 +1761,77 @@ module tsc_tb;
     job(JOB_LOAD_SWAP, base, 0, 0, what);
   endtask
 
+  // swap bound to the gap
+  task automatic expect_pending(input bit pending, input string what);
+    expect_status(ST_SWAP_PENDING, pending ? ST_SWAP_PENDING : 32'h0, what);
+  endtask
+
+  // SWAP with SWAP_CONTROL at 1; the enable must stay high a few cycles after
+  // it, so that the swap is due before the next gap starts
+  task automatic bind_swap(input int new_table);
+    reg_write(ADDR_SWAP, 32'h1);
+    gap_table = new_table;
+    gap_low = 0;
+    gap_switch = NEVER;
+    gap_armed = 1;
+  endtask
+
+  // a receive slot of `slot` cycles, with a read of swap_pending in it when it
+  // is long enough, then a transmit slot of `gap` cycles
+  task automatic slot_then_gap(input int slot, input int gap, input string what);
+    int start;
+    start = cycle;
+    if (slot >= 24) begin
+      wait_cycles(4);
+      expect_pending(gap_armed, $sformatf("%s: swap_pending in a receive slot", what));
+    end
+    if (slot > cycle - start)
+      wait_cycles(slot - (cycle - start));
+    rx_slot(gap);
+  endtask
+
+  // a receive slot after the gap that must have taken the swap
+  task automatic finish_gap_swap(input int new_table, input string what);
+    int frames_start;
+    wait_cycles(6);
+    frames_start = frames_checked;
+    if (gap_armed) begin
+      fail($sformatf("%s: the run made no gap of %0d edges", what, GAP_EDGES));
+      gap_armed = 0;
+    end
+    wait_cycles(40);
+    expect_pending(0, $sformatf("%s: swap_pending after the gap", what));
+    if (active_table != new_table)
+      fail($sformatf("%s: the bench did not switch to table %0d", what, new_table));
+    if (frames_checked - frames_start < 10)
+      fail($sformatf("%s: only %0d valid frames checked after the gap", what, frames_checked - frames_start));
+    $display("%s: every valid frame of each slot used one table, the new one after the gap", what);
+  endtask
+
+  // a bound swap, short gaps and then a gap long enough for it
+  task automatic gap_swap_random(input int base, input string what);
+    int target;
+    int shorts;
+    int slot;
+    int gap;
+    string drawn;
+    table_at(base, target);
+    reg_write(ADDR_LOAD, base);
+    wait_load_idle(what);
+    bind_swap(target);
+    wait_cycles(6);
+    shorts = $urandom_range(4, 2);
+    drawn = "";
+    for (int i = 0; i <= shorts; i++) begin
+      slot = $urandom_range(60, 8);
+      gap = (i < shorts) ? $urandom_range(GAP_EDGES - 1, 1) : $urandom_range(40, GAP_EDGES);
+      drawn = {drawn, $sformatf(" %0d/%0d", slot, gap)};
+      slot_then_gap(slot, gap, what);
+    end
+    $display("%s: slot/gap cycles%s", what, drawn);
+    finish_gap_swap(target, what);
+  endtask
+
   // estimator
   function automatic int est_frames(input int field);
     int n;
@@ -1986,6 +2082,7 @@ module tsc_tb;
     write_table(SWAP_SET, second_base);
     load_and_swap(0, "workload table");
     reg_write(ADDR_COEF_INDEX, 32'h5A);
+    reg_write(ADDR_SWAP_CONTROL, 32'h1);
     reg_write(ADDR_EST_CONTROL, 32'h106);
     reg_write(ADDR_COEF_DATA1, 32'hC0FF_EE11);
     reg_write(ADDR_LOAD, second_base);
@@ -2011,6 +2108,8 @@ module tsc_tb;
     while (axi_busy)
       wait_cycles(1);
     expect_read(ADDR_COEF_INDEX, 32'h5A, "COEF_INDEX kept through a core reset");
+    expect_read(ADDR_SWAP_CONTROL, 32'h1, "SWAP_CONTROL kept through a core reset");
+    reg_write(ADDR_SWAP_CONTROL, 32'h0);
     expect_read(ADDR_EST_CONTROL, 32'h106, "EST_CONTROL kept through a core reset");
     expect_clean_start("after a core reset");
     expect_status(ST_ACTIVITY, 0, "control state after a core reset");
@@ -2019,6 +2118,7 @@ module tsc_tb;
     // configuration reset alone, meeting a load, a capture, an estimate and
     // a write whose response is held by bready
     load_and_swap(second_base, "swap table");
+    reg_write(ADDR_SWAP_CONTROL, 32'h1);
     reg_write(ADDR_EST_CONTROL, 32'h108);
     fork
       estimate_across_cfg_reset();
@@ -2046,6 +2146,7 @@ module tsc_tb;
     expect_read(ADDR_COEF_DATA0, 32'h0, "COEF_DATA0 after a configuration reset");
     expect_read(ADDR_COEF_DATA1, 32'h0, "COEF_DATA1 after a configuration reset");
     expect_read(ADDR_EST_CONTROL, 32'h0, "EST_CONTROL after a configuration reset");
+    expect_read(ADDR_SWAP_CONTROL, 32'h0, "SWAP_CONTROL after a configuration reset");
     expect_read(ADDR_ID, ID_VALUE, "ID after a configuration reset");
     wait_load_idle("load across a configuration reset");
     swap_to(WORKLOAD, "swap after a configuration reset");
@@ -2072,6 +2173,71 @@ module tsc_tb;
     if (output_state != OUT_RUN)
       fail("output disturbed by a tx reset");
     expect_read(ADDR_ID, ID_VALUE, "ID after a tx reset");
+    resets_gap();
+  endtask
+
+  // each reset alone while a swap bound to the gap waits, with an access in
+  // the first cycle after it
+  task automatic resets_gap();
+    int target;
+    reg_write(ADDR_SWAP_CONTROL, 32'h1);
+    table_at(second_base, target);
+    reg_write(ADDR_LOAD, second_base);
+    wait_load_idle("load before a bound swap");
+    bind_swap(target);
+    wait_cycles(6);
+
+    // the enable stays high through an adc or tx reset, so the swap waits
+    fork
+      begin
+        @(posedge adc_rst_n);
+        expect_pending(1, "first access after an adc reset, with a bound swap waiting");
+      end
+    join_none
+    adc_reset(10, 0, "adc reset with a bound swap waiting");
+    wait_lock(300);
+    fork
+      begin
+        @(posedge tx_rst_n);
+        expect_pending(1, "first access after a tx reset, with a bound swap waiting");
+      end
+    join_none
+    tx_reset(6, 3);
+    wait_cycles(30);
+
+    // a configuration reset alone clears SWAP_CONTROL but not the swap's binding
+    cfg_reset(6);
+    expect_read(ADDR_SWAP_CONTROL, 32'h0, "SWAP_CONTROL right after a configuration reset, with a bound swap waiting");
+    expect_pending(1, "swap_pending after a configuration reset");
+    wait_cycles(60);
+    slot_then_gap(40, GAP_EDGES - 1, "bound swap through a configuration reset");
+    slot_then_gap(40, GAP_EDGES + 3, "bound swap through a configuration reset");
+    finish_gap_swap(target, "bound swap through a configuration reset");
+
+    // a core reset drops the swap: a later load and gap leave the identity
+    reg_write(ADDR_SWAP_CONTROL, 32'h1);
+    table_at(0, target);
+    reg_write(ADDR_LOAD, 0);
+    wait_load_idle("load before a core reset");
+    bind_swap(target);
+    wait_cycles(6);
+    fork
+      begin
+        @(posedge core_rst_n);
+        expect_pending(0, "first access after a core reset, with a bound swap waiting");
+      end
+    join_none
+    core_reset(10, "core reset with a bound swap waiting");
+    wait_lock(300);
+    while (axi_busy)
+      wait_cycles(1);
+    expect_read(ADDR_SWAP_CONTROL, 32'h1, "SWAP_CONTROL kept through a core reset, with a bound swap waiting");
+    reg_write(ADDR_LOAD, second_base);
+    wait_load_idle("load after a core reset dropped a bound swap");
+    slot_then_gap(30, 30, "swap dropped by a core reset");
+    wait_cycles(60);
+    expect_pending(0, "swap_pending after a core reset dropped a bound swap");
+    reg_write(ADDR_SWAP_CONTROL, 32'h0);
   endtask
 
   // started from a fork so that the configuration reset meets it mid-way
@@ -2153,8 +2319,10 @@ module tsc_tb;
 
     // shortest configuration reset, then an access in the first cycle
     reg_write(ADDR_COEF_DATA2, 32'hFFFF_FFFF);
+    reg_write(ADDR_SWAP_CONTROL, 32'h1);
     cfg_reset(4);
     expect_read(ADDR_COEF_DATA2, 32'h0, "COEF_DATA2 right after a four-cycle configuration reset");
+    expect_read(ADDR_SWAP_CONTROL, 32'h0, "SWAP_CONTROL after a four-cycle configuration reset");
 
     // core and configuration resets released together, as at power-up; the
     // configuration reset starts once cfg_clk has stopped, so only the core
@@ -2164,6 +2332,7 @@ module tsc_tb;
     reg_write(ADDR_COEF_DATA1, 32'h5A5A_5A5A);
     reg_write(ADDR_COEF_DATA2, 32'h0F0F_0F0F);
     reg_write(ADDR_EST_CONTROL, 32'h10C);
+    reg_write(ADDR_SWAP_CONTROL, 32'h1);
     wait_cycles(1);
     begin_drain(8);
     core_rst_n = 0;
@@ -2182,6 +2351,7 @@ module tsc_tb;
     expect_read(ADDR_COEF_DATA1, 32'h0, "COEF_DATA1 after a joint release");
     expect_read(ADDR_COEF_DATA2, 32'h0, "COEF_DATA2 after a joint release");
     expect_read(ADDR_EST_CONTROL, 32'h0, "EST_CONTROL after a joint release");
+    expect_read(ADDR_SWAP_CONTROL, 32'h0, "SWAP_CONTROL after a joint release");
     wait_lock(300);
     expect_clean_start("after a joint core and configuration reset");
     wait_cycles(50);
@@ -2350,6 +2520,115 @@ module tsc_tb;
     core_reset(6, "core reset with loaded shadows");
     wait_lock(300);
     swap_to(IDENTITY, "swap after a core reset");
+    coef_gap();
+  endtask
+
+  task automatic coef_gap();
+    logic [31:0] value;
+    int target;
+    reg_write(ADDR_SWAP_CONTROL, 32'h1);
+    expect_read(ADDR_SWAP_CONTROL, 32'h1, "SWAP_CONTROL set");
+
+    // gaps of 16 and 17 edges: in the first the enable rises at the edge at
+    // which the swap would act (R + 2), so it waits; in the second it acts at R + 1
+    table_at(second_base, target);
+    reg_write(ADDR_LOAD, second_base);
+    wait_load_idle("swap held to a gap of 17");
+    bind_swap(target);
+    wait_cycles(6);
+    slot_then_gap(40, GAP_EDGES - 1, "swap held through a gap of 16");
+    slot_then_gap(40, GAP_EDGES, "swap held to a gap of 17");
+    finish_gap_swap(target, "swap held to a gap of 17");
+
+    // random slot and gap lengths
+    gap_swap_random(0, "random slots 1");
+    gap_swap_random(second_base, "random slots 2");
+    gap_swap_random(0, "random slots 3");
+
+    // LOAD while a bound swap waits: every set new, then the gap
+    table_at(second_base, target);
+    bind_swap(target);
+    wait_cycles(10);
+    reg_write(ADDR_LOAD, second_base);
+    wait_load_idle("load while a bound swap waits");
+    slot_then_gap(30, 10, "load while a bound swap waits");
+    slot_then_gap(30, 20, "load while a bound swap waits");
+    finish_gap_swap(target, "load while a bound swap waits");
+
+    // LOAD early in a gap: the swap waits for the load and acts in the same gap
+    table_at(0, target);
+    bind_swap(target);
+    wait_cycles(20);
+    fork
+      rx_slot(100);
+    join_none
+    wait_cycles(3);
+    reg_write(ADDR_LOAD, 0);
+    while (!tdd_rx_en)
+      wait_cycles(1);
+    finish_gap_swap(target, "load early in a gap");
+
+    // SWAP with the field at 1 while a bound swap waits
+    table_at(second_base, target);
+    reg_write(ADDR_LOAD, second_base);
+    wait_load_idle("second SWAP at 1");
+    bind_swap(target);
+    wait_cycles(30);
+    reg_write(ADDR_SWAP, 32'h1);
+    slot_then_gap(30, 12, "second SWAP at 1");
+    slot_then_gap(30, 25, "second SWAP at 1");
+    finish_gap_swap(target, "second SWAP at 1");
+
+    // the field written 0 while a bound swap waits: the swap stays bound, and
+    // the new value binds the next SWAP, which acts in mid-slot
+    table_at(0, target);
+    reg_write(ADDR_LOAD, 0);
+    wait_load_idle("field written 0");
+    bind_swap(target);
+    wait_cycles(10);
+    reg_write(ADDR_SWAP_CONTROL, 32'h0);
+    expect_read(ADDR_SWAP_CONTROL, 32'h0, "SWAP_CONTROL written 0 while a bound swap waits");
+    wait_cycles(60);
+    slot_then_gap(30, 20, "field written 0 while a bound swap waits");
+    finish_gap_swap(target, "field written 0 while a bound swap waits");
+    table_at(second_base, target);
+    reg_write(ADDR_LOAD, second_base);
+    wait_load_idle("SWAP after the field was written 0");
+    open_swap();
+    reg_write(ADDR_SWAP, 32'h1);
+    wait_cycles(50);
+    settle_swap(target, "SWAP after the field was written 0");
+
+    // SWAP with the field at 0 while a bound swap waits: acts when due
+    reg_write(ADDR_SWAP_CONTROL, 32'h1);
+    table_at(0, target);
+    reg_write(ADDR_LOAD, 0);
+    wait_load_idle("SWAP at 0 while a bound swap waits");
+    bind_swap(target);
+    wait_cycles(30);
+    expect_pending(1, "bound swap before a SWAP at 0");
+    reg_write(ADDR_SWAP_CONTROL, 32'h0);
+    gap_armed = 0;
+    open_swap();
+    reg_write(ADDR_SWAP, 32'h1);
+    wait_cycles(50);
+    settle_swap(target, "SWAP at 0 while a bound swap waits");
+
+    // a SWAP at 0 waiting for two loads merges with a SWAP at 1, which binds it
+    table_at(second_base, target);
+    reg_write(ADDR_LOAD, second_base);
+    reg_write(ADDR_LOAD, second_base);
+    reg_write(ADDR_SWAP, 32'h1);
+    reg_write(ADDR_SWAP_CONTROL, 32'h1);
+    bind_swap(target);
+    read_status(value);
+    if (!(value & ST_LOAD_BUSY))
+      fail("the loads ended before the second SWAP, so the two swaps did not meet");
+    wait_load_idle("SWAP at 0, then at 1, during two loads");
+    wait_cycles(60);
+    slot_then_gap(30, 20, "SWAP at 0, then at 1, during two loads");
+    finish_gap_swap(target, "SWAP at 0, then at 1, during two loads");
+    reg_write(ADDR_SWAP_CONTROL, 32'h0);
   endtask
 
   task automatic test_estimator();
@@ -2437,11 +2716,13 @@ module tsc_tb;
 
   task automatic test_axi();
     logic [31:0] data;
-    logic [31:0] model [5];
-    logic [15:0] rw_address [5] = '{ADDR_COEF_INDEX, ADDR_COEF_DATA0, ADDR_COEF_DATA1, ADDR_COEF_DATA2, ADDR_EST_CONTROL};
-    logic [31:0] rw_mask [5] = '{32'h0000_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_011F};
+    logic [31:0] model [6];
+    logic [15:0] rw_address [6] = '{ADDR_COEF_INDEX, ADDR_COEF_DATA0, ADDR_COEF_DATA1, ADDR_COEF_DATA2, ADDR_EST_CONTROL,
+                                    ADDR_SWAP_CONTROL};
+    logic [31:0] rw_mask [6] = '{32'h0000_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_011F,
+                                 32'h0000_0001};
     logic [15:0] wo_address [5] = '{ADDR_COEF_WRITE, ADDR_LOAD, ADDR_SWAP, ADDR_EST_START, ADDR_CAP_START};
-    logic [15:0] unmapped [14] = '{16'h000C, 16'h002C, 16'h003C, 16'h0040, 16'h0060, 16'h007C, 16'h00C0,
+    logic [15:0] unmapped [14] = '{16'h000C, 16'h006C, 16'h003C, 16'h0040, 16'h0060, 16'h007C, 16'h00C0,
                                    16'h00FC, 16'h0100, 16'h1000, 16'h1FFC, 16'h3000, 16'h8000, 16'hFFFC};
     logic [1:0] response;
     logic [1:0] write_response;
@@ -2456,7 +2737,7 @@ module tsc_tb;
     // reset values
     expect_read(ADDR_ID, ID_VALUE, "ID");
     expect_status(ST_ERRORS | ST_ACTIVITY, 0, "STATUS after power-up");
-    for (int i = 0; i < 5; i++)
+    for (int i = 0; i < 6; i++)
       expect_read(rw_address[i], 32'h0, "reset value of a RW register");
     for (int i = 0; i < 5; i++)
       expect_read(wo_address[i], 32'h0, "command register");
@@ -2466,11 +2747,11 @@ module tsc_tb;
 
     // RW registers: masks and strobes, with random handshake timing
     axi_random = 1;
-    for (int i = 0; i < 5; i++)
+    for (int i = 0; i < 6; i++)
       model[i] = 0;
     for (int k = 0; k < 40; k++) begin
       int i;
-      i = $urandom_range(4, 0);
+      i = $urandom_range(5, 0);
       wdata = $urandom;
       strobe = (k < 5) ? 4'hF : 4'($urandom);
       byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
@@ -2481,6 +2762,22 @@ module tsc_tb;
       expect_read(rw_address[i], model[i], $sformatf("RW register after a write with strobes %b", strobe));
     end
 
+    // SWAP_CONTROL takes bit 0 with the strobe of byte 0 alone
+    raw_write(ADDR_SWAP_CONTROL, 32'h0000_0000, 4'hF, response, lost);
+    if (lost || response !== OKAY)
+      fail($sformatf("write to SWAP_CONTROL answered %b", response));
+    raw_write(ADDR_SWAP_CONTROL, 32'hFFFF_FFFF, 4'hE, response, lost);
+    if (lost || response !== OKAY)
+      fail($sformatf("write to SWAP_CONTROL without the strobe of byte 0 answered %b", response));
+    raw_read(ADDR_SWAP_CONTROL, data, response, lost);
+    if (lost || response !== OKAY || data !== 32'h0)
+      fail($sformatf("SWAP_CONTROL after a write without the strobe of byte 0 reads %08h (%b)", data, response));
+    reg_write_strobe(ADDR_SWAP_CONTROL | 16'h3, 32'hFFFF_FFFF, 4'h1);
+    expect_read(ADDR_SWAP_CONTROL, 32'h1, "SWAP_CONTROL after a write of ones with the strobe of byte 0");
+    reg_write_strobe(ADDR_SWAP_CONTROL, 32'hFFFF_FFFE, 4'hF);
+    expect_read(ADDR_SWAP_CONTROL | 16'h2, 32'h0, "SWAP_CONTROL after a write of bit 0 low");
+    model[5] = 0;
+
     // read only registers ignore writes
     reg_write(ADDR_ID, 32'hFFFF_FFFF);
     expect_read(ADDR_ID, ID_VALUE, "ID after a write");
@@ -2827,6 +3124,10 @@ module tsc_tb;
     swap_open = 0;
     swap_first = 0;
     frames_checked = 0;
+    gap_armed = 0;
+    gap_table = IDENTITY;
+    gap_low = 0;
+    gap_switch = NEVER;
     lock_reason = "power-up";
     log_count = 0;
     for (int p = 0; p < frame_size; p++) begin
@@ -2972,6 +3273,7 @@ module tsc_tb;
     case (test_name)
       "workload": watchdog_cycles = 8000;
       "capture": watchdog_cycles = 60000;
+      "coef": watchdog_cycles = 30000;
       default: watchdog_cycles = 20000;
     endcase
 
diff --git a/tests/test_model.py b/tests/test_model.py
index aaccc7e..6f19778 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -243,6 +243,86 @@ def test_swap_reaches_frame_after_switch():
     assert mixed[g + 2:] == after[g + 2:]
 
 
+# receive slots and the swap bound to the gap
+
+def gaps_of(lengths, slot=30):
+    """valid for slots of `slot` frames with the given gaps between them."""
+    valid = [True] * slot
+    for gap in lengths:
+        valid += [False] * gap + [True] * slot
+    return valid
+
+
+def test_slots():
+    assert cascade.slots([False, True, True, False, True]) == [(1, 2), (4, 4)]
+    assert cascade.slots([True] * 3) == [(0, 2)]
+    assert cascade.slots([False] * 3) == []
+
+
+def test_slot_stream_with_one_group_is_the_stream():
+    valid = gaps_of([3, 20])
+    data = random_frames(len(valid), 5)
+    sets = coefficients.coefficient_sets(vectors.WORKLOAD_SKEWS, 8)
+    assert cascade.slot_stream(data, valid, [sets] * 3, 8) == cascade.stream(data, valid, sets, 8)
+    with pytest.raises(ValueError):
+        cascade.slot_stream(data, valid, [sets] * 2, 8)
+
+
+@pytest.mark.parametrize("gaps, due, slot", [
+    ([5, 16, 17, 9], 10, 3),
+    ([17, 30], 10, 1),
+    ([1, 2, 15], 10, None),
+    # due inside the gap: by the read of the second frame after it, not later
+    ([40], 71, 1),
+    ([40], 72, None),
+    ([40, 17], 72, 2),
+])
+def test_gap_swap_slot(gaps, due, slot):
+    assert cascade.gap_swap_slot(gaps_of(gaps), due) == slot
+
+
+@pytest.mark.parametrize("taps", [8, 10])
+def test_gap_swap_uses_one_group_in_each_slot(taps):
+    valid = gaps_of([4, 16, 17, 2, 25], slot=24)
+    data = signals.sample_tones(vectors.WORKLOAD_SKEWS, vectors.WORKLOAD_TONES, len(valid), vectors.PEAK)
+    old = coefficients.coefficient_sets(vectors.WORKLOAD_SKEWS, taps)
+    new = coefficients.coefficient_sets(vectors.SWAP_SKEWS, taps, gain=vectors.SWAP_GAIN)
+    dout, dout_valid = cascade.gap_swap(data, valid, old, new, 10, taps)
+    before = cascade.cascade(data, old, taps, circular=False)[2]
+    after = cascade.cascade(data, new, taps, circular=False)[2]
+    first_new = cascade.slots(valid)[3][0]
+    checked = 0
+    for f, ok in enumerate(dout_valid):
+        if ok:
+            assert dout[f] == (after[f] if f >= first_new else before[f]), f
+            checked += 1
+        else:
+            assert dout[f] == [0] * 8
+    assert checked > 60
+    assert any(dout_valid[first_new:])
+
+    # the same outputs come from every lane switching at one edge in the gap,
+    # with stage 1 taking the new sets from a frame g inside it
+    gap_first, gap_last = cascade.slots(valid)[2][1] + 1, first_new - 1
+    for g in range(gap_first + 9, gap_last - 1):
+        switched = cascade.swap(data, old, new, g, taps)[2]
+        assert [frame if ok else [0] * 8 for frame, ok in zip(switched, dout_valid)] == dout, g
+
+
+def test_swap_in_mid_slot_mixes_a_slot():
+    valid = gaps_of([20], slot=60)
+    data = signals.sample_tones(vectors.WORKLOAD_SKEWS, vectors.WORKLOAD_TONES, len(valid), vectors.PEAK)
+    old = coefficients.coefficient_sets(vectors.WORKLOAD_SKEWS)
+    new = coefficients.coefficient_sets(vectors.SWAP_SKEWS, gain=vectors.SWAP_GAIN)
+    dout_valid = cascade.cascade_valid(valid)[2]
+    mixed = cascade.swap(data, old, new, 30)[2]
+    before = cascade.cascade(data, old, circular=False)[2]
+    after = cascade.cascade(data, new, circular=False)[2]
+    assert any(ok and mixed[f] not in (before[f], after[f]) for f, ok in enumerate(dout_valid))
+    held = cascade.gap_swap(data, valid, old, new, 30)[0]
+    assert all(held[f] in (before[f], after[f]) for f, ok in enumerate(dout_valid) if ok)
+
+
 # estimator and capture
 
 def test_estimator_by_hand():
