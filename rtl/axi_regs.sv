module axi_regs
  import tsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  // address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [7:0]       coef_index,
  output logic [95:0]      coef_word,
  output logic             table_write_toggle,
  input  logic             table_write_ack,
  output logic             table_read_toggle,
  input  logic             table_read_ack,
  input  logic [31:0]      table_read_data,
  output logic             load_toggle,
  output logic [7:0]       load_base,
  output logic             swap_toggle,
  output logic [1:0]       window_lane,
  output logic [7:0]       window_word,
  output logic [1:0]       window_slice,
  output logic             capture_toggle,
  output logic             capture_read_toggle,
  input  logic             capture_read_ack,
  input  logic [31:0]      capture_read_data,
  output logic [4:0]       estimate_length,
  output logic             estimate_source,
  output logic             estimate_toggle,
  input  logic [7:0][39:0] accumulator,
  input  logic [31:0]      status,
  output logic             clear_toggle,
  output logic [16:0]      clear_mask
);

  localparam logic [31:0] ID = 32'h5453_4301;
  localparam logic [31:0] TAPS_WORD = {23'd0, WORDS_PER_SET > 1, 4'd0, 4'(TAPS)};
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [3:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_EXECUTE,
    WRITE_WAIT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_DECODE,
    READ_WAIT,
    READ_SELECT,
    READ_RESPONSE
  } state_t;

  state_t state;

  // transaction registers
  logic [15:2] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_ready;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  assign window_lane = address[13:12];
  assign window_word = address[11:4];
  assign window_slice = address[3:2];

  // address decode
  logic       low_page;
  logic       is_id;
  logic       is_status;
  logic       is_taps;
  logic       is_index;
  logic [2:0] is_data;
  logic       is_coef_write;
  logic       is_load;
  logic       is_swap;
  logic       is_control;
  logic       is_estimate_start;
  logic       is_capture_start;
  logic       is_estimate;
  logic       is_table;
  logic       is_capture;
  logic       is_window_word;
  logic       listed;

  assign low_page = (address[15:6] == 10'h000);
  assign is_id = low_page && (address[5:2] == 4'h0);
  assign is_status = low_page && (address[5:2] == 4'h1);
  assign is_taps = low_page && (address[5:2] == 4'h2);
  assign is_index = low_page && (address[5:2] == 4'h4);
  assign is_data[0] = low_page && (address[5:2] == 4'h5);
  assign is_data[1] = low_page && (address[5:2] == 4'h6);
  assign is_data[2] = low_page && (address[5:2] == 4'h7);
  assign is_coef_write = low_page && (address[5:2] == 4'h8);
  assign is_load = low_page && (address[5:2] == 4'h9);
  assign is_swap = low_page && (address[5:2] == 4'hA);
  assign is_control = low_page && (address[5:2] == 4'hC);
  assign is_estimate_start = low_page && (address[5:2] == 4'hD);
  assign is_capture_start = low_page && (address[5:2] == 4'hE);
  assign is_estimate = (address[15:6] == 10'h002);
  assign is_table = (address[15:12] == 4'h2);
  assign is_capture = (address[15:14] == 2'b01);
  assign is_window_word = (address[3:2] != 2'd3);

  assign listed = is_id || is_status || is_taps || is_index || (|is_data) || is_coef_write || is_load
                  || is_swap || is_control || is_estimate_start || is_capture_start || is_estimate
                  || is_table || is_capture;

  // control
  logic table_done;
  logic capture_done;

  assign table_done = (table_read_ack == table_read_toggle) && (table_write_ack == table_write_toggle);
  assign capture_done = (capture_read_ack == capture_read_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      case (state)
        // a write that has shown either half goes ahead of a read
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            state <= WRITE_ACCEPT;
            write_ready <= 1'b1;
          end else if (s_axi_arvalid && !s_axi_awvalid && !s_axi_wvalid) begin
            state <= READ_ACCEPT;
            s_axi_arready <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          state <= WRITE_EXECUTE;
          write_ready <= 1'b0;
        end
        WRITE_EXECUTE: begin
          if (is_coef_write) begin
            state <= WRITE_WAIT;
          end else begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= listed ? OKAY : SLVERR;
          end
        end
        WRITE_WAIT: begin
          if (table_done) begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= OKAY;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
          end
        end
        READ_ACCEPT: begin
          state <= READ_DECODE;
          s_axi_arready <= 1'b0;
        end
        READ_DECODE: begin
          if ((is_table || is_capture) && is_window_word) begin
            state <= READ_WAIT;
          end else begin
            state <= READ_SELECT;
          end
        end
        READ_WAIT: begin
          if (table_done && capture_done) begin
            state <= READ_SELECT;
          end
        end
        READ_SELECT: begin
          state <= READ_RESPONSE;
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else if (state == WRITE_ACCEPT) begin
      address <= s_axi_awaddr[15:2];
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end else if (state == READ_ACCEPT) begin
      address <= s_axi_araddr[15:2];
    end
  end

  // register file and commands
  logic execute;

  assign execute = (state == WRITE_EXECUTE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_index <= '0;
      coef_word <= '0;
      estimate_length <= '0;
      estimate_source <= 1'b0;
    end else if (execute) begin
      if (is_index && write_strobe[0]) begin
        coef_index <= write_data[7:0];
      end
      for (int word = 0; word < 3; word++) begin
        for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
          if (is_data[word] && write_strobe[byte_lane]) begin
            coef_word[32 * word + 8 * byte_lane +: 8] <= write_data[8 * byte_lane +: 8];
          end
        end
      end
      if (is_control && write_strobe[0]) begin
        estimate_length <= write_data[4:0];
      end
      if (is_control && write_strobe[1]) begin
        estimate_source <= write_data[8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_toggle <= 1'b0;
      load_toggle <= 1'b0;
      load_base <= '0;
      swap_toggle <= 1'b0;
      estimate_toggle <= 1'b0;
      capture_toggle <= 1'b0;
      clear_toggle <= 1'b0;
      clear_mask <= '0;
    end else if (execute) begin
      if (is_coef_write) begin
        table_write_toggle <= !table_write_toggle;
      end
      if (is_load) begin
        load_toggle <= !load_toggle;
        load_base <= write_data[7:0];
      end
      if (is_swap) begin
        swap_toggle <= !swap_toggle;
      end
      if (is_estimate_start) begin
        estimate_toggle <= !estimate_toggle;
      end
      if (is_capture_start) begin
        capture_toggle <= !capture_toggle;
      end
      if (is_status) begin
        clear_toggle <= !clear_toggle;
        clear_mask[7:0] <= write_data[7:0] & {8{write_strobe[0]}};
        clear_mask[15:8] <= write_data[15:8] & {8{write_strobe[1]}};
        clear_mask[16] <= write_data[24] & write_strobe[3];
      end
    end
  end

  // window read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read_toggle <= 1'b0;
      capture_read_toggle <= 1'b0;
    end else if (state == READ_DECODE && is_window_word) begin
      if (is_table) begin
        table_read_toggle <= !table_read_toggle;
      end
      if (is_capture) begin
        capture_read_toggle <= !capture_read_toggle;
      end
    end
  end

  // read data
  // the accumulator word is taken one cycle ahead, so the final select stays short
  logic [31:0] estimate_word;
  logic [31:0] register_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_word <= '0;
    end else if (state == READ_DECODE) begin
      if (address[2]) begin
        estimate_word <= {{24{accumulator[address[5:3]][39]}}, accumulator[address[5:3]][39:32]};
      end else begin
        estimate_word <= accumulator[address[5:3]][31:0];
      end
    end
  end

  always_comb begin
    register_word = '0;
    if (is_id) begin
      register_word = ID;
    end
    if (is_status) begin
      register_word = status;
    end
    if (is_taps) begin
      register_word = TAPS_WORD;
    end
    if (is_index) begin
      register_word = {24'd0, coef_index};
    end
    for (int word = 0; word < 3; word++) begin
      if (is_data[word]) begin
        register_word = coef_word[32 * word +: 32];
      end
    end
    if (is_control) begin
      register_word = {23'd0, estimate_source, 3'd0, estimate_length};
    end
    if (is_estimate) begin
      register_word = estimate_word;
    end
    if (is_table && is_window_word) begin
      register_word = table_read_data;
    end
    if (is_capture && is_window_word) begin
      register_word = capture_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else if (state == READ_SELECT) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= register_word;
      s_axi_rresp <= listed ? OKAY : SLVERR;
    end else if (state == READ_RESPONSE && s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end
  end

endmodule
