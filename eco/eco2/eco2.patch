diff --git a/rtl/cdc_fifo.sv b/rtl/cdc_fifo.sv
index 59e9702..96b30e1 100644
--- a/rtl/cdc_fifo.sv
+++ b/rtl/cdc_fifo.sv
@@ -73,9 +73,12 @@ module cdc_fifo
     .data_out(running)
   );
 
+  // the early flag belongs to the adc domain and is cleared only by the adc reset,
+  // which clears write_early, so its synchronizer takes no core reset and a core
+  // reset leaves the lane's valid_early as it was.
   sync_2ff u_early_sync (
     .clk     (read_clk),
-    .rst_n   (read_reset_n),
+    .rst_n   (1'b1),
     .data_in (write_early),
     .data_out(early)
   );
diff --git a/rtl/sagunto_tsc.sv b/rtl/sagunto_tsc.sv
index 6c07409..7250528 100644
--- a/rtl/sagunto_tsc.sv
+++ b/rtl/sagunto_tsc.sv
@@ -463,25 +463,41 @@ module sagunto_tsc
     overflow
   };
 
+  // the configuration reset holds the port's valid and ready outputs low. its
+  // register runs on the core clock, so the hold starts while cfg_clk is stopped
+  // in a core reset, and the outputs are low at the first cfg_clk_out edge after
+  // it and after power-up, whatever their registers held before.
+  logic axi_awready;
+  logic axi_wready;
+  logic axi_bvalid;
+  logic axi_arready;
+  logic axi_rvalid;
+
+  assign s_axi_awready = axi_awready && cfg_rst_n;
+  assign s_axi_wready = axi_wready && cfg_rst_n;
+  assign s_axi_bvalid = axi_bvalid && cfg_rst_n;
+  assign s_axi_arready = axi_arready && cfg_rst_n;
+  assign s_axi_rvalid = axi_rvalid && cfg_rst_n;
+
   axi_regs u_axi (
     .clk                (cfg_clock),
     .rst_n              (cfg_rst_n),
     .s_axi_awaddr       (s_axi_awaddr),
     .s_axi_awvalid      (s_axi_awvalid),
-    .s_axi_awready      (s_axi_awready),
+    .s_axi_awready      (axi_awready),
     .s_axi_wdata        (s_axi_wdata),
     .s_axi_wstrb        (s_axi_wstrb),
     .s_axi_wvalid       (s_axi_wvalid),
-    .s_axi_wready       (s_axi_wready),
+    .s_axi_wready       (axi_wready),
     .s_axi_bresp        (s_axi_bresp),
-    .s_axi_bvalid       (s_axi_bvalid),
+    .s_axi_bvalid       (axi_bvalid),
     .s_axi_bready       (s_axi_bready),
     .s_axi_araddr       (s_axi_araddr),
     .s_axi_arvalid      (s_axi_arvalid),
-    .s_axi_arready      (s_axi_arready),
+    .s_axi_arready      (axi_arready),
     .s_axi_rdata        (s_axi_rdata),
     .s_axi_rresp        (s_axi_rresp),
-    .s_axi_rvalid       (s_axi_rvalid),
+    .s_axi_rvalid       (axi_rvalid),
     .s_axi_rready       (s_axi_rready),
     .coef_index         (coef_index),
     .coef_word          (coef_word),
diff --git a/tb/README.rst b/tb/README.rst
index 81f52bc..a213f0e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -41,6 +41,29 @@ that mixes sets fails. The runs request such a swap only while the enable is
 high and keep it high for a few cycles after, so that the swap is due before
 the next gap starts.
 
+A low ``s_axi_aresetn`` seen while a core reset stops ``cfg_clk_out`` holds the
+configuration domain in reset for at least four ``cfg_clk`` edges after the
+clock returns. At each of the first four rising edges of ``cfg_clk_out``
+``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
+``s_axi_rvalid`` must then be 0, and an unknown value fails. Each edge is
+judged with the values held just before it, as the master samples them, so the
+first edge after power-up and after each such reset is included. A
+configuration reset ends the master's access in flight, also when the reset
+came and went while ``cfg_clk_out`` was stopped, and no response to that
+access may come later.
+
+The configuration reset holds those five outputs low through a gate on a core
+clock register, and the gate's paths to the pins are timed over a whole
+``cfg_clk`` period, with no hold check. The registers behind the gate change only at
+rising edges of ``cfg_clk_out``, so every change of the five outputs at another
+core edge is taken as the gate's. It must be a fall while ``s_axi_aresetn`` is
+low, and ``s_axi_aresetn`` must still be low at the next rising edge when that
+edge comes within two core edges. A change at a rising edge has a whole
+``cfg_clk`` period before the master samples it, as the timing allows. The
+bench reads no signal inside the design, so a gate change that moves no output
+is not seen. The first three core edges of a run carry the synchronizers'
+power-on state and are not judged.
+
 Runs
 ----
 
@@ -64,10 +87,14 @@ plusargs                       checks
                                over ten positions of a ``LOAD``,
                                ``EST_START``, ``CAP_START`` and ``SWAP``
                                write (see below)
-``+test=pulses +seed=2``       one-cycle core, adc and tx resets, the shortest
-                               configuration reset, and core and configuration
-                               resets released together, ``SWAP_CONTROL``
-                               cleared by both
+``+test=pulses +seed=2``       power-up with the core, adc and configuration
+                               resets released together; one-cycle core, adc
+                               and tx resets, the shortest configuration reset,
+                               and core and configuration resets released
+                               together, ``SWAP_CONTROL`` cleared by both; a
+                               write response and a read response held by the
+                               master across a core reset with a configuration
+                               reset of 5 cycles inside it
 ``+test=tdd``                  receive slots of 1 to 64 cycles, estimates and a
                                capture across slots, capture reads during a slot
 ``+test=coef``                 swaps that switch every lane on one frame, a swap
@@ -107,7 +134,8 @@ plusargs                       checks
                                high out of reset, one channel 4 to 22 frames
                                ahead or 5 frames behind, a channel clock that
                                misses five cycles), the status bits they set
