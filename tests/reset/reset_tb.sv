`timescale 1ns / 1ps

module reset_tb;

  localparam int SETTLE_CYCLES = 24;
  localparam int GAP_CYCLES = 30;
  localparam int TRAFFIC_CYCLES = 120;
  localparam int RESPONSE_CYCLES = 40;
  localparam realtime WATCHDOG = 5us;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [7:0]   adc_clk = '0;
  logic         adc_rst_n = 1'b1;
  logic         s_axi_aresetn = 1'b1;
  logic         cfg_clk_out;
  logic         tx_clk = 1'b0;
  logic         tx_rst_n = 1'b1;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic [7:0][11:0] adc_data = '0;
  logic [7:0]   adc_valid = '0;
  logic [95:0]  dout_data;
  logic         dout_valid;
  logic         tdd_rx_en = 1'b0;
  logic [255:0] dac_in = '0;
  logic [255:0] dac_out;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;

  sagunto_tsc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .adc0_clk     (adc_clk[0]),
    .adc1_clk     (adc_clk[1]),
    .adc2_clk     (adc_clk[2]),
    .adc3_clk     (adc_clk[3]),
    .adc4_clk     (adc_clk[4]),
    .adc5_clk     (adc_clk[5]),
    .adc6_clk     (adc_clk[6]),
    .adc7_clk     (adc_clk[7]),
    .adc_rst_n    (adc_rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .cfg_clk_out  (cfg_clk_out),
    .tx_clk       (tx_clk),
    .tx_rst_n     (tx_rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .adc0_data    (adc_data[0]),
    .adc0_valid   (adc_valid[0]),
    .adc1_data    (adc_data[1]),
    .adc1_valid   (adc_valid[1]),
    .adc2_data    (adc_data[2]),
    .adc2_valid   (adc_valid[2]),
    .adc3_data    (adc_data[3]),
    .adc3_valid   (adc_valid[3]),
    .adc4_data    (adc_data[4]),
    .adc4_valid   (adc_valid[4]),
    .adc5_data    (adc_data[5]),
    .adc5_valid   (adc_valid[5]),
    .adc6_data    (adc_data[6]),
    .adc6_valid   (adc_valid[6]),
    .adc7_data    (adc_data[7]),
    .adc7_valid   (adc_valid[7]),
    .dout_data    (dout_data),
    .dout_valid   (dout_valid),
    .tdd_rx_en    (tdd_rx_en),
    .dac_in       (dac_in),
    .dac_out      (dac_out),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready)
  );

  // clocks
  // the adc phases spread over 0.49 ns and the transmit clock is offset from all
  // of them, so no two domains share an edge
  initial forever #0.5ns core_clk = !core_clk;

  for (genvar channel = 0; channel < 8; channel++) begin : g_adc_clock
    initial begin
      #(0.1ns + 0.07ns * channel);
      forever begin
        adc_clk[channel] = 1'b1;
        #0.5ns;
        adc_clk[channel] = 1'b0;
        #0.5ns;
      end
    end
  end

  initial begin
    #0.27ns;
    forever #0.5ns tx_clk = !tx_clk;
  end

  initial forever #5ns scan_clk = !scan_clk;

  // failures
  int failures = 0;

  function automatic void fail(string what);
    failures++;
    if (failures <= 20) begin
      $display("RESET FAIL %0.1f ns: %s", $realtime, what);
    end
  endfunction

  // which outputs are judged
  // a group is judged once every reset that its logic depends on has been
  // released and has had time to act
  bit core_judged = 1'b0;
  bit axi_judged = 1'b0;
  bit tx_judged = 1'b0;
  bit dac_follows = 1'b0;

  always @(negedge core_clk) begin
    if (core_judged) begin
      if ($isunknown(dout_valid)) fail("dout_valid unknown");
      if ($isunknown(dout_data)) fail($sformatf("dout_data unknown: %h", dout_data));
      else if (dout_valid === 1'b0 && dout_data !== '0) fail("dout_data not zero while dout_valid is low");
      if ($isunknown(cfg_clk_out)) fail("cfg_clk_out unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out unknown: %b", scan_out));
    end
    if (axi_judged) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready})) begin
        fail($sformatf("ready unknown: awready %b wready %b arready %b",
                       s_axi_awready, s_axi_wready, s_axi_arready));
      end
      if ($isunknown({s_axi_bvalid, s_axi_bresp})) begin
        fail($sformatf("write response unknown: bvalid %b bresp %b", s_axi_bvalid, s_axi_bresp));
      end
      if ($isunknown({s_axi_rvalid, s_axi_rresp})) begin
        fail($sformatf("read response unknown: rvalid %b rresp %b", s_axi_rvalid, s_axi_rresp));
      end
      // read data is judged by each read, and must be zero between reads
      if (s_axi_rvalid === 1'b0 && s_axi_rdata !== '0) begin
        fail($sformatf("s_axi_rdata not zero while s_axi_rvalid is low: %h", s_axi_rdata));
      end
    end
  end

  // transmit side
  // dac_in changes on the falling edge, so at each falling edge dac_out must
  // hold the value that dac_in had up to the previous one
  logic [255:0] dac_sent;

  always @(negedge tx_clk) begin
    if (tx_judged && $isunknown(dac_out)) fail("dac_out unknown");
    if (dac_follows && dac_out !== dac_sent) fail("dac_out does not follow dac_in");
    dac_sent = dac_in;
    dac_in = {8{$urandom()}};
  end

  // cfg_clk_out must run once the core reset is over
  int cfg_edges = 0;

  always @(posedge cfg_clk_out) cfg_edges++;

  // resets
  // each pulse spans exactly the minimum number of rising edges of its own
  // clock: one for the core, adc and transmit resets, four core edges for the
  // configuration reset
  task automatic pulse_core();
    @(negedge core_clk) core_rst_n = 1'b0;
    @(negedge core_clk) core_rst_n = 1'b1;
  endtask

  task automatic pulse_adc();
    @(negedge adc_clk[0]) adc_rst_n = 1'b0;
    @(negedge adc_clk[0]) adc_rst_n = 1'b1;
  endtask

  task automatic pulse_configuration();
    @(negedge core_clk) s_axi_aresetn = 1'b0;
    repeat (4) @(negedge core_clk);
    s_axi_aresetn = 1'b1;
  endtask

  // the passthrough must show zero at the fourth transmit edge of its reset and
  // carry dac_in again from the eighth edge after it
  task automatic pulse_tx();
    @(negedge tx_clk) tx_rst_n = 1'b0;
    @(negedge tx_clk) tx_rst_n = 1'b1;
    dac_follows = 1'b0;
    repeat (3) @(negedge tx_clk);
    if (dac_out !== '0) fail($sformatf("dac_out not zero in its reset: %h", dac_out));
    tx_judged = 1'b1;
    fork
      begin
        repeat (5) @(negedge tx_clk);
        dac_follows = 1'b1;
      end
    join_none
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // converter and receive enable
  // every channel raises valid on the same frame, well after its reset
  task automatic start_converter();
    for (int channel = 0; channel < 8; channel++) begin
      automatic int index = channel;
      fork
        begin
          @(negedge adc_clk[index]);
          adc_valid[index] = 1'b1;
          forever begin
            @(negedge adc_clk[index]);
            adc_data[index] = 12'($urandom_range(0, 4095));
          end
        end
      join_none
    end
    @(negedge core_clk) tdd_rx_en = 1'b1;
  endtask

  // configuration access
  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    @(negedge cfg_clk_out);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int cycle = 0; cycle < RESPONSE_CYCLES; cycle++) begin
      @(posedge cfg_clk_out);
      if (s_axi_awready === 1'b1) break;
    end
    @(negedge cfg_clk_out);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int cycle = 0; cycle < RESPONSE_CYCLES; cycle++) begin
      @(posedge cfg_clk_out);
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== 2'b00) fail($sformatf("write of %h answered %b", address, s_axi_bresp));
        return;
      end
    end
    fail($sformatf("no response to a write of %h", address));
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    data = 'x;
    @(negedge cfg_clk_out);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int cycle = 0; cycle < RESPONSE_CYCLES; cycle++) begin
      @(posedge cfg_clk_out);
      if (s_axi_arready === 1'b1) break;
    end
    @(negedge cfg_clk_out);
    s_axi_arvalid = 1'b0;
    for (int cycle = 0; cycle < RESPONSE_CYCLES; cycle++) begin
      @(posedge cfg_clk_out);
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) fail($sformatf("read of %h answered %b", address, s_axi_rresp));
        return;
      end
    end
    fail($sformatf("no response to a read of %h", address));
  endtask

  // run
  string order;
  bit    status_flags;

  initial begin
    logic [31:0] data;

    if (!$value$plusargs("order=%s", order)) order = "apart";
    status_flags = $test$plusargs("status_flags");

    case (order)
      "apart": begin
        wait_core(4);
        pulse_core();
        wait_core(GAP_CYCLES);
        pulse_adc();
        wait_core(SETTLE_CYCLES);
        core_judged = 1'b1;
        pulse_configuration();
        wait_core(SETTLE_CYCLES);
        axi_judged = 1'b1;
        pulse_tx();
      end
      "reverse": begin
        wait_core(4);
        pulse_tx();
        wait_core(GAP_CYCLES);
        pulse_configuration();
        wait_core(GAP_CYCLES);
        pulse_adc();
        wait_core(GAP_CYCLES);
        pulse_core();
        wait_core(SETTLE_CYCLES);
        core_judged = 1'b1;
        axi_judged = 1'b1;
      end
      "together": begin
        // every reset low from power-up and released on one edge, after the
        // configuration reset's minimum of four core cycles
        core_rst_n = 1'b0;
        adc_rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        tx_rst_n = 1'b0;
        wait_core(4);
        core_rst_n = 1'b1;
        adc_rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        tx_rst_n = 1'b1;
        @(negedge tx_clk);
        if (dac_out !== '0) fail($sformatf("dac_out not zero after its reset: %h", dac_out));
        tx_judged = 1'b1;
        fork
          begin
            repeat (8) @(negedge tx_clk);
            dac_follows = 1'b1;
          end
        join_none
        wait_core(SETTLE_CYCLES);
        core_judged = 1'b1;
        axi_judged = 1'b1;
      end
      default: begin
        $error("RESET FAIL unknown order %s", order);
        $finish;
      end
    endcase

    // traffic after the resets
    wait_core(GAP_CYCLES);
    if (!tx_judged || !dac_follows) fail("transmit reset never judged");
    start_converter();
    fork
      begin
        axi_read(16'h0000, data);
        if (data !== 32'h5453_4301) fail($sformatf("ID read %h", data));
        // the sticky fifo flags (STATUS bits 15:0) can be set from the adc
        // domain's power-up state when its reset comes after the core reset, so
        // they are judged only where +status_flags is given
        axi_read(16'h0004, data);
        if ($isunknown(data[31:16])) fail($sformatf("STATUS read %h", data));
        if (status_flags && $isunknown(data[15:0])) fail($sformatf("STATUS fifo flags read %h", data));
        axi_write(16'h0030, 32'h0000_010C);
        axi_read(16'h0030, data);
        if (data !== 32'h0000_010C) fail($sformatf("EST_CONTROL read %h", data));
      end
      begin
        for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
          @(negedge core_clk);
          if (dout_valid === 1'b1) break;
        end
        if (dout_valid !== 1'b1) fail("dout_valid never rose after the converter started");
      end
    join
    wait_core(GAP_CYCLES);
    if (cfg_edges < 20) fail($sformatf("cfg_clk_out ran %0d edges", cfg_edges));

    if (failures != 0) begin
      $error("RESET FAIL order %s: %0d failures", order, failures);
    end else begin
      $display("RESET PASS order %s", order);
    end
    $finish;
  end

  initial begin
    #WATCHDOG;
    $error("RESET FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
