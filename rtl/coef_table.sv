module coef_table
  import tsc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_rst_n,
  input  logic                table_write_toggle,
  output logic                table_write_ack,
  input  logic [7:0]          coef_index,
  input  logic [95:0]         coef_word,
  input  logic                table_read_toggle,
  output logic                table_read_ack,
  input  logic [7:0]          window_word,
  input  logic [1:0]          window_slice,
  output logic [31:0]         table_read_data,
  input  logic                load_toggle,
  input  logic [7:0]          load_base,
  input  logic                swap_toggle,
  output logic [SET_BITS-1:0] coef_data,
  output logic [1:0]          coef_select,
  output logic [3:0]          coef_write,
  output logic                coef_swap,
  output logic                load_busy,
  output logic                swap_pending
);

  localparam int LOAD_WORDS = 16 * WORDS_PER_SET;
  localparam int NUMBER_BITS = $clog2(LOAD_WORDS);

  // commands
  logic enabled;
  logic load_seen;
  logic swap_seen;
  logic load_command;
  logic swap_command;

  assign enabled = rst_n && cfg_rst_n;

  always_ff @(posedge clk) begin
    load_seen <= load_toggle;
    swap_seen <= swap_toggle;
  end

  assign load_command = enabled && (load_toggle != load_seen);
  assign swap_command = enabled && (swap_toggle != swap_seen);

  // table requests, held until served
  logic read_seen;
  logic write_pending;
  logic read_pending;

  assign write_pending = enabled && (table_write_toggle != table_write_ack);
  assign read_pending = enabled && (table_read_toggle != read_seen);

  // arbitration
  // a load reads its words back to back. a table write may follow its last read,
  // an AXI read and the next load wait for the idle engine.
  logic                   load_reading;
  logic                   load_pending;
  logic [7:0]             pending_base;
  logic [NUMBER_BITS-1:0] next_number;
  logic                   issue_load;
  logic                   issue_read;
  logic [NUMBER_BITS-1:0] issue_number;
  logic                   access_load;
  logic                   access_read;
  logic [NUMBER_BITS-1:0] access_number;
  logic                   shadow_stage;
  logic                   engine_busy;
  logic                   write_now;
  logic                   read_now;
  logic                   start_now;
  logic                   swap_now;

  assign engine_busy = load_reading || issue_load || access_load || (|coef_write) || shadow_stage;
  assign write_now = write_pending && !load_reading;
  assign read_now = read_pending && !write_pending && !engine_busy;
  assign start_now = load_pending && !write_pending && !read_pending && !engine_busy;
  assign swap_now = swap_pending && !load_pending && !engine_busy;

  // sram port
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [95:0] table_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= load_reading || write_now || read_now || start_now;
      table_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      table_address <= coef_index;
    end else if (read_now) begin
      table_address <= window_word;
    end else if (start_now) begin
      table_address <= pending_base;
    end else if (load_reading) begin
      table_address <= table_address + 8'd1;
    end
  end

  sram_256x64 u_table_low (
    .clk       (clk),
    .enable    (table_enable),
    .write     (table_write),
    .address   (table_address),
    .write_data(coef_word[63:0]),
    .read_data (table_word[63:0])
  );

  sram_256x32 u_table_high (
    .clk       (clk),
    .enable    (table_enable),
    .write     (table_write),
    .address   (table_address),
    .write_data(coef_word[95:64]),
    .read_data (table_word[95:64])
  );

  // load engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else if (load_command) begin
      load_pending <= 1'b1;
    end else if (start_now) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_command) begin
      pending_base <= load_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_reading <= 1'b0;
      next_number <= '0;
    end else if (start_now) begin
      load_reading <= 1'b1;
      next_number <= NUMBER_BITS'(1);
    end else if (load_reading) begin
      next_number <= next_number + NUMBER_BITS'(1);
      if (next_number == NUMBER_BITS'(LOAD_WORDS - 1)) begin
        load_reading <= 1'b0;
      end
    end
  end

  // read pipeline: sram port, sram access, return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_load <= 1'b0;
      issue_read <= 1'b0;
      access_load <= 1'b0;
      access_read <= 1'b0;
    end else begin
      issue_load <= start_now || load_reading;
      issue_read <= read_now;
      access_load <= issue_load;
      access_read <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    issue_number <= start_now ? '0 : next_number;
    access_number <= issue_number;
  end

  // sets to the lanes
  logic                set_complete;
  logic [3:0]          set_number;
  logic [SET_BITS-1:0] set_data;

  if (WORDS_PER_SET == 1) begin : g_one_word
    assign set_complete = access_load;
    assign set_number = access_number;
    assign set_data = table_word[SET_BITS-1:0];
  end else begin : g_two_words
    // taps 0 to 7 come in the first word of a set
    logic [95:0] first_word;

    always_ff @(posedge clk) begin
      if (access_load && !access_number[0]) begin
        first_word <= table_word;
      end
    end

    assign set_complete = access_load && access_number[0];
    assign set_number = access_number[NUMBER_BITS-1:1];
    assign set_data = {table_word[SET_BITS-97:0], first_word};
  end

  always_ff @(posedge clk) begin
    if (set_complete) begin
      coef_data <= set_data;
      coef_select <= set_number[1:0];
    end
  end

  // shadow_stage stands for the lane input register, so the engine turns idle only
  // once the last set is in its shadow registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write <= '0;
      shadow_stage <= 1'b0;
    end else begin
      coef_write <= set_complete ? (4'b0001 << set_number[3:2]) : 4'b0000;
      shadow_stage <= |coef_write;
    end
  end

  // swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      coef_swap <= 1'b0;
    end else begin
      coef_swap <= swap_now;
      if (swap_now) begin
        swap_pending <= 1'b0;
      end else if (swap_command) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // table write acknowledge
  always_ff @(posedge clk) begin
    if (!cfg_rst_n || write_now) begin
      table_write_ack <= table_write_toggle;
    end
  end

  // table read and acknowledge
  // a core reset puts an issued read back to pending, so the AXI read completes
  // after the reset instead of hanging
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      read_seen <= table_read_toggle;
    end else if (!rst_n) begin
      read_seen <= table_read_ack;
    end else if (read_now) begin
      read_seen <= table_read_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (access_read) begin
      case (window_slice)
        2'd0: table_read_data <= table_word[31:0];
        2'd1: table_read_data <= table_word[63:32];
        default: table_read_data <= table_word[95:64];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      table_read_ack <= table_read_toggle;
    end else if (rst_n && access_read) begin
      table_read_ack <= read_seen;
    end
  end

  assign load_busy = engine_busy || load_pending || write_pending || table_write;

endmodule