-                               and their W1C clearing
+                               and their W1C clearing; ``valid_early`` read
+                               through core resets (see below)
 =============================  ==================================================
 
 Commands held by a core reset
@@ -145,6 +173,20 @@ at once, and the bench cannot tell it from a lost one. Only a ``SWAP`` that
 executes at a later edge, when the retimed enable holds the gate open, shows
 at the ports as a swap that waits.
 
+``valid_early`` through a core reset
+------------------------------------
+
+In ``+test=fifo_bad`` one channel leaves reset with its valid already high,
+which sets its ``valid_early`` bit and keeps the read side stopped. A core
+reset of three cycles is then asserted at ten positions relative to a
+``STATUS`` read, from three cycles before the read starts to six cycles after,
+and one more read is posted while ``cfg_clk_out`` is stopped. ``cfg_clk``
+returns one core cycle before the lanes leave reset, so a read held by the
+reset takes its data at the first or second edge after the clock returns.
+Every read must return that channel's bit alone (0x00040000 for channel 2),
+and at least one read of the sweep must take its data at one of those two
+edges, which the bench finds from the edge at which ``s_axi_rvalid`` rises.
+
 Without ``+seed`` the adc phases are fixed and spread over 0.56 of a cycle
 without crossing a core clock edge. With ``+seed`` the phases, the transmit
 clock phase and the random choices of the run are drawn from the seed, and the
diff --git a/tb/tsc_tb.sv b/tb/tsc_tb.sv
index e8c4659..9aabe63 100644
--- a/tb/tsc_tb.sv
+++ b/tb/tsc_tb.sv
@@ -348,6 +348,10 @@ module tsc_tb;
   bit last_rready;
   logic [31:0] last_rdata;
   logic [1:0] last_rresp;
+  int cfg_resets;
+
+  // configuration reset gate
+  int hold_checked;
 
   // pass-through
   logic [255:0] dac_history [4];
@@ -1110,6 +1114,87 @@ module tsc_tb;
     end
   endtask
 
+  // configuration reset gate
+  // the configuration reset gates the five valid and ready outputs from a core clock
+  // register, whose paths to the pins are timed over a whole cfg_clk period with no
+  // hold check. the registers behind the gate change only at cfg_clk_out rising
+  // edges, so an output change at another core edge is the gate's. it must be a
+  // fall, with s_axi_aresetn low then and at the next rising edge when that comes
+  // within two core edges. the first three core edges carry the synchronizers'
+  // power-on state and are not judged.
+  task automatic watch_cfg_gate();
+    logic [4:0] ports;
+    logic [4:0] last_ports;
+    logic level;
+    logic last_level;
+    bit rose;
+    int gate_cycle;
+    int low_run;
+    bit hold_armed;
+    int hold_edge;
+    last_ports = 'x;
+    last_level = 1'bx;
+    gate_cycle = -NEVER;
+    low_run = 0;
+    hold_armed = 0;
+    hold_edge = 0;
+    forever begin
+      // a sample holds the values of the next rising edge
+      @(negedge core_clk);
+      #(1ps);
+      ports = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
+      level = cfg_clk_out;
+      rose = (level === 1'b1 && last_level === 1'b0);
+
+      // the gate at the core edge just passed
+      if (cycle >= 3 && rose && gate_cycle >= cycle - 2 && s_axi_aresetn !== 1'b0)
+        fail($sformatf("AXI outputs moved %0d core edges before a cfg_clk_out edge with s_axi_aresetn high",
+                       cycle - gate_cycle));
+      if (cycle >= 3 && !rose && ports !== last_ports) begin
+        if ((ports & ~last_ports) !== 5'b00000)
+          fail($sformatf("AXI outputs %b rose to %b at a core edge at which cfg_clk_out did not rise", last_ports,
+                         ports));
+        else if (s_axi_aresetn !== 1'b0)
+          fail($sformatf("AXI outputs %b fell to %b between cfg_clk_out edges with s_axi_aresetn high", last_ports,
+                         ports));
+        gate_cycle = cycle;
+      end
+
+      // configuration hold: a configuration reset met while a core reset stops
+      // cfg_clk_out holds the port at the first four edges after the clock returns
+      if (rose) begin
+        if (hold_armed)
+          hold_edge = 1;
+        else if (hold_edge > 0)
+          hold_edge++;
+        hold_armed = 0;
+        if (hold_edge > 4)
+          hold_edge = 0;
+        if (hold_edge > 0) begin
+          hold_checked++;
+          if (last_ports !== 5'b00000)
+            fail($sformatf("awready wready bvalid arready rvalid %b at cfg_clk_out edge %0d of the configuration hold",
+                           last_ports, hold_edge));
+        end
+      end
+      low_run = (level === 1'b1) ? 0 : low_run + 1;
+      if (low_run >= 3 && s_axi_aresetn === 1'b0)
+        hold_armed = 1;
+
+      last_ports = ports;
+      last_level = level;
+    end
+  endtask
+
+  // a master in reset drops its access, also when the reset came and went while
+  // a core reset stopped cfg_clk_out
+  task automatic count_cfg_resets();
+    forever begin
+      @(negedge s_axi_aresetn);
+      cfg_resets++;
+    end
+  endtask
+
   // axi master: drive a little after a falling edge of cfg_clk_out, sample
   // one delta later; a handshake sampled then happens at the next rising edge
   task automatic cfg_step();
@@ -1149,6 +1234,7 @@ module tsc_tb;
     bit aw_hit;
     bit w_hit;
     bit b_hit;
+    int resets_seen;
     aw_wait = 0;
     w_wait = 0;
     b_wait = -1;
@@ -1168,9 +1254,10 @@ module tsc_tb;
     b_done = 0;
     count = 0;
     b_seen = 0;
+    resets_seen = cfg_resets;
     cfg_step();
     while (!b_done) begin
-      if (!s_axi_aresetn) begin
+      if (!s_axi_aresetn || cfg_resets != resets_seen) begin
         axi_lost = 1;
         break;
       end
@@ -1214,6 +1301,7 @@ module tsc_tb;
     bit r_done;
     bit ar_hit;
     bit r_hit;
+    int resets_seen;
     r_wait = -1;
     if (axi_random)
       r_wait = $urandom_range(5, 0) - 1;
@@ -1226,9 +1314,10 @@ module tsc_tb;
     r_done = 0;
     count = 0;
     r_seen = 0;
+    resets_seen = cfg_resets;
     cfg_step();
     while (!r_done) begin
-      if (!s_axi_aresetn) begin
+      if (!s_axi_aresetn || cfg_resets != resets_seen) begin
         axi_lost = 1;
         break;
       end
@@ -1516,8 +1605,9 @@ module tsc_tb;
   endtask
 
   // power-up: every reset low from time zero, core and configuration
-  // resets released in the same instant
-  task automatic power_up(input int adc_delay, input int extra);
+  // resets released in the same instant, and the adc reset with them when
+  // together is set
+  task automatic power_up(input int adc_delay, input int extra, input bit together = 0);
     int start_frame;
     wait_cycles(6);
     core_checks = 1;
@@ -1532,8 +1622,10 @@ module tsc_tb;
     wait_cycles(1);
     core_rst_n = 1;
     s_axi_aresetn = 1;
+    if (together)
+      adc_rst_n = 1;
     output_state = OUT_OFF;
-    if (adc_delay >= 0) begin
+    if (adc_delay >= 0 && !together) begin
       wait_cycles(adc_delay);
       adc_quiet();
       adc_rst_n = 1;
@@ -1570,8 +1662,8 @@ module tsc_tb;
   endtask
 
   // every run starts here
-  task automatic bring_up(input int adc_delay, input int extra);
-    power_up(adc_delay, extra);
+  task automatic bring_up(input int adc_delay, input int extra, input bit together = 0);
+    power_up(adc_delay, extra, together);
     read_taps();
     table_count = 4;
     make_identity();
@@ -2508,7 +2600,9 @@ module tsc_tb;
   endtask
 
   task automatic test_pulses();
-    bring_up(0, 0);
+    bring_up(0, 0, 1);
+    if (hold_checked != 4)
+      fail($sformatf("%0d cfg_clk_out edges of the configuration hold checked after power-up, not 4", hold_checked));
     write_table(WORKLOAD, 0);
     load_and_swap(0, "workload table");
 
@@ -2569,9 +2663,72 @@ module tsc_tb;
     expect_read(ADDR_SWAP_CONTROL, 32'h0, "SWAP_CONTROL after a joint release");
     wait_lock(300);
     expect_clean_start("after a joint core and configuration reset");
+
+    // responses held by the master across a core reset with a configuration
+    // reset inside it
+    joint_held(0, "write response held across a core and configuration reset");
+    joint_held(1, "read response held across a core and configuration reset");
+    expect_clean_start("after the held responses");
     wait_cycles(50);
   endtask
 
+  // a COEF_DATA0 response waits for bready or rready when a core reset stops
+  // cfg_clk_out, and a configuration reset of 5 cycles comes and goes before the
+  // clock returns. the master, out of reset, then takes any response, and none may
+  // come.
+  task automatic joint_held(input bit read, input string what);
+    int checked;
+    checked = hold_checked;
+    reg_write(ADDR_COEF_DATA0, 32'h1234_5678);
+    if (read)
+      r_hold = 30;
+    else
+      b_hold = 30;
+    fork
+      begin
+        logic [31:0] value;
+        logic [1:0] response;
+        bit lost;
+        if (read)
+          raw_read(ADDR_COEF_DATA0, value, response, lost);
+        else
+          raw_write(ADDR_COEF_DATA0, 32'h9ABC_DEF0, 4'hF, response, lost);
+        if (!lost)
+          fail($sformatf("%s: the access survived the configuration reset", what));
+      end
+    join_none
+    while (!(read ? r_waiting : b_waiting))
+      wait_cycles(1);
+    r_hold = 0;
+    b_hold = 0;
+    fork
+      core_reset(13, what);
+      begin
+        @(negedge core_rst_n);
+        wait (divider_low_run >= 3);
+        cfg_reset(5);
+        s_axi_bready = 1;
+        s_axi_rready = 1;
+      end
+    join
+    while (axi_busy)
+      wait_cycles(1);
+    s_axi_bready = 1;
+    s_axi_rready = 1;
+    for (int edge_count = 0; edge_count < 12; edge_count++) begin
+      cfg_step();
+      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
+        fail($sformatf("%s: bvalid %b rvalid %b with no access in flight", what, s_axi_bvalid, s_axi_rvalid));
+    end
+    s_axi_bready = 0;
+    s_axi_rready = 0;
+    if (hold_checked != checked + 4)
+      fail($sformatf("%s: %0d cfg_clk_out edges of the configuration hold checked, not 4", what,
+                     hold_checked - checked));
+    wait_lock(300);
+    expect_read(ADDR_COEF_DATA0, 32'h0, $sformatf("%s: COEF_DATA0 after the configuration reset", what));
+  endtask
+
   task automatic test_tdd();
     int lengths [10] = '{1, 2, 7, 9, 15, 16, 17, 18, 30, 64};
     int m_request;
@@ -3303,6 +3460,74 @@ module tsc_tb;
     wait_frame(start_frame + 30);
   endtask
 
+  // a STATUS read met by a core reset of three cycles `offset` core cycles after a
+  // cfg_clk falling edge (the read starts -offset cycles after it when negative);
+  // late counts the cfg_clk edges from the clock's return to the edge that takes
+  // the read data, and is negative for data taken before the clock stopped
+  task automatic held_status(input logic [31:0] expected, input int offset, input string what, output int late);
+    int data_cycle;
+    int restart_cycle;
+    data_cycle = NEVER;
+    restart_cycle = NEVER;
+    wait_cfg(1);
+    fork
+      begin
+        if (offset < 0)
+          wait_cycles(-offset);
+        expect_status(32'hFFFF_FFFF, expected, what);
+      end
+      begin
+        @(posedge s_axi_rvalid);
+        data_cycle = cycle;
+      end
+      begin
+        @(negedge core_rst_n);
+        wait (divider_low_run >= 3);
+        @(posedge cfg_clk_out);
+        restart_cycle = cycle;
+      end
+      begin
+        if (offset > 0)
+          wait_cycles(offset);
+        core_reset(3, what);
+      end
+    join
+    late = (data_cycle >= restart_cycle) ? (data_cycle - restart_cycle) / 2 : -1;
+  endtask
+
+  // valid_early belongs to the adc domain and must read the same through a core
+  // reset. cfg_clk returns a core cycle before the lanes leave reset, so a read
+  // held by the reset takes its data in the first cfg cycles after it.
+  task automatic early_held(input int channel);
+    logic [31:0] expected;
+    int late;
+    int held_count;
+    string what;
+    expected = 32'h1 << (16 + channel);
+    held_count = 0;
+    for (int offset = -3; offset <= 6; offset++) begin
+      what = $sformatf("STATUS read met by a core reset at %0d, channel %0d early", offset, channel);
+      held_status(expected, offset, what, late);
+      if (late == 0 || late == 1)
+        held_count++;
+    end
+    $display("STATUS with a core reset: %0d of 10 reads took their data at the first two cfg edges after it",
+             held_count);
+    if (held_count == 0)
+      fail("the core resets of the STATUS sweep missed the read's data edge");
+
+    // a read posted while the clock is stopped, and one after the reset
+    fork
+      core_reset(3, "STATUS read posted in a core reset");
+      begin
+        @(negedge core_rst_n);
+        wait (divider_low_run >= 3);
+        expect_status(32'hFFFF_FFFF, expected, "STATUS read posted in a core reset");
+      end
+    join
+    expect_status(32'hFFFF_FFFF, expected, "STATUS read after the core resets");
+  endtask
+
   task automatic test_fifo_bad();
     int channel;
     int start_frame;
@@ -3316,6 +3541,7 @@ module tsc_tb;
     bad_start(8'(1 << channel), 0, 1, start_frame);
     wait_cycles(150);
     expect_status(ST_VALID_EARLY | ST_STARTED, 32'h1 << (16 + channel), "channel with valid high out of reset");
+    early_held(channel);
     adc_reset(3, 0, "adc reset after valid_early");
     wait_lock(300);
     expect_clean_start("after valid_early");
@@ -3574,6 +3800,8 @@ module tsc_tb;
     last_rready = 0;
     last_rdata = 0;
     last_rresp = 0;
+    cfg_resets = 0;
+    hold_checked = 0;
     tx_fall_edges = 0;
     tx_rise_edges = 0;
     tx_recovered = 0;
@@ -3676,6 +3904,8 @@ module tsc_tb;
         repeat (6) @(negedge tx_clk);
         tx_checks = 1;
       end
+      count_cfg_resets();
+      watch_cfg_gate();
     join_none
     for (int n = 0; n < frame_size; n++) begin
       automatic int channel = n;
diff --git a/tests/reset/reset_tb.sv b/tests/reset/reset_tb.sv
index f6f9052..70c0ebf 100644
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -188,6 +188,52 @@ module reset_tb;
     dac_in = {8{$urandom()}};
   end
 
+  // configuration reset gate
+  // cfg_rst_n gates the five AXI outputs, and its paths to the pins are timed
+  // over two core cycles with no hold check. the exception rests on cfg_rst_n
+  // rising only with cfg_clk_out and over cleared registers, and falling only
+  // two or more core edges into a configuration reset. every change is judged
+  // from power-up, and a change to or from an unknown counts as a rise or a fall.
+  logic [2:0] axi_reset_edges;
+  logic       gate_last;
+  logic       cfg_clk_last;
+  logic [3:0] axi_last;
+  int         gate_rises = 0;
+  int         gate_falls = 0;
+
+  // s_axi_aresetn changes at falling edges, so it is taken at rising ones
+  always @(posedge core_clk) axi_reset_edges <= {axi_reset_edges[1:0], s_axi_aresetn};
+
+  always @(negedge core_clk) begin
+    logic       gate;
+    logic [3:0] axi;
+    gate = dut.u_clock_reset.cfg_rst_n;
+    axi = {dut.u_axi.write_ready, dut.u_axi.s_axi_arready, dut.u_axi.s_axi_bvalid, dut.u_axi.s_axi_rvalid};
+    if (gate !== gate_last) begin
+      if (gate_last === 1'b0 || gate === 1'b1) begin
+        gate_rises++;
+        if (cfg_clk_last !== 1'b0 || cfg_clk_out !== 1'b1) begin
+          fail($sformatf("cfg_rst_n went %b to %b at a core edge at which cfg_clk_out went %b to %b",
+                         gate_last, gate, cfg_clk_last, cfg_clk_out));
+        end
+        if (axi_last !== 4'b0000) begin
+          fail($sformatf("cfg_rst_n went %b to %b over write_ready arready bvalid rvalid %b",
+                         gate_last, gate, axi_last));
+        end
+      end
+      if (gate_last === 1'b1 || gate === 1'b0) begin
+        gate_falls++;
+        if (axi_reset_edges[2:1] !== 2'b00) begin
+          fail($sformatf("cfg_rst_n went %b to %b with s_axi_aresetn %b and %b at the two core edges before",
+                         gate_last, gate, axi_reset_edges[2], axi_reset_edges[1]));
+        end
+      end
+    end
+    gate_last = gate;
+    cfg_clk_last = cfg_clk_out;
+    axi_last = axi;
+  end
+
   // cfg_clk_out must run once the core reset is over
   int cfg_edges = 0;
 
@@ -397,6 +443,9 @@ module reset_tb;
     join
     wait_core(GAP_CYCLES);
     if (cfg_edges < 20) fail($sformatf("cfg_clk_out ran %0d edges", cfg_edges));
+    if (gate_rises == 0 || gate_falls == 0) begin
+      fail($sformatf("cfg_rst_n rose %0d and fell %0d times", gate_rises, gate_falls));
+    end
 
     if (failures != 0) begin
       $error("RESET FAIL order %s: %0d failures", order, failures);
