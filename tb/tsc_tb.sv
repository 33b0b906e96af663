module tsc_tb;

  localparam int FRAMES = 1024;
  localparam int SAMPLES = 8 * FRAMES;
  localparam int MAX_TAPS = 10;
  localparam int TABLES = 8;
  localparam int LOAD_WORDS = 32;
  localparam int LOG_SIZE = 8192;
  localparam int HISTORY = 256;
  localparam int LATENCY_LIMIT = 26;
  localparam int OFFSET_LOW = 8;
  localparam int OFFSET_HIGH = 40;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int ERROR_LIMIT = 30;

  // tx reset: dac_out is zero from this tx_clk edge of the reset, and holds
  // dac_in again from this edge after its end
  localparam int TX_ZERO_EDGE = 4;
  localparam int TX_HOLD_EDGE = 2;
  localparam int TX_DATA_EDGE = 8;

  // bench coefficient tables
  localparam int IDENTITY = 0;
  localparam int WORKLOAD = 1;
  localparam int SWAP_SET = 2;
  localparam int SATURATE = 3;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_TAPS = 16'h0008;
  localparam logic [15:0] ADDR_COEF_INDEX = 16'h0010;
  localparam logic [15:0] ADDR_COEF_DATA0 = 16'h0014;
  localparam logic [15:0] ADDR_COEF_DATA1 = 16'h0018;
  localparam logic [15:0] ADDR_COEF_DATA2 = 16'h001C;
  localparam logic [15:0] ADDR_COEF_WRITE = 16'h0020;
  localparam logic [15:0] ADDR_LOAD = 16'h0024;
  localparam logic [15:0] ADDR_SWAP = 16'h0028;
  localparam logic [15:0] ADDR_EST_CONTROL = 16'h0030;
  localparam logic [15:0] ADDR_EST_START = 16'h0034;
  localparam logic [15:0] ADDR_CAP_START = 16'h0038;
  localparam logic [15:0] ADDR_EST = 16'h0080;
  localparam logic [15:0] ADDR_TABLE = 16'h2000;
  localparam logic [15:0] ADDR_CAPTURE = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h5453_4301;

  // status fields
  localparam logic [31:0] ST_OVERFLOW = 32'h0000_00FF;
  localparam logic [31:0] ST_UNDERFLOW = 32'h0000_FF00;
  localparam logic [31:0] ST_VALID_EARLY = 32'h00FF_0000;
  localparam logic [31:0] ST_ALIGN_ERROR = 32'h0100_0000;
  localparam logic [31:0] ST_STARTED = 32'h0200_0000;
  localparam logic [31:0] ST_LOAD_BUSY = 32'h0400_0000;
  localparam logic [31:0] ST_SWAP_PENDING = 32'h0800_0000;
  localparam logic [31:0] ST_CAP_BUSY = 32'h1000_0000;
  localparam logic [31:0] ST_CAP_DONE = 32'h2000_0000;
  localparam logic [31:0] ST_EST_BUSY = 32'h4000_0000;
  localparam logic [31:0] ST_EST_DONE = 32'h8000_0000;
  localparam logic [31:0] ST_ERRORS = 32'h01FF_FFFF;
  localparam logic [31:0] ST_ACTIVITY = 32'hFC00_0000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // states of the output check
  localparam int OUT_OFF = 0;
  localparam int OUT_LOW = 1;
  localparam int OUT_SEEK = 2;
  localparam int OUT_LOCK = 3;
  localparam int OUT_RUN = 4;
  localparam int OUT_DRAIN = 5;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic [7:0] adc_clk;
  logic [11:0] adc_data [8];
  logic [7:0] adc_valid;
  logic adc_rst_n;
  logic s_axi_aresetn;
  wire cfg_clk_out;
  logic tx_clk;
  logic tx_rst_n;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  wire [19:0] scan_out;
  wire [95:0] dout_data;
  wire dout_valid;
  logic tdd_rx_en;
  logic [255:0] dac_in;
  wire [255:0] dac_out;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;

  sagunto_tsc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .adc0_clk      (adc_clk[0]),
    .adc1_clk      (adc_clk[1]),
    .adc2_clk      (adc_clk[2]),
    .adc3_clk      (adc_clk[3]),
    .adc4_clk      (adc_clk[4]),
    .adc5_clk      (adc_clk[5]),
    .adc6_clk      (adc_clk[6]),
    .adc7_clk      (adc_clk[7]),
    .adc_rst_n     (adc_rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .cfg_clk_out   (cfg_clk_out),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .adc0_data     (adc_data[0]),
    .adc1_data     (adc_data[1]),
    .adc2_data     (adc_data[2]),
    .adc3_data     (adc_data[3]),
    .adc4_data     (adc_data[4]),
    .adc5_data     (adc_data[5]),
    .adc6_data     (adc_data[6]),
    .adc7_data     (adc_data[7]),
    .adc0_valid    (adc_valid[0]),
    .adc1_valid    (adc_valid[1]),
    .adc2_valid    (adc_valid[2]),
    .adc3_valid    (adc_valid[3]),
    .adc4_valid    (adc_valid[4]),
    .adc5_valid    (adc_valid[5]),
    .adc6_valid    (adc_valid[6]),
    .adc7_valid    (adc_valid[7]),
    .dout_data     (dout_data),
    .dout_valid    (dout_valid),
    .tdd_rx_en     (tdd_rx_en),
    .dac_in        (dac_in),
    .dac_out       (dac_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // run settings
  string test_name;
  string cases;
  int unsigned seed;
  bit seeded;
  real period_ns;
  int period_ps;
  int high_ps;
  int low_ps;
  int phase_ps [8];
  int phase_floor;
  int quiet_ps;
  int tx_phase_ps;
  int delta_ps;
  int errors;
  int watchdog_cycles;
  int capture_step;
  bit stop_run;
  int trace_from;
  int trace_to;
  bit run_started;
  bit run_finished;

  // loop bounds held in variables, so that the simulator does not unroll
  // these loops at every place their task is used
  int frame_size;
  int lane_count;
  int set_count;
  int slice_count;
  int max_taps;
  int offset_low;
  int offset_high;

  // clocks and converter state
  int cycle;
  int tx_cycle;
  int adc_edge [8];
  int adc_first_edge [8];
  bit adc_released [8];
  int valid_from [8];
  bit valid_force [8];
  int adc_pause [8];
  int stream_select;
  logic [95:0] stream [FRAMES];
  int raw [SAMPLES];
  bit en_history [HISTORY];
  int core_low_edges;
  int core_high_edges;
  bit last_cfg_clk;
  int divider_low_run;
  int stop_deadline;

  // coefficient model
  int taps;
  int half;
  int words_per_set;
  int load_words;
  int second_base;
  int third_base;
  int window_before;
  int window_after;
  int table_count;
  logic [95:0] table_words [TABLES][LOAD_WORDS];
  int coef [TABLES][4][4][MAX_TAPS];
  int s1 [TABLES][SAMPLES];
  int s2 [TABLES][SAMPLES];
  int s3 [TABLES][SAMPLES];
  logic [95:0] image [256];
  bit image_known [256];
  logic [95:0] file_words [FRAMES];

  // scoreboard
  int output_state;
  int active_table;
  int offset;
  int drain_deadline;
  logic [63:0] candidates;
  int lock_frames;
  int pending_cycle [16];
  logic [95:0] pending_data [16];
  int first_latency;
  string lock_reason;
  int locks;
  bit swap_open;
  int swap_first;
  int drain_table;
  bit drain_check;
  bit est_started;
  bit est_checked;
  int frames_checked;
  bit core_checks;

  // log of valid output frames
  int log_count;
  int log_frame [LOG_SIZE];
  logic [95:0] log_data [LOG_SIZE];
  longint prefix_raw [8][LOG_SIZE];
  longint prefix_cor [8][LOG_SIZE];
  longint term7_raw [LOG_SIZE];
  longint term7_cor [LOG_SIZE];
  longint total_raw [8];
  longint total_cor [8];

  // axi master and monitor
  localparam int AXI_READ = 0;
  localparam int AXI_WRITE = 1;
  localparam int AXI_BOTH = 2;
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_VALUE = 2;
  int axi_kind;
  int axi_check;

  // check service
  localparam int JOB_SWAP = 0;
  localparam int JOB_CLOSE = 1;
  localparam int JOB_LOAD_SWAP = 2;
  localparam int JOB_TABLE = 3;
  localparam int JOB_ESTIMATE = 4;
  localparam int JOB_FIND_CAPTURE = 5;
  localparam int JOB_CHECK_CAPTURE = 6;
  int job_kind;
  int job_a;
  int job_b;
  int job_c;
  string job_what;
  int job_result;
  bit job_request;
  bit job_done;
  bit job_busy;
  logic [15:0] axi_address;
  logic [31:0] axi_data;
  logic [3:0] axi_strobe;
  logic [31:0] axi_expected;
  logic [31:0] axi_mask;
  string axi_what;
  logic [31:0] axi_result;
  logic [1:0] axi_response;
  logic [1:0] axi_write_response;
  bit axi_lost;
  bit axi_request;
  bit axi_done;
  bit axi_busy;
  bit axi_random;
  int axi_timeout;
  int r_hold;
  int b_hold;
  bit r_waiting;
  bit b_waiting;
  bit axi_checks;
  int cfg_low_edges;
  int hold_samples;
  int since_cfg_fall;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  bit last_bvalid;
  bit last_bready;
  logic [1:0] last_bresp;
  bit last_rvalid;
  bit last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;

  // pass-through
  logic [255:0] dac_history [4];
  int tx_fall_edges;
  int tx_rise_edges;
  bit tx_recovered;
  int tx_reset_edges;
  bit tx_measured;
  bit tx_in_reset;
  bit tx_checks;
  int tx_words_checked;

  // common tasks
  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors == ERROR_LIMIT)
      stop_run = 1;
  endtask

  task automatic finish_run();
    if (swap_open)
      fail("a coefficient swap was never closed");
    $display("FIGURE cycles %0d", cycle + 1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  function automatic int wrap(input int index);
    return ((index % SAMPLES) + SAMPLES) % SAMPLES;
  endfunction

  function automatic int saturate(input int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic int sample(input logic [95:0] frame, input int n);
    logic signed [11:0] value;
    value = frame[12*n +: 12];
    return int'(value);
  endfunction

  function automatic logic [95:0] pack(input int values [8]);
    logic [95:0] frame;
    for (int n = 0; n < frame_size; n++)
      frame[12*n +: 12] = values[n][11:0];
    return frame;
  endfunction

  function automatic int spacing(input int stage);
    return (stage == 1) ? 4 : ((stage == 2) ? 2 : 1);
  endfunction

  function automatic int tap(input int t, input int stage, input int n, input int j);
    int select;
    select = (stage == 1) ? ((n < 4) ? 0 : 1) : stage;
    return coef[t][n % 4][select][j];
  endfunction

  function automatic string hex96(input logic [95:0] value);
    return $sformatf("%024h", value);
  endfunction

  // vector files
  function automatic int read_hex(input string name);
    int fd;
    int count;
    int code;
    bit blank;
    string line;
    logic [95:0] word;
    fd = $fopen({cases, name}, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      if (code == 0)
        break;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      blank = 1;
      for (int i = 0; i < line.len(); i++)
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t")
          blank = 0;
      if (blank)
        continue;
      if ($sscanf(line, "%h", word) != 1) begin
        $fclose(fd);
        return -2;
      end
      if (count < FRAMES)
        file_words[count] = word;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic read_file(input string name, input int expected);
    int count;
    count = read_hex(name);
    if (count == -1)
      fail($sformatf("vector file %s%s cannot be opened", cases, name));
    else if (count == -2)
      fail($sformatf("vector file %s%s has a line that is not a hex word", cases, name));
    else if (count != expected)
      fail($sformatf("vector file %s%s holds %0d words, not %0d", cases, name, count, expected));
    if (count != expected) begin
      for (int i = 0; i < FRAMES; i++)
        file_words[i] = '0;
      stop_run = 1;
    end
  endtask

  task automatic read_stream(input string name);
    read_file(name, FRAMES);
    for (int f = 0; f < FRAMES; f++) begin
      stream[f] = file_words[f];
      for (int n = 0; n < frame_size; n++)
        raw[8*f + n] = sample(file_words[f], n);
    end
  endtask

  // coefficient tables
  task automatic unpack_table(input int t);
    logic [95:0] word;
    for (int position = 0; position < set_count; position++)
      for (int j = 0; j < max_taps; j++) begin
        if (j < taps) begin
          word = table_words[t][position * words_per_set + j / 8];
          coef[t][position / 4][position % 4][j] = sample(word, j % 8);
        end else begin
          coef[t][position / 4][position % 4][j] = 0;
        end
      end
  endtask

  function automatic int fir(input int t, input int stage, input int index);
    int acc;
    int n;
    int source;
    int value;
    acc = 512;
    n = wrap(index) % 8;
    for (int j = 0; j < taps; j++) begin
      source = wrap(index + (j - half) * spacing(stage));
      case (stage)
        1: value = raw[source];
        2: value = s1[t][source];
        default: value = s2[t][source];
      endcase
      acc += tap(t, stage, n, j) * value;
    end
    return saturate(acc >>> 10);
  endfunction

  task automatic build_table(input int t);
    unpack_table(t);
    for (int i = 0; i < SAMPLES; i++)
      s1[t][i] = fir(t, 1, i);
    for (int i = 0; i < SAMPLES; i++)
      s2[t][i] = fir(t, 2, i);
    for (int i = 0; i < SAMPLES; i++)
      s3[t][i] = fir(t, 3, i);
  endtask

  function automatic logic [95:0] identity_word(input int word);
    logic [95:0] value;
    value = '0;
    if (half / 8 == word)
      value[12 * (half % 8) +: 12] = 12'h400;
    return value;
  endfunction

  task automatic make_identity();
    for (int w = 0; w < load_words; w++)
      table_words[IDENTITY][w] = identity_word(w % words_per_set);
    build_table(IDENTITY);
  endtask

  // the table's stage 3 output is taken from the expected file once the
  // bench cascade agrees with it, so frames are compared with the file itself
  task automatic table_from_files(input int t, input string table_file, input string expect_file);
    int shown;
    read_file(table_file, load_words);
    for (int w = 0; w < load_words; w++)
      table_words[t][w] = file_words[w];
    build_table(t);
    read_file(expect_file, FRAMES);
    shown = 0;
    for (int f = 0; f < FRAMES; f++)
      for (int n = 0; n < frame_size; n++)
        if (sample(file_words[f], n) != s3[t][8*f + n]) begin
          if (shown < 4)
            fail($sformatf("%s frame %0d sample %0d is %0d, the bench cascade gives %0d",
                           expect_file, f, n, sample(file_words[f], n), s3[t][8*f + n]));
          shown++;
        end
    for (int f = 0; f < FRAMES; f++)
      for (int n = 0; n < frame_size; n++)
        s3[t][8*f + n] = sample(file_words[f], n);
  endtask

  function automatic bit same_table(input int a, input int b);
    for (int w = 0; w < load_words; w++)
      if (table_words[a][w] !== table_words[b][w])
        return 0;
    return 1;
  endfunction

  // bench table for the sets that a load from base will copy
  task automatic lookup_table(input int base, output int t);
    t = -1;
    for (int w = 0; w < load_words; w++)
      if (!image_known[(base + w) % 256])
        fail($sformatf("a load from %0d reads table word %0d, which the bench never wrote", base, (base + w) % 256));
    for (int candidate = 0; candidate < table_count; candidate++) begin
      bit equal;
      equal = 1;
      for (int w = 0; w < load_words; w++)
        if (table_words[candidate][w] !== image[(base + w) % 256])
          equal = 0;
      if (equal && t < 0)
        t = candidate;
    end
    if (t < 0) begin
      if (table_count == TABLES) begin
        fail("bench table store is full");
        t = IDENTITY;
      end else begin
        t = table_count;
        table_count++;
        for (int w = 0; w < load_words; w++)
          table_words[t][w] = image[(base + w) % 256];
        build_table(t);
      end
    end
  endtask

  function automatic logic [95:0] pure_frame(input int t, input int frame);
    int values [8];
    int base;
    base = wrap(8 * frame);
    for (int n = 0; n < frame_size; n++)
      values[n] = s3[t][base + n];
    return pack(values);
  endfunction

  // outputs around a swap: stage 1 uses the new sets from frame g, stage 2
  // from g - 4 and stage 3 from g - 8
  function automatic int mixed_s1(input int old_table, input int new_table, input int g, input int index);
    return (index / 8 >= g) ? s1[new_table][wrap(index)] : s1[old_table][wrap(index)];
  endfunction

  function automatic int mixed_s2(input int old_table, input int new_table, input int g, input int index);
    int t;
    int acc;
    int n;
    t = (index / 8 >= g - 4) ? new_table : old_table;
    n = wrap(index) % 8;
    acc = 512;
    for (int j = 0; j < taps; j++)
      acc += tap(t, 2, n, j) * mixed_s1(old_table, new_table, g, index + (j - half) * 2);
    return saturate(acc >>> 10);
  endfunction

  function automatic int mixed_s3(input int old_table, input int new_table, input int g, input int index);
    int t;
    int acc;
    int n;
    t = (index / 8 >= g - 8) ? new_table : old_table;
    n = wrap(index) % 8;
    acc = 512;
    for (int j = 0; j < taps; j++)
      acc += tap(t, 3, n, j) * mixed_s2(old_table, new_table, g, index + (j - half));
    return saturate(acc >>> 10);
  endfunction

  function automatic logic [95:0] swap_frame(input int old_table, input int new_table, input int g, input int frame);
    int values [8];
    if (frame <= g - 9)
      return pure_frame(old_table, frame);
    if (frame >= g + 2)
      return pure_frame(new_table, frame);
    for (int n = 0; n < frame_size; n++)
      values[n] = mixed_s3(old_table, new_table, g, 8 * frame + n);
    return pack(values);
  endfunction

  // log and estimator sums
  function automatic longint prefix(input bit corrected, input int p, input int m);
    if (m == log_count)
      return corrected ? total_cor[p] : total_raw[p];
    return corrected ? prefix_cor[p][m % LOG_SIZE] : prefix_raw[p][m % LOG_SIZE];
  endfunction

  task automatic log_frame_push(input int frame, input logic [95:0] data);
    int m;
    bit previous;
    logic [95:0] raw_frame;
    logic [95:0] raw_previous;
    m = log_count % LOG_SIZE;
    for (int p = 0; p < frame_size; p++) begin
      prefix_raw[p][m] = total_raw[p];
      prefix_cor[p][m] = total_cor[p];
    end
    previous = (log_count > 0) && (log_frame[(log_count - 1) % LOG_SIZE] == frame - 1);
    raw_frame = stream[((frame % FRAMES) + FRAMES) % FRAMES];
    raw_previous = stream[(((frame - 1) % FRAMES) + FRAMES) % FRAMES];
    for (int p = 0; p < frame_size - 1; p++) begin
      total_raw[p] += longint'(sample(raw_frame, p) * sample(raw_frame, p + 1));
      total_cor[p] += longint'(sample(data, p) * sample(data, p + 1));
    end
    term7_raw[m] = previous ? longint'(sample(raw_previous, 7) * sample(raw_frame, 0)) : 0;
    term7_cor[m] = previous ? longint'(sample(log_data[(log_count - 1) % LOG_SIZE], 7) * sample(data, 0)) : 0;
    total_raw[7] += term7_raw[m];
    total_cor[7] += term7_cor[m];
    log_frame[m] = frame;
    log_data[m] = data;
    log_count++;
  endtask

  // receive window: output frame f needs every frame from f - B to f + A read
  // with the enable high, and the enable pin is sampled 16 edges before the
  // frame reaches the output register
  function automatic bit window_open(input int c);
    for (int e = c - 16 - window_before; e <= c - 16 + window_after; e++) begin
      if (e < 0)
        return 0;
      if (!en_history[e % HISTORY])
        return 0;
    end
    return 1;
  endfunction

  task automatic report_mismatch(input int frame, input logic [95:0] data, input logic [95:0] expected);
    string text;
    text = "";
    for (int n = 0; n < frame_size; n++)
      if (sample(data, n) != sample(expected, n))
        text = {text, $sformatf(" s%0d=%0d/%0d", n, sample(data, n), sample(expected, n))};
    fail($sformatf("dout_data frame %0d differs from the expected frame (got/expected):%s", frame, text));
  endtask

  task automatic lock_on(input int chosen);
    int latency;
    offset = chosen;
    latency = chosen - phase_floor;
    locks++;
    $display("aligned after %s: frame offset %0d, latency %0d cycles", lock_reason, chosen, latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles after %s exceeds the limit of %0d", latency, lock_reason, LATENCY_LIMIT));
    // the simulation has no metastability, so every start of a run must give
    // exactly the latency of its first start
    if (first_latency < 0)
      first_latency = latency;
    else if (latency != first_latency)
      fail($sformatf("latency %0d cycles after %s, first start gave %0d", latency, lock_reason, first_latency));
    for (int i = 0; i < lock_frames && i < 16; i++)
      log_frame_push(pending_cycle[i] - chosen, pending_data[i]);
    output_state = OUT_RUN;
  endtask

  task automatic scoreboard(input int c, input logic valid, input logic [95:0] data);
    int frame;
    int chosen;
    case (output_state)
      OUT_LOW: begin
        if (valid)
          fail("dout_valid is high during a reset or before the read side has started");
      end
      OUT_SEEK: begin
        if (valid) begin
          candidates = '0;
          for (int o = offset_low; o <= offset_high; o++)
            if (c - o >= 16 && data === pure_frame(active_table, c - o))
              candidates[o] = 1'b1;
          lock_frames = 1;
          pending_cycle[0] = c;
          pending_data[0] = data;
          if (candidates == 0) begin
            fail($sformatf("first valid frame after %s (%s) matches no input frame %0d to %0d cycles back",
                           lock_reason, hex96(data), OFFSET_LOW, OFFSET_HIGH));
            for (int t = 0; t < table_count; t++)
              for (int o = 0; o <= 2 * offset_high; o++)
                if (c - o >= 16 && data === pure_frame(t, c - o))
                  $display("  it is frame %0d through bench table %0d (%0d cycles back)", c - o, t, o);
            output_state = OUT_OFF;
          end else begin
            output_state = OUT_LOCK;
          end
        end
      end
      OUT_LOCK: begin
        if (!valid) begin
          fail($sformatf("dout_valid fell %0d frames after it rose following %s", lock_frames, lock_reason));
          output_state = OUT_OFF;
        end else begin
          for (int o = offset_low; o <= offset_high; o++)
            if (candidates[o] && data !== pure_frame(active_table, c - o))
              candidates[o] = 1'b0;
          if (lock_frames < 16) begin
            pending_cycle[lock_frames] = c;
            pending_data[lock_frames] = data;
          end
          lock_frames++;
          if (candidates == 0) begin
            fail($sformatf("valid frames after %s are not consecutive input frames in every channel", lock_reason));
            output_state = OUT_OFF;
          end else if ($countones(candidates) == 1 && lock_frames >= 4) begin
            chosen = 0;
            for (int o = offset_low; o <= offset_high; o++)
              if (candidates[o])
                chosen = o;
            lock_on(chosen);
          end else if (lock_frames >= 16) begin
            fail($sformatf("frame alignment after %s is ambiguous", lock_reason));
            output_state = OUT_OFF;
          end
        end
      end
      OUT_RUN: begin
        frame = c - offset;
        if (valid !== window_open(c))
          fail($sformatf("dout_valid is %0d for frame %0d, the receive window gives %0d", valid, frame, window_open(c)));
        if (valid) begin
          log_frame_push(frame, data);
          frames_checked++;
          if (!swap_open && data !== pure_frame(active_table, frame))
            report_mismatch(frame, data, pure_frame(active_table, frame));
        end
      end
      OUT_DRAIN: begin
        if (valid) begin
          if (c > drain_deadline)
            fail("dout_valid still high after a core or adc reset");
          if (drain_check) begin
            frame = c - offset;
            log_frame_push(frame, data);
            if (data !== pure_frame(drain_table, frame))
              report_mismatch(frame, data, pure_frame(drain_table, frame));
          end
        end
        if (!valid || c > drain_deadline)
          output_state = OUT_LOW;
      end
      default: ;
    endcase
  endtask

  task automatic check_core();
    int c;
    logic valid;
    logic [95:0] data;
    logic divided;
    c = cycle;
    valid = dout_valid;
    data = dout_data;
    divided = cfg_clk_out;
    if (!core_checks)
      return;
    if (divided === 1'b0)
      divider_low_run++;
    else
      divider_low_run = 0;
    if (divider_low_run >= 3)
      stop_deadline = -1;
    else if (stop_deadline >= 0 && c > stop_deadline)
      fail("cfg_clk_out did not stop for a core reset");
    if (stop_deadline >= 0 && c > stop_deadline)
      stop_deadline = -1;
    if ($isunknown(divided))
      fail("cfg_clk_out is unknown");
    else if (core_low_edges >= 5 && divided !== 1'b0)
      fail("cfg_clk_out is not held low during a core reset");
    else if (core_high_edges >= 12 && divided === last_cfg_clk)
      fail("cfg_clk_out does not toggle every core cycle");
    last_cfg_clk = divided;
    if ($isunknown(valid) || $isunknown(data)) begin
      fail($sformatf("dout_valid or dout_data is unknown (%b, %s)", valid, hex96(data)));
      return;
    end
    if (!valid && data !== '0)
      fail($sformatf("dout_data is %s while dout_valid is low", hex96(data)));
    if (c >= trace_from && c <= trace_to)
      $display("trace cycle %0d: core_rst_n %b cfg_clk_out %b dout_valid %b dout_data %s state %0d", c, core_rst_n,
               divided, valid, hex96(data), output_state);
    scoreboard(c, valid, data);
  endtask

  // scoreboard control
  task automatic begin_drain(input int cycles);
    drain_deadline = cycle + cycles;
    drain_check = (output_state == OUT_RUN) && !swap_open;
    drain_table = active_table;
    swap_open = 0;
    output_state = OUT_DRAIN;
  endtask

  task automatic begin_seek(input string reason);
    lock_reason = reason;
    offset = 0;
    output_state = OUT_SEEK;
  endtask

  // clocks, converter and pass-through
  task automatic run_core_clock();
    core_clk = 0;
    #(period_ps * 1ps);
    forever begin
      cycle++;
      en_history[cycle % HISTORY] = tdd_rx_en;
      if (core_rst_n) begin
        core_low_edges = 0;
        core_high_edges++;
      end else begin
        core_high_edges = 0;
        core_low_edges++;
      end
      core_clk = 1;
      #(high_ps * 1ps);
      core_clk = 0;
      #(low_ps * 1ps);
    end
  endtask

  task automatic run_adc_clock(input int n);
    int k;
    k = 0;
    adc_clk[n] = 0;
    #((phase_ps[n] - low_ps) * 1ps);
    forever begin
      adc_data[n] = stream[k % FRAMES][12*n +: 12];
      adc_valid[n] = valid_force[n] || (k >= valid_from[n]);
      #(low_ps * 1ps);
      if (adc_rst_n && !adc_released[n]) begin
        adc_first_edge[n] = k;
        adc_released[n] = 1;
      end
      adc_edge[n] = k;
      if (adc_pause[n] > 0)
        adc_pause[n]--;
      else
        adc_clk[n] = 1;
      #(high_ps * 1ps);
      adc_clk[n] = 0;
      k++;
    end
  endtask

  task automatic watch_adc_reset();
    forever begin
      @(negedge adc_rst_n);
      for (int n = 0; n < frame_size; n++)
        adc_released[n] = 0;
    end
  endtask

  // dac_out at a falling edge holds the word driven two falling edges before
  task automatic run_tx_clock();
    logic [255:0] word;
    logic [255:0] expected;
    tx_clk = 0;
    #((tx_phase_ps - 500) * 1ps);
    forever begin
      if (tx_checks && tx_cycle >= 2) begin
        expected = dac_history[(tx_cycle - 2) % 4];
        if ($isunknown(dac_out)) begin
          fail("dac_out is unknown");
        end else if (tx_fall_edges >= TX_ZERO_EDGE && (tx_in_reset || (tx_measured && tx_rise_edges < TX_HOLD_EDGE))) begin
          if (dac_out !== '0)
            fail($sformatf("dac_out is not zero %0d tx edges into a tx reset", tx_fall_edges));
        end else if (tx_measured && !tx_in_reset && tx_reset_edges >= 6 && tx_rise_edges == TX_DATA_EDGE
                     && dac_out !== expected) begin
          fail($sformatf("dac_out is not dac_in of two cycles before at tx edge %0d after a reset of %0d edges",
                         tx_rise_edges, tx_reset_edges));
        end else if (tx_in_reset || !tx_recovered) begin
          if (dac_out !== '0 && dac_out !== expected)
            fail("dac_out is neither zero nor dac_in of two tx cycles before, around a tx reset");
          if (dac_out === expected && !tx_in_reset && tx_rise_edges >= TX_DATA_EDGE) begin
            tx_recovered = 1;
            tx_words_checked++;
            if (tx_measured)
              $display("tx reset of %0d edges: dac_out back %0d edges after the release", tx_reset_edges,
                       tx_rise_edges);
          end else if (!tx_in_reset && tx_rise_edges >= 10) begin
            fail($sformatf("dac_out not back %0d tx edges after a tx reset", tx_rise_edges));
            tx_recovered = 1;
          end
        end else if (dac_out !== expected) begin
          fail("dac_out is not dac_in of two tx cycles before");
        end else begin
          tx_words_checked++;
        end
      end
      for (int i = 0; i < 8; i++)
        word[32*i +: 32] = $urandom;
      dac_in = word;
      dac_history[tx_cycle % 4] = word;
      #(500ps);
      tx_cycle++;
      tx_fall_edges++;
      if (!tx_in_reset)
        tx_rise_edges++;
      tx_clk = 1;
      #(500ps);
      tx_clk = 0;
    end
  endtask

  task automatic watch_tx_reset();
    forever begin
      @(tx_rst_n);
      if (!tx_rst_n) begin
        tx_in_reset = 1;
        tx_fall_edges = 0;
        tx_rise_edges = 0;
        tx_recovered = 0;
        tx_measured = tx_checks;
      end else begin
        tx_in_reset = 0;
        tx_rise_edges = 0;
        tx_reset_edges = tx_fall_edges;
      end
    end
  endtask

  task automatic watch_core();
    forever begin
      @(negedge core_clk);
      #(1ps);
      check_core();
    end
  endtask

  // axi monitor, sampling at the same point as the master
  task automatic watch_axi();
    logic [1:0] bresp;
    logic [31:0] rdata;
    logic [1:0] rresp;
    bit known;
    forever begin
      @(negedge cfg_clk_out);
      #((2 * delta_ps) * 1ps);
      if (!s_axi_aresetn)
        cfg_low_edges++;
      else
        cfg_low_edges = 0;
      if (cfg_low_edges == 3) begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
      end
      known = !$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid});
      bresp = s_axi_bresp;
      rdata = s_axi_rdata;
      rresp = s_axi_rresp;
      if (!s_axi_aresetn && cfg_low_edges == 1)
        since_cfg_fall = 0;
      if (since_cfg_fall >= 0)
        since_cfg_fall++;
      if (since_cfg_fall >= 0 && since_cfg_fall <= 4 && known
          && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)))
        fail($sformatf("AXI handshake at the cfg_clk edge %0d after a configuration reset began", since_cfg_fall + 1));
      if (since_cfg_fall > 4)
        since_cfg_fall = -1;
      if (hold_samples > 0) begin
        hold_samples--;
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          fail($sformatf("an AXI ready is high %0d cfg_clk edges after a joint core and configuration reset",
                         3 - hold_samples));
      end
      if (axi_checks) begin
        if (!known)
          fail("an AXI ready or valid output is unknown");
        if (known && cfg_low_edges >= 3) begin
          if (s_axi_awready || s_axi_wready || s_axi_arready)
            fail("an AXI ready is high during the configuration reset");
          if (s_axi_bvalid || s_axi_rvalid)
            fail("an AXI response is given during the configuration reset");
        end
        if (known && s_axi_bvalid) begin
          if ($isunknown(bresp))
            fail("s_axi_bresp is unknown with bvalid high");
          if (aw_count <= b_count || w_count <= b_count)
            fail("bvalid without an accepted write");
        end
        if (known && s_axi_rvalid) begin
          if ($isunknown(rresp) || $isunknown(rdata))
            fail("s_axi_rresp or s_axi_rdata is unknown with rvalid high");
          if (ar_count <= r_count)
            fail("rvalid without an accepted read");
        end
        if (known && s_axi_aresetn && cfg_low_edges == 0) begin
          if (last_bvalid && !last_bready && (!s_axi_bvalid || bresp !== last_bresp))
            fail("a write response changed before bready");
          if (last_rvalid && !last_rready && (!s_axi_rvalid || rdata !== last_rdata || rresp !== last_rresp))
            fail("a read response changed before rready");
        end
      end
      if (known) begin
        if (s_axi_awvalid && s_axi_awready)
          aw_count++;
        if (s_axi_wvalid && s_axi_wready)
          w_count++;
        if (s_axi_bvalid && s_axi_bready)
          b_count++;
        if (s_axi_arvalid && s_axi_arready)
          ar_count++;
        if (s_axi_rvalid && s_axi_rready)
          r_count++;
      end
      last_bvalid = known && s_axi_bvalid;
      last_bready = s_axi_bready;
      last_bresp = bresp;
      last_rvalid = known && s_axi_rvalid;
      last_rready = s_axi_rready;
      last_rdata = rdata;
      last_rresp = rresp;
    end
  endtask

  task automatic watch_cfg_release();
    forever begin
      @(posedge s_axi_aresetn);
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      last_bvalid = 0;
      last_rvalid = 0;
    end
  endtask

  // axi master: drive a little after a falling edge of cfg_clk_out, sample
  // one delta later; a handshake sampled then happens at the next rising edge
  task automatic cfg_step();
    @(negedge cfg_clk_out);
    #(delta_ps * 1ps);
  endtask

  task automatic axi_call(input int kind, input logic [15:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, input int check, input logic [31:0] expected,
                          input logic [31:0] mask, input string what);
    while (axi_busy)
      @(negedge core_clk);
    axi_busy = 1;
    axi_kind = kind;
    axi_address = address;
    axi_data = data;
    axi_strobe = strobe;
    axi_check = check;
    axi_expected = expected;
    axi_mask = mask;
    axi_what = what;
    axi_done = 0;
    axi_request = 1;
    wait (axi_done);
    axi_busy = 0;
  endtask

  task automatic axi_write_cycle();
    int aw_wait;
    int w_wait;
    int b_wait;
    int count;
    int b_seen;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    aw_wait = 0;
    w_wait = 0;
    b_wait = -1;
    if (axi_random) begin
      if ($urandom_range(1, 0))
        aw_wait = $urandom_range(3, 0);
      else
        w_wait = $urandom_range(3, 0);
      b_wait = $urandom_range(5, 0) - 1;
    end
    if (b_hold > 0)
      b_wait = b_hold;
    axi_response = 2'bxx;
    axi_lost = 0;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    count = 0;
    b_seen = 0;
    cfg_step();
    while (!b_done) begin
      if (!s_axi_aresetn) begin
        axi_lost = 1;
        break;
      end
      s_axi_awaddr = axi_address;
      s_axi_awvalid = !aw_done && count >= aw_wait;
      s_axi_wdata = axi_data;
      s_axi_wstrb = axi_strobe;
      s_axi_wvalid = !w_done && count >= w_wait;
      s_axi_bready = b_seen > b_wait;
      #(delta_ps * 1ps);
      aw_hit = s_axi_awvalid && s_axi_awready;
      w_hit = s_axi_wvalid && s_axi_wready;
      b_hit = s_axi_bvalid && s_axi_bready;
      if (s_axi_bvalid)
        b_seen++;
      b_waiting = s_axi_bvalid && !s_axi_bready;
      if (b_hit)
        axi_response = s_axi_bresp;
      cfg_step();
      aw_done |= aw_hit;
      w_done |= w_hit;
      b_done |= b_hit;
      count++;
      if (count > axi_timeout) begin
        fail($sformatf("AXI write to %04h not completed in %0d cfg cycles", axi_address, axi_timeout));
        axi_lost = 1;
        break;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    b_waiting = 0;
  endtask

  task automatic axi_read_cycle();
    int r_wait;
    int count;
    int r_seen;
    bit ar_done;
    bit r_done;
    bit ar_hit;
    bit r_hit;
    r_wait = -1;
    if (axi_random)
      r_wait = $urandom_range(5, 0) - 1;
    if (r_hold > 0)
      r_wait = r_hold;
    axi_result = 'x;
    axi_response = 2'bxx;
    axi_lost = 0;
    ar_done = 0;
    r_done = 0;
    count = 0;
    r_seen = 0;
    cfg_step();
    while (!r_done) begin
      if (!s_axi_aresetn) begin
        axi_lost = 1;
        break;
      end
      s_axi_araddr = axi_address;
      s_axi_arvalid = !ar_done;
      s_axi_rready = r_seen > r_wait;
      #(delta_ps * 1ps);
      ar_hit = s_axi_arvalid && s_axi_arready;
      r_hit = s_axi_rvalid && s_axi_rready;
      if (s_axi_rvalid)
        r_seen++;
      r_waiting = s_axi_rvalid && !s_axi_rready;
      if (r_hit) begin
        axi_result = s_axi_rdata;
        axi_response = s_axi_rresp;
      end
      cfg_step();
      ar_done |= ar_hit;
      r_done |= r_hit;
      count++;
      if (count > axi_timeout) begin
        fail($sformatf("AXI read of %04h not completed in %0d cfg cycles", axi_address, axi_timeout));
        axi_lost = 1;
        break;
      end
    end
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    r_waiting = 0;
  endtask

  // write and read of one address presented in the same cycle
  task automatic axi_both_cycle();
    int count;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    bit ar_hit;
    bit r_hit;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    ar_done = 0;
    r_done = 0;
    count = 0;
    axi_lost = 0;
    axi_result = 'x;
    axi_write_response = 2'bxx;
    axi_response = 2'bxx;
    cfg_step();
    while (!(b_done && r_done)) begin
      s_axi_awaddr = axi_address;
      s_axi_awvalid = !aw_done;
      s_axi_wdata = axi_data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = !w_done;
      s_axi_bready = !b_done;
      s_axi_araddr = axi_address;
      s_axi_arvalid = !ar_done;
      s_axi_rready = !r_done;
      #(delta_ps * 1ps);
      aw_hit = s_axi_awvalid && s_axi_awready;
      w_hit = s_axi_wvalid && s_axi_wready;
      b_hit = s_axi_bvalid && s_axi_bready;
      ar_hit = s_axi_arvalid && s_axi_arready;
      r_hit = s_axi_rvalid && s_axi_rready;
      if (b_hit)
        axi_write_response = s_axi_bresp;
      if (r_hit) begin
        axi_result = s_axi_rdata;
        axi_response = s_axi_rresp;
      end
      cfg_step();
      aw_done |= aw_hit;
      w_done |= w_hit;
      b_done |= b_hit;
      ar_done |= ar_hit;
      r_done |= r_hit;
      count++;
      if (count > axi_timeout) begin
        fail($sformatf("same-cycle write and read of %04h not completed", axi_address));
        axi_lost = 1;
        break;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  endtask

  task automatic axi_service();
    forever begin
      wait (axi_request);
      axi_request = 0;
      if (axi_kind == AXI_READ)
        axi_read_cycle();
      else if (axi_kind == AXI_WRITE)
        axi_write_cycle();
      else
        axi_both_cycle();
      if (axi_check != CHECK_NONE) begin
        if (axi_lost)
          fail($sformatf("%s: access to %04h lost", axi_what, axi_address));
        else if (axi_response !== OKAY)
          fail($sformatf("%s: access to %04h answered %b, not OKAY", axi_what, axi_address, axi_response));
        else if (axi_check == CHECK_VALUE && (axi_result & axi_mask) !== (axi_expected & axi_mask))
          fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", axi_what, axi_address, axi_result,
                         axi_expected, axi_mask));
      end
      axi_done = 1;
    end
  endtask

  task automatic raw_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit lost);
    axi_call(AXI_WRITE, address, data, strobe, CHECK_NONE, 0, 0, "");
    response = axi_response;
    lost = axi_lost;
  endtask

  task automatic raw_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit lost);
    axi_call(AXI_READ, address, 0, 0, CHECK_NONE, 0, 0, "");
    data = axi_result;
    response = axi_response;
    lost = axi_lost;
  endtask

  task automatic write_read(input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data,
                            output logic [1:0] write_response, output logic [1:0] read_response);
    axi_call(AXI_BOTH, address, data, 4'hF, CHECK_NONE, 0, 0, "");
    read_data = axi_result;
    write_response = axi_write_response;
    read_response = axi_response;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    axi_call(AXI_WRITE, address, data, 4'hF, CHECK_OKAY, 0, 0, "register write");
  endtask

  task automatic reg_write_strobe(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    axi_call(AXI_WRITE, address, data, strobe, CHECK_OKAY, 0, 0, "register write");
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    axi_call(AXI_READ, address, 0, 0, CHECK_OKAY, 0, 0, "register read");
    data = axi_result;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    axi_call(AXI_READ, address, 0, 0, CHECK_VALUE, expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(ADDR_STATUS, value);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    axi_call(AXI_READ, ADDR_STATUS, 0, 0, CHECK_VALUE, expected, mask, what);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
    #(2ps);
  endtask

  task automatic wait_cfg(input int count);
    repeat (count) @(negedge cfg_clk_out);
    #(2ps);
  endtask

  task automatic wait_lock(input int limit);
    int start;
    start = cycle;
    while (output_state != OUT_RUN && output_state != OUT_OFF && cycle - start < limit)
      wait_cycles(1);
    if (output_state != OUT_RUN)
      fail($sformatf("no aligned output within %0d cycles after %s", limit, lock_reason));
  endtask

  task automatic expect_clean_start(input string what);
    expect_status(ST_ERRORS | ST_STARTED, ST_STARTED, what);
  endtask

  // resets
  task automatic adc_quiet();
    @(posedge adc_clk[0]);
    #(quiet_ps * 1ps);
  endtask

  // the converter raises valid on frame first + 8 + extra in every channel,
  // first being the latest channel's first edge after the release
  task automatic start_converter(input int extra, output int start_frame);
    int first;
    repeat (3) @(posedge adc_clk[0]);
    first = 0;
    for (int n = 0; n < frame_size; n++) begin
      if (!adc_released[n])
        fail($sformatf("adc channel %0d saw no edge after the adc reset", n));
      if (adc_first_edge[n] > first)
        first = adc_first_edge[n];
    end
    start_frame = first + 8 + extra;
    if (start_frame < adc_edge[0] + 3)
      start_frame = adc_edge[0] + 3 + extra;
    for (int n = 0; n < frame_size; n++)
      valid_from[n] = start_frame;
  endtask

  task automatic wait_frame(input int frame);
    while (adc_edge[0] < frame + 1)
      @(posedge adc_clk[0]);
    #(2ps);
  endtask

  task automatic adc_reset(input int length, input int extra, input string reason);
    int start_frame;
    adc_quiet();
    for (int n = 0; n < frame_size; n++) begin
      valid_from[n] = NEVER;
      valid_force[n] = 0;
    end
    begin_drain(10);
    adc_rst_n = 0;
    repeat (length - 1)
      adc_quiet();
    adc_quiet();
    adc_rst_n = 1;
    start_converter(extra, start_frame);
    wait_frame(start_frame);
    wait_drained();
    begin_seek(reason);
  endtask

  task automatic core_reset(input int length, input string reason);
    wait_cycles(1);
    $display("%s: core_rst_n low for %0d cycles from cycle %0d", reason, length, cycle + 1);
    begin_drain(8);
    core_rst_n = 0;
    stop_deadline = cycle + 12;
    wait_cycles(length);
    core_rst_n = 1;
    active_table = IDENTITY;
    wait_drained();
    begin_seek(reason);
  endtask

  // frames already in the pipeline leave before the reset is seen inside
  task automatic wait_drained();
    while (output_state == OUT_DRAIN)
      wait_cycles(1);
  endtask

  task automatic cfg_reset(input int length);
    wait_cycles(1);
    s_axi_aresetn = 0;
    wait_cycles(length);
    s_axi_aresetn = 1;
  endtask

  task automatic tx_reset(input int length, input int skew_ps);
    @(negedge tx_clk);
    #(skew_ps * 1ps);
    tx_rst_n = 0;
    repeat (length)
      @(negedge tx_clk);
    #(skew_ps * 1ps);
    tx_rst_n = 1;
  endtask

  task automatic rx_slot(input int length);
    wait_cycles(1);
    tdd_rx_en = 0;
    wait_cycles(length);
    tdd_rx_en = 1;
  endtask

  // power-up: every reset low from time zero, core and configuration
  // resets released in the same instant
  task automatic power_up(input int adc_delay, input int extra);
    int start_frame;
    wait_cycles(6);
    core_checks = 1;
    output_state = OUT_LOW;
    wait_cycles(10);
    tx_rst_n = 1;
    if (adc_delay < 0) begin
      adc_quiet();
      adc_rst_n = 1;
      wait_cycles(-adc_delay);
    end
    wait_cycles(1);
    core_rst_n = 1;
    s_axi_aresetn = 1;
    output_state = OUT_OFF;
    if (adc_delay >= 0) begin
      wait_cycles(adc_delay);
      adc_quiet();
      adc_rst_n = 1;
    end
    fork
      begin
        wait_cfg(6);
        axi_checks = 1;
      end
    join_none
    start_converter(extra, start_frame);
  endtask

  task automatic read_taps();
    logic [31:0] value;
    reg_read(ADDR_TAPS, value);
    taps = value[3:0];
    if (taps < 6 || taps > 10 || value[8] !== (taps > 8) || (value & ~32'h10F) !== 0) begin
      fail($sformatf("TAPS reads %08h", value));
      taps = 8;
    end
    $display("TAPS reads %08h: %0d taps per FIR", value, taps);
    half = taps / 2;
    words_per_set = (taps > 8) ? 2 : 1;
    load_words = 16 * words_per_set;
    second_base = load_words;
    third_base = 2 * load_words;
    window_before = 0;
    window_after = 0;
    for (int stage = 1; stage <= 3; stage++) begin
      window_before += (half * spacing(stage) + 7) / 8;
      window_after += (7 + (taps - 1 - half) * spacing(stage)) / 8;
    end
  endtask

  // every run starts here
  task automatic bring_up(input int adc_delay, input int extra);
    power_up(adc_delay, extra);
    read_taps();
    table_count = 4;
    make_identity();
    if (stream_select == 1)
      table_from_files(SATURATE, "saturate_table.hex", "saturate_expect.hex");
    else begin
      table_from_files(WORKLOAD, "workload_table.hex", "workload_expect.hex");
      table_from_files(SWAP_SET, "swap_table.hex", "swap_expect.hex");
    end
    begin_seek("power-up");
    wait_lock(400);
  endtask

  // coefficient programming
  task automatic write_word(input int address, input logic [95:0] word);
    reg_write(ADDR_COEF_INDEX, address & 255);
    reg_write(ADDR_COEF_DATA0, word[31:0]);
    reg_write(ADDR_COEF_DATA1, word[63:32]);
    reg_write(ADDR_COEF_DATA2, word[95:64]);
    reg_write(ADDR_COEF_WRITE, 32'h1);
    image[address & 255] = word;
    image_known[address & 255] = 1;
  endtask

  task automatic write_table(input int t, input int base);
    for (int w = 0; w < load_words; w++)
      write_word(base + w, table_words[t][w]);
  endtask

  task automatic wait_load_idle(input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = ST_LOAD_BUSY;
    while (value & ST_LOAD_BUSY) begin
      read_status(value);
      polls++;
      if (polls > 100) begin
        fail($sformatf("%s: load_busy still high after %0d polls", what, polls));
        break;
      end
    end
  endtask

  task automatic open_swap();
    swap_open = 1;
    swap_first = log_count;
  endtask

  task automatic close_swap(input int new_table, input string what);
    int first;
    int last;
    int hits;
    int chosen;
    int best;
    int best_g;
    int good;
    int frame;
    logic [95:0] expected;
    first = swap_first;
    last = log_count - 1;
    if (last - first < 12 || output_state != OUT_RUN) begin
      fail($sformatf("%s: only %0d valid frames seen around the swap", what, last - first + 1));
      active_table = new_table;
      swap_open = 0;
      return;
    end
    if (same_table(active_table, new_table)) begin
      for (int m = first; m <= last; m++)
        if (log_data[m % LOG_SIZE] !== pure_frame(new_table, log_frame[m % LOG_SIZE])) begin
          report_mismatch(log_frame[m % LOG_SIZE], log_data[m % LOG_SIZE], pure_frame(new_table, log_frame[m % LOG_SIZE]));
          break;
        end
      active_table = new_table;
      swap_open = 0;
      return;
    end
    hits = 0;
    chosen = 0;
    best = -1;
    best_g = 0;
    for (int g = log_frame[first % LOG_SIZE] - 10; g <= log_frame[last % LOG_SIZE] - 2; g++) begin
      good = 0;
      for (int m = first; m <= last; m++) begin
        frame = log_frame[m % LOG_SIZE];
        if (log_data[m % LOG_SIZE] !== swap_frame(active_table, new_table, g, frame))
          break;
        good++;
      end
      if (good > best) begin
        best = good;
        best_g = g;
      end
      if (good == last - first + 1) begin
        hits++;
        chosen = g;
      end
    end
    if (hits == 1) begin
      $display("%s: every lane switched sets with stage 1 at frame %0d", what, chosen);
    end else if (hits == 0) begin
      frame = log_frame[(first + best) % LOG_SIZE];
      expected = swap_frame(active_table, new_table, best_g, frame);
      fail($sformatf("%s: no single switching frame explains the output around the swap", what));
      report_mismatch(frame, log_data[(first + best) % LOG_SIZE], expected);
    end else begin
      fail($sformatf("%s: %0d switching frames explain the output, the swap is not resolved", what, hits));
    end
    active_table = new_table;
    swap_open = 0;
  endtask

  task automatic swap_to(input int new_table, input string what);
    job(JOB_SWAP, new_table, 0, 0, what);
  endtask

  task automatic settle_swap(input int new_table, input string what);
    job(JOB_CLOSE, new_table, 0, 0, what);
  endtask

  task automatic table_at(input int base, output int t);
    job(JOB_TABLE, base, 0, 0, "");
    t = job_result;
  endtask

  task automatic run_estimate(input int field, input bit corrected, input string what);
    job(JOB_ESTIMATE, field, corrected, 0, what);
  endtask

  task automatic find_capture(input int m_request, input int m_response, input int m_done, output int start,
                              input string what);
    job(JOB_FIND_CAPTURE, m_request, m_response, m_done, what);
    start = job_result;
  endtask

  task automatic check_capture(input int start, input int step, input string what);
    job(JOB_CHECK_CAPTURE, start, step, 0, what);
  endtask

  task automatic job(input int kind, input int a, input int b, input int c, input string what);
    while (job_busy)
      @(negedge core_clk);
    job_busy = 1;
    job_kind = kind;
    job_a = a;
    job_b = b;
    job_c = c;
    job_what = what;
    job_done = 0;
    job_request = 1;
    wait (job_done);
    job_busy = 0;
  endtask

  // checks with long bodies run here, once, so that each is built only once
  task automatic job_service();
    int t;
    forever begin
      wait (job_request);
      job_request = 0;
      t = job_a;
      if (job_kind == JOB_LOAD_SWAP || job_kind == JOB_TABLE)
        lookup_table(job_a, t);
      job_result = t;
      if (job_kind == JOB_LOAD_SWAP) begin
        reg_write(ADDR_LOAD, job_a);
        wait_load_idle(job_what);
      end
      if (job_kind == JOB_LOAD_SWAP || job_kind == JOB_SWAP) begin
        open_swap();
        reg_write(ADDR_SWAP, 32'h1);
        wait_cycles(80);
      end
      if (job_kind == JOB_LOAD_SWAP || job_kind == JOB_SWAP || job_kind == JOB_CLOSE)
        close_swap(t, job_what);
      if (job_kind == JOB_ESTIMATE)
        estimate(job_a, job_b, job_what);
      if (job_kind == JOB_FIND_CAPTURE) begin
        locate_capture(job_a, job_b, job_c, t, job_what);
        job_result = t;
      end
      if (job_kind == JOB_CHECK_CAPTURE)
        compare_capture(job_a, job_b, job_what);
      job_done = 1;
    end
  endtask

  task automatic load_and_swap(input int base, input string what);
    job(JOB_LOAD_SWAP, base, 0, 0, what);
  endtask

  // estimator
  function automatic int est_frames(input int field);
    int n;
    n = field;
    if (n < 4)
      n = 4;
    if (n > 16)
      n = 16;
    return 1 << n;
  endfunction

  task automatic estimate(input int field, input bit corrected, input string what);
    int frames;
    int m_request;
    int m_response;
    int m_busy;
    int m_done;
    int polls;
    int hits;
    int chosen;
    int earliest;
    bit alternative;
    string source;
    string note;
    logic [31:0] value;
    logic [31:0] low [8];
    logic [31:0] high [8];
    longint expected;
    longint acc [8];
    frames = est_frames(field);
    source = "raw";
    if (corrected)
      source = "corrected";
    reg_write(ADDR_EST_CONTROL, (field & 32'h1F) | (corrected << 8));
    m_request = log_count;
    reg_write(ADDR_EST_START, 32'h1);
    m_response = log_count;
    m_busy = -1;
    m_done = -1;
    polls = 0;
    while (m_done < 0) begin
      int frames_before;
      frames_before = log_count;
      read_status(value);
      polls++;
      if (polls == 1 && frames >= 64 && (value & (ST_EST_BUSY | ST_EST_DONE)) !== ST_EST_BUSY)
        fail($sformatf("%s: STATUS %08h just after EST_START, expected est_busy and no est_done", what, value));
      if (value & ST_EST_DONE) begin
        m_done = log_count;
        if (value & ST_EST_BUSY)
          fail($sformatf("%s: est_busy and est_done both high", what));
      end else begin
        m_busy = frames_before;
      end
      if (polls > frames / 4 + 400) begin
        fail($sformatf("%s: est_done not seen after %0d polls", what, polls));
        return;
      end
      if (m_done < 0 && frames > 64)
        wait_cycles(16);
    end
    for (int p = 0; p < frame_size; p++) begin
      reg_read(ADDR_EST + 8 * p, low[p]);
      reg_read(ADDR_EST + 8 * p + 4, high[p]);
      acc[p] = {{24{high[p][7]}}, high[p][7:0], low[p]};
      if (high[p][31:8] !== {24{high[p][7]}})
        fail($sformatf("%s: EST_HI %0d reads %08h, not sign extended", what, p, high[p]));
    end
    hits = 0;
    chosen = -1;
    earliest = -1;
    alternative = 0;
    for (int m = m_request; m <= m_response + 8 && m + frames <= log_count; m++) begin
      bit good;
      good = 1;
      for (int p = 0; p < frame_size; p++) begin
        expected = prefix(corrected, p, m + frames) - prefix(corrected, p, m);
        if (expected[39:0] !== acc[p][39:0])
          good = 0;
      end
      if (good) begin
        hits++;
        chosen = m;
        if (earliest < 0)
          earliest = m;
      end else begin
        good = 1;
        for (int p = 0; p < frame_size; p++) begin
          expected = prefix(corrected, p, m + frames) - prefix(corrected, p, m);
          if (p == 7)
            expected -= corrected ? term7_cor[m % LOG_SIZE] : term7_raw[m % LOG_SIZE];
          if (expected[39:0] !== acc[p][39:0])
            good = 0;
        end
        if (good)
          alternative = 1;
      end
    end
    if (hits == 0) begin
      fail($sformatf("%s: the accumulators match no run of %0d valid frames after EST_START%s", what, frames,
                     alternative ? " (they would if accumulator 7 left out the first frame's term)" : ""));
      for (int p = 0; p < frame_size; p++)
        $display("  accumulator %0d reads %0d", p, acc[p]);
    end else begin
      // a periodic stream can give the same sums from several starts
      note = (hits > 1) ? $sformatf(", %0d starts give these sums", hits) : "";
      $display("%s: %0d %s frames from valid frame %0d match%s", what, frames, source, earliest - m_request, note);
      if (m_done + 4 < earliest + frames)
        fail($sformatf("%s: est_done seen %0d frames before the last frame was added", what, earliest + frames - m_done));
      if (m_busy > chosen + frames + 4)
        fail($sformatf("%s: est_done still low %0d frames after the last frame", what, m_busy - chosen - frames));
    end
  endtask

  // capture
  function automatic logic [47:0] capture_entry(input int lane, input int m);
    logic [95:0] raw_frame;
    logic [95:0] data;
    int frame;
    frame = log_frame[m % LOG_SIZE];
    data = log_data[m % LOG_SIZE];
    raw_frame = stream[((frame % FRAMES) + FRAMES) % FRAMES];
    return {data[12*(lane+4) +: 12], data[12*lane +: 12], raw_frame[12*(lane+4) +: 12], raw_frame[12*lane +: 12]};
  endfunction

  function automatic logic [95:0] capture_word(input int lane, input int m);
    return {capture_entry(lane, m + 1), capture_entry(lane, m)};
  endfunction

  task automatic read_capture(input int lane, input int word, output logic [95:0] value);
    logic [31:0] part;
    for (int s = 0; s < slice_count; s++) begin
      reg_read(ADDR_CAPTURE + 16'h1000 * lane + 16 * word + 4 * s, part);
      value[32*s +: 32] = part;
    end
  endtask

  task automatic start_capture(output int m_request, output int m_response, input string what);
    logic [31:0] value;
    m_request = log_count;
    reg_write(ADDR_CAP_START, 32'h1);
    m_response = log_count;
    read_status(value);
    if ((value & (ST_CAP_BUSY | ST_CAP_DONE)) !== ST_CAP_BUSY)
      fail($sformatf("%s: STATUS %08h just after CAP_START, expected cap_busy and no cap_done", what, value));
  endtask

  task automatic wait_capture(output int m_done, input string what);
    logic [31:0] value;
    int polls;
    m_done = -1;
    polls = 0;
    while (m_done < 0) begin
      read_status(value);
      if (value & ST_CAP_DONE) begin
        m_done = log_count;
        if (value & ST_CAP_BUSY)
          fail($sformatf("%s: cap_busy and cap_done both high", what));
      end else begin
        polls++;
        if (polls > 400) begin
          fail($sformatf("%s: cap_done not seen", what));
          return;
        end
        wait_cycles(16);
      end
    end
  endtask

  task automatic locate_capture(input int m_request, input int m_response, input int m_done, output int start,
                                input string what);
    logic [95:0] word [4];
    int hits;
    for (int lane = 0; lane < lane_count; lane++)
      read_capture(lane, 0, word[lane]);
    hits = 0;
    start = -1;
    for (int m = m_request; m <= m_response + 8 && m + 1 < log_count; m++) begin
      bit good;
      good = 1;
      for (int lane = 0; lane < lane_count; lane++)
        if (word[lane] !== capture_word(lane, m))
          good = 0;
      if (good) begin
        hits++;
        start = m;
      end
    end
    if (hits != 1) begin
      fail($sformatf("%s: capture word 0 hits %0d of the valid frames after CAP_START", what, hits));
      for (int lane = 0; lane < lane_count; lane++)
        $display("  lane %0d word 0 reads %s, first frames after the start give %s", lane, hex96(word[lane]),
                 hex96(capture_word(lane, m_request)));
      start = -1;
    end else if (m_done + 4 < start + 512) begin
      fail($sformatf("%s: cap_done seen %0d frames before the 512th frame", what, start + 512 - m_done));
    end
  endtask

  task automatic compare_capture(input int start, input int step, input string what);
    logic [95:0] value;
    int shown;
    shown = 0;
    if (start < 0)
      return;
    for (int lane = 0; lane < lane_count; lane++)
      for (int w = 0; w < 256; w++)
        if (w % step == (lane * 3) % step || w == 255) begin
          read_capture(lane, w, value);
          if (value !== capture_word(lane, start + 2 * w)) begin
            if (shown < 4)
              fail($sformatf("%s: lane %0d capture word %0d reads %s, expected %s", what, lane, w, hex96(value),
                             hex96(capture_word(lane, start + 2 * w))));
            shown++;
          end
        end
  endtask

  // the runs
  task automatic test_workload();
    int window_start;
    int frames_start;
    int frames;
    real rate;
    bring_up(0, 0);
    write_table(WORKLOAD, 0);
    load_and_swap(0, "workload table");
    window_start = cycle;
    frames_start = frames_checked;
    run_estimate(8, 1, "workload estimate");
    wait_cycles(2200 - (cycle - window_start));
    frames = frames_checked - frames_start;
    rate = 8.0 * frames / (cycle - window_start);
    $display("%0d valid frames checked in %0d cycles after the swap", frames, cycle - window_start);
    $display("FIGURE samples_per_cycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", first_latency);
    if (frames < cycle - window_start - 2)
      fail($sformatf("only %0d valid frames in %0d cycles of steady streaming", frames, cycle - window_start));
  endtask

  task automatic test_resets();
    int m_request;
    int m_response;
    int m_done;
    int start;
    bring_up(0, 0);
    write_table(WORKLOAD, 0);
    write_table(SWAP_SET, second_base);
    load_and_swap(0, "workload table");
    reg_write(ADDR_COEF_INDEX, 32'h5A);
    reg_write(ADDR_EST_CONTROL, 32'h106);
    reg_write(ADDR_COEF_DATA1, 32'hC0FF_EE11);
    reg_write(ADDR_LOAD, second_base);
    wait_load_idle("load before a core reset");

    // core reset alone, with a read response held by rready
    r_hold = 30;
    fork
      begin
        logic [31:0] value;
        logic [1:0] read_response;
        bit read_lost;
        raw_read(ADDR_COEF_DATA1, value, read_response, read_lost);
        if (read_lost || read_response !== OKAY || value !== 32'hC0FF_EE11)
          fail($sformatf("read held across a core reset returned %08h (%b)", value, read_response));
      end
    join_none
    while (!r_waiting)
      wait_cycles(1);
    r_hold = 0;
    core_reset(20, "core reset");
    wait_lock(300);
    while (axi_busy)
      wait_cycles(1);
    expect_read(ADDR_COEF_INDEX, 32'h5A, "COEF_INDEX kept through a core reset");
    expect_read(ADDR_EST_CONTROL, 32'h106, "EST_CONTROL kept through a core reset");
    expect_clean_start("after a core reset");
    expect_status(ST_ACTIVITY, 0, "control state after a core reset");
    swap_to(IDENTITY, "swap after a core reset");

    // configuration reset alone, meeting a load, a capture, an estimate and
    // a write whose response is held by bready
    load_and_swap(second_base, "swap table");
    reg_write(ADDR_EST_CONTROL, 32'h108);
    fork
      estimate_across_cfg_reset();
    join_none
    wait_cycles(1);
    while (!(axi_busy == 0 && est_started))
      wait_cycles(1);
    start_capture(m_request, m_response, "capture across a configuration reset");
    reg_write(ADDR_LOAD, 0);
    b_hold = 30;
    fork
      begin
        logic [1:0] write_response;
        bit write_lost;
        raw_write(ADDR_COEF_DATA0, 32'h1234_5678, 4'hF, write_response, write_lost);
        if (!write_lost)
          fail("a write response held by bready survived the configuration reset");
      end
    join_none
    while (!b_waiting)
      wait_cycles(1);
    b_hold = 0;
    cfg_reset(8);
    expect_read(ADDR_COEF_INDEX, 32'h0, "COEF_INDEX right after a configuration reset");
    expect_read(ADDR_COEF_DATA0, 32'h0, "COEF_DATA0 after a configuration reset");
    expect_read(ADDR_COEF_DATA1, 32'h0, "COEF_DATA1 after a configuration reset");
    expect_read(ADDR_EST_CONTROL, 32'h0, "EST_CONTROL after a configuration reset");
    expect_read(ADDR_ID, ID_VALUE, "ID after a configuration reset");
    wait_load_idle("load across a configuration reset");
    swap_to(WORKLOAD, "swap after a configuration reset");
    wait_capture(m_done, "capture across a configuration reset");
    find_capture(m_request, m_response, m_done, start, "capture across a configuration reset");
    check_capture(start, 16, "capture across a configuration reset");
    while (!est_checked)
      wait_cycles(8);

    // adc reset alone, valid at the earliest frame the contract allows
    fork
      begin
        wait_cycles(6);
        expect_status(ST_STARTED, 0, "read side during an adc reset");
      end
    join_none
    adc_reset(12, 0, "adc reset");
    wait_lock(300);
    expect_clean_start("after an adc reset");

    // tx reset alone
    tx_reset(10, 3);
    wait_cycles(40);
    if (output_state != OUT_RUN)
      fail("output disturbed by a tx reset");
    expect_read(ADDR_ID, ID_VALUE, "ID after a tx reset");
  endtask

  // started from a fork so that the configuration reset meets it mid-way
  task automatic estimate_across_cfg_reset();
    int m_request;
    int m_response;
    int hits;
    int polls;
    bit good;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    longint acc [8];
    longint expected;
    est_started = 0;
    est_checked = 0;
    m_request = log_count;
    reg_write(ADDR_EST_START, 32'h1);
    m_response = log_count;
    est_started = 1;
    wait_cycles(300);
    polls = 0;
    value = 0;
    while (!(value & ST_EST_DONE) && polls < 50) begin
      read_status(value);
      polls++;
      if (!(value & ST_EST_DONE))
        wait_cycles(8);
    end
    if (!(value & ST_EST_DONE))
      fail("estimate across a configuration reset never completed");
    for (int p = 0; p < frame_size; p++) begin
      reg_read(ADDR_EST + 8 * p, low);
      reg_read(ADDR_EST + 8 * p + 4, high);
      acc[p] = {{24{high[7]}}, high[7:0], low};
    end
    hits = 0;
    for (int m = m_request; m <= m_response + 8 && m + 256 <= log_count; m++) begin
      good = 1;
      for (int p = 0; p < frame_size; p++) begin
        expected = prefix(1, p, m + 256) - prefix(1, p, m);
        if (expected[39:0] !== acc[p][39:0])
          good = 0;
      end
      if (good)
        hits++;
    end
    if (hits != 1)
      fail($sformatf("estimate across a configuration reset: %0d runs of 256 corrected frames match", hits));
    else
      $display("estimate across a configuration reset hits 256 corrected frames");
    est_checked = 1;
  endtask

  task automatic test_pulses();
    bring_up(0, 0);
    write_table(WORKLOAD, 0);
    load_and_swap(0, "workload table");

    // one-cycle core reset, then an access in the first cfg cycle
    fork
      begin
        @(posedge core_rst_n);
        expect_read(ADDR_COEF_DATA1, 32'h0, "read started as a one-cycle core reset ends");
      end
    join_none
    core_reset(1, "one-cycle core reset");
    wait_lock(300);
    expect_clean_start("after a one-cycle core reset");

    // one-cycle adc reset
    adc_reset(1, 0, "one-cycle adc reset");
    wait_lock(300);
    expect_clean_start("after a one-cycle adc reset");

    // one-cycle tx reset
    tx_reset(1, 5);
    wait_cycles(30);

    // shortest configuration reset, then an access in the first cycle
    reg_write(ADDR_COEF_DATA2, 32'hFFFF_FFFF);
    cfg_reset(4);
    expect_read(ADDR_COEF_DATA2, 32'h0, "COEF_DATA2 right after a four-cycle configuration reset");

    // core and configuration resets released together, as at power-up; the
    // configuration reset starts once cfg_clk has stopped, so only the core
    // domain can see it
    reg_write(ADDR_COEF_INDEX, 32'hFF);
    reg_write(ADDR_COEF_DATA0, 32'hA5A5_A5A5);
    reg_write(ADDR_COEF_DATA1, 32'h5A5A_5A5A);
    reg_write(ADDR_COEF_DATA2, 32'h0F0F_0F0F);
    reg_write(ADDR_EST_CONTROL, 32'h10C);
    wait_cycles(1);
    begin_drain(8);
    core_rst_n = 0;
    stop_deadline = cycle + 12;
    wait_cycles(10);
    s_axi_aresetn = 0;
    wait_cycles(6);
    hold_samples = 3;
    core_rst_n = 1;
    s_axi_aresetn = 1;
    active_table = IDENTITY;
    wait_drained();
    begin_seek("core and configuration reset");
    expect_read(ADDR_COEF_INDEX, 32'h0, "COEF_INDEX after a joint release");
    expect_read(ADDR_COEF_DATA0, 32'h0, "COEF_DATA0 after a joint release");
    expect_read(ADDR_COEF_DATA1, 32'h0, "COEF_DATA1 after a joint release");
    expect_read(ADDR_COEF_DATA2, 32'h0, "COEF_DATA2 after a joint release");
    expect_read(ADDR_EST_CONTROL, 32'h0, "EST_CONTROL after a joint release");
    wait_lock(300);
    expect_clean_start("after a joint core and configuration reset");
    wait_cycles(50);
  endtask

  task automatic test_tdd();
    int lengths [10] = '{1, 2, 7, 9, 15, 16, 17, 18, 30, 64};
    int m_request;
    int m_response;
    int m_done;
    int start;
    logic [95:0] value;
    int cfg_cycles;
    bring_up(0, 0);
    write_table(WORKLOAD, 0);
    load_and_swap(0, "workload table");
    for (int i = 0; i < 10; i++) begin
      rx_slot(lengths[i]);
      wait_cycles(30 + i);
    end
    rx_slot(3);
    wait_cycles(3);
    rx_slot(5);
    wait_cycles(40);

    // an estimate and a capture across slots
    fork
      begin
        wait_cycles(20);
        rx_slot(25);
      end
    join_none
    run_estimate(6, 0, "raw estimate across a receive slot");
    fork
      begin
        wait_cycles(10);
        rx_slot(40);
      end
    join_none
    run_estimate(6, 1, "corrected estimate across a receive slot");
    start_capture(m_request, m_response, "capture across receive slots");
    fork
      begin
        wait_cycles(100);
        rx_slot(50);
        wait_cycles(200);
        rx_slot(20);
      end
    join_none
    wait_capture(m_done, "capture across receive slots");
    find_capture(m_request, m_response, m_done, start, "capture across receive slots");
    check_capture(start, 32, "capture across receive slots");

    // capture reads during a long slot
    wait_cycles(1);
    tdd_rx_en = 0;
    wait_cycles(30);
    for (int i = 0; i < 6; i++) begin
      cfg_cycles = cycle;
      read_capture(i % 4, 40 * i, value);
      if (start >= 0 && value !== capture_word(i % 4, start + 80 * i))
        fail($sformatf("capture word %0d of lane %0d read during a slot is %s", 40 * i, i % 4, hex96(value)));
      if (cycle - cfg_cycles > 60)
        fail($sformatf("capture read during a slot took %0d cycles", cycle - cfg_cycles));
    end
    expect_status(ST_ERRORS | ST_STARTED, ST_STARTED, "during a receive slot");
    tdd_rx_en = 1;
    wait_cycles(60);
    expect_clean_start("after the receive slots");
  endtask

  task automatic test_coef();
    logic [31:0] value;
    logic [95:0] word;
    int polls;
    int load_cycles;
    int start;
    int base;
    int target;
    int edited;
    bring_up(0, 0);
    write_table(WORKLOAD, 0);
    write_table(SWAP_SET, second_base);
    write_table(IDENTITY, third_base);

    // identity to the swap set: every sample position switches on one frame
    load_and_swap(second_base, "identity to swap table");

    // length of a load
    reg_write(ADDR_LOAD, 0);
    start = cycle;
    value = ST_LOAD_BUSY;
    polls = 0;
    while ((value & ST_LOAD_BUSY) && polls < 100) begin
      read_status(value);
      polls++;
      if (value & ST_SWAP_PENDING)
        fail("swap_pending without a swap request");
    end
    load_cycles = (cycle - start) / 2;
    $display("a load stays busy for about %0d cfg cycles after its write", load_cycles);
    swap_to(WORKLOAD, "swap to workload table");

    // swap requested d cfg cycles after LOAD, up to past the end of the load
    for (int d = 0; d <= load_cycles + 3; d++) begin
      base = (d % 2 == 0) ? second_base : 0;
      table_at(base, target);
      reg_write(ADDR_LOAD, base);
      if (d > 0)
        wait_cfg(d);
      open_swap();
      reg_write(ADDR_SWAP, 32'h1);
      read_status(value);
      if ((value & ST_LOAD_BUSY) && !(value & ST_SWAP_PENDING))
        fail($sformatf("swap %0d cfg cycles into a load: load_busy without swap_pending", d));
      wait_cycles(50);
      settle_swap(target, $sformatf("swap %0d cfg cycles into a load", d));
      wait_load_idle("swap sweep");
    end
    if (active_table != SWAP_SET) begin
      table_at(second_base, target);
      load_and_swap(second_base, "back to swap table");
    end

    // table write during a load: the load reads the table as it was
    word = identity_word(0);
    reg_write(ADDR_COEF_INDEX, load_words - 1);
    reg_write(ADDR_COEF_DATA0, word[31:0]);
    reg_write(ADDR_COEF_DATA1, word[63:32]);
    reg_write(ADDR_COEF_DATA2, word[95:64]);
    reg_write(ADDR_LOAD, 0);
    reg_write(ADDR_COEF_WRITE, 32'h1);
    wait_load_idle("table write during a load");
    swap_to(WORKLOAD, "load that met a table write");
    image[load_words - 1] = word;
    for (int s = 0; s < slice_count; s++)
      expect_read(ADDR_TABLE + 16 * (load_words - 1) + 4 * s, word[32*s +: 32], "table word written during a load");
    expect_read(ADDR_TABLE + 16 * (load_words - 1) + 12, 32'h0, "table window slice 3");
    table_at(0, edited);
    load_and_swap(0, "edited workload table");

    // load during a load
    reg_write(ADDR_LOAD, second_base);
    reg_write(ADDR_LOAD, third_base);
    wait_load_idle("load during a load");
    swap_to(IDENTITY, "second of two loads");
    reg_write(ADDR_LOAD, third_base);
    reg_write(ADDR_LOAD, second_base);
    reg_write(ADDR_COEF_INDEX, 32'h0000_0003);
    reg_write(ADDR_COEF_DATA0, 32'h0000_0001);
    table_at(second_base, target);
    swap_to(target, "swap behind two loads");
    wait_load_idle("two loads and a swap");

    // table read during a load waits for the load
    reg_write(ADDR_LOAD, 0);
    expect_read(ADDR_TABLE + 16 * 3, image[3][31:0], "table read during a load");
    expect_status(ST_LOAD_BUSY, 0, "load_busy after a table read that met a load");
    expect_read(ADDR_TABLE + 16 * 3 + 4, image[3][63:32], "table word 3 bits 63:32");
    expect_read(ADDR_TABLE + 16 * 3 + 8, image[3][95:64], "table word 3 bits 95:64");

    // a core reset returns every set, shadow and active, to the identity
    swap_to(edited, "swap to edited workload table");
    reg_write(ADDR_LOAD, second_base);
    wait_load_idle("load before a core reset");
    core_reset(6, "core reset with loaded shadows");
    wait_lock(300);
    swap_to(IDENTITY, "swap after a core reset");
  endtask

  task automatic test_estimator();
    bring_up(0, 0);
    run_estimate(4, 0, "raw estimate, N 4");
    run_estimate(0, 0, "raw estimate, N 0");
    write_table(SATURATE, 0);
    load_and_swap(0, "saturating table");
    run_estimate(8, 1, "corrected estimate, N 8");
    run_estimate(10, 1, "corrected estimate, N 10");
    run_estimate(2, 1, "corrected estimate, N 2");
    run_estimate(9, 0, "raw estimate, N 9");
    run_estimate(7, 0, "raw estimate, N 7");

    // N above 16 acts as 16: still running after 2^11 frames
    reg_write(ADDR_EST_CONTROL, 32'h1F);
    reg_write(ADDR_EST_START, 32'h1);
    wait_cycles(2100);
    expect_status(ST_EST_BUSY | ST_EST_DONE, ST_EST_BUSY, "estimate with N 31 after 2100 frames");
  endtask

  task automatic test_capture();
    int m_request [2];
    int m_response [2];
    int m_done [2];
    int start [2];
    int read_lane [64];
    int read_word [64];
    int read_slice [64];
    int read_before [64];
    int read_after [64];
    logic [31:0] read_part [64];
    logic [31:0] old_part;
    logic [31:0] new_part;
    int reads;
    int front;
    int written;
    bring_up(0, 0);
    write_table(WORKLOAD, 0);
    load_and_swap(0, "workload table");
    start_capture(m_request[0], m_response[0], "first capture");
    wait_capture(m_done[0], "first capture");
    find_capture(m_request[0], m_response[0], m_done[0], start[0], "first capture");
    check_capture(start[0], capture_step, "first capture");

    // reads at the write front of a second capture
    start_capture(m_request[1], m_response[1], "second capture");
    reads = 0;
    while (reads < 64 && log_count < m_request[1] + 480) begin
      front = (log_count - m_request[1]) / 2;
      read_lane[reads] = reads % 4;
      read_word[reads] = front - 1 + (reads / 4) % 3;
      if (read_word[reads] < 0)
        read_word[reads] = 0;
      if (read_word[reads] > 255)
        read_word[reads] = 255;
      read_slice[reads] = reads % 3;
      read_before[reads] = log_count;
      reg_read(ADDR_CAPTURE + 16'h1000 * read_lane[reads] + 16 * read_word[reads] + 4 * read_slice[reads],
               read_part[reads]);
      read_after[reads] = log_count;
      reads++;
    end
    wait_capture(m_done[1], "second capture");
    find_capture(m_request[1], m_response[1], m_done[1], start[1], "second capture");
    check_capture(start[1], 4, "second capture");
    if (start[0] >= 0 && start[1] >= 0)
      for (int i = 0; i < reads; i++) begin
        old_part = capture_word(read_lane[i], start[0] + 2 * read_word[i]) >> (32 * read_slice[i]);
        new_part = capture_word(read_lane[i], start[1] + 2 * read_word[i]) >> (32 * read_slice[i]);
        written = start[1] + 2 * read_word[i] + 1;
        if (read_part[i] !== old_part && read_part[i] !== new_part)
          fail($sformatf("read of lane %0d word %0d bits %0d+ during a capture returned %08h, neither %08h nor %08h",
                         read_lane[i], read_word[i], 32 * read_slice[i], read_part[i], old_part, new_part));
        else if (read_part[i] !== new_part && written + 6 < read_before[i])
          fail($sformatf("read of lane %0d word %0d during a capture returned the old word after the new one was written",
                         read_lane[i], read_word[i]));
        else if (read_part[i] !== old_part && written - 1 > read_after[i] + 2)
          fail($sformatf("read of lane %0d word %0d during a capture returned the new word before it was captured",
                         read_lane[i], read_word[i]));
      end
    $display("%0d capture reads made while the second capture was written", reads);
    expect_status(ST_CAP_BUSY | ST_CAP_DONE, ST_CAP_DONE, "after the second capture");
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] model [5];
    logic [15:0] rw_address [5] = '{ADDR_COEF_INDEX, ADDR_COEF_DATA0, ADDR_COEF_DATA1, ADDR_COEF_DATA2, ADDR_EST_CONTROL};
    logic [31:0] rw_mask [5] = '{32'h0000_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_011F};
    logic [15:0] wo_address [5] = '{ADDR_COEF_WRITE, ADDR_LOAD, ADDR_SWAP, ADDR_EST_START, ADDR_CAP_START};
    logic [15:0] unmapped [14] = '{16'h000C, 16'h002C, 16'h003C, 16'h0040, 16'h0060, 16'h007C, 16'h00C0,
                                   16'h00FC, 16'h0100, 16'h1000, 16'h1FFC, 16'h3000, 16'h8000, 16'hFFFC};
    logic [1:0] response;
    logic [1:0] write_response;
    logic [31:0] wdata;
    logic [3:0] strobe;
    logic [31:0] byte_mask;
    logic [31:0] value;
    logic [95:0] word;
    bit lost;
    bring_up(0, 0);

    // reset values
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_status(ST_ERRORS | ST_ACTIVITY, 0, "STATUS after power-up");
    for (int i = 0; i < 5; i++)
      expect_read(rw_address[i], 32'h0, "reset value of a RW register");
    for (int i = 0; i < 5; i++)
      expect_read(wo_address[i], 32'h0, "command register");
    expect_read(16'h0001, ID_VALUE, "ID with address bit 0 set");
    expect_read(16'h0002, ID_VALUE, "ID with address bit 1 set");
    expect_read(16'h0003, ID_VALUE, "ID with address bits 1:0 set");

    // RW registers: masks and strobes, with random handshake timing
    axi_random = 1;
    for (int i = 0; i < 5; i++)
      model[i] = 0;
    for (int k = 0; k < 40; k++) begin
      int i;
      i = $urandom_range(4, 0);
      wdata = $urandom;
      strobe = (k < 5) ? 4'hF : 4'($urandom);
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      raw_write(rw_address[i] | 16'($urandom_range(3, 0)), wdata, strobe, response, lost);
      if (lost || response !== OKAY)
        fail($sformatf("write to %04h answered %b", rw_address[i], response));
      model[i] = ((model[i] & ~byte_mask) | (wdata & byte_mask)) & rw_mask[i];
      expect_read(rw_address[i], model[i], $sformatf("RW register after a write with strobes %b", strobe));
    end

    // read only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    reg_read(ADDR_TAPS, value);
    reg_write(ADDR_TAPS, ~value);
    expect_read(ADDR_TAPS, value, "TAPS after a write");
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_status(ST_ERRORS | ST_STARTED | ST_ACTIVITY, ST_STARTED, "STATUS after writes");
    for (int p = 0; p < frame_size; p++) begin
      reg_read(ADDR_EST + 8 * p, value);
      reg_write(ADDR_EST + 8 * p, ~value);
      expect_read(ADDR_EST + 8 * p, value, "EST_LO after a write");
      reg_read(ADDR_EST + 8 * p + 4, value);
      reg_write(ADDR_EST + 8 * p + 4, ~value);
      expect_read(ADDR_EST + 8 * p + 4, value, "EST_HI after a write");
    end

    // unmapped addresses
    for (int i = 0; i < 14; i++) begin
      raw_read(unmapped[i], data, response, lost);
      if (lost || response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %04h answered %b with %08h", unmapped[i], response, data));
      raw_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response, lost);
      if (lost || response !== SLVERR)
        fail($sformatf("write to unmapped %04h answered %b", unmapped[i], response));
    end

    // table words through the window, COEF_WRITE acts whatever the strobes
    for (int w = 0; w < 6; w++) begin
      word = {$urandom, $urandom, $urandom};
      reg_write(ADDR_COEF_INDEX, 200 + w);
      reg_write(ADDR_COEF_DATA0, word[31:0]);
      reg_write(ADDR_COEF_DATA1, word[63:32]);
      reg_write(ADDR_COEF_DATA2, word[95:64]);
      raw_write(ADDR_COEF_WRITE, 32'h0, 4'(w), response, lost);
      if (lost || response !== OKAY)
        fail("COEF_WRITE not answered OKAY");
      image[200 + w] = word;
      image_known[200 + w] = 1;
      for (int s = 0; s < slice_count; s++)
        expect_read(ADDR_TABLE + 16 * (200 + w) + 4 * s, word[32*s +: 32], "table word through the window");
      expect_read(ADDR_TABLE + 16 * (200 + w) + 12, 32'h0, "table window slice 3");
      reg_write(ADDR_TABLE + 16 * (200 + w) + 4, 32'h0);
      expect_read(ADDR_TABLE + 16 * (200 + w) + 4, word[63:32], "table word after a write to the window");
    end
    reg_write(ADDR_CAPTURE + 16'h0104, 32'h0);

    // read and write of one register in the same cycle
    for (int i = 0; i < 3; i++) begin
      wdata = $urandom;
      write_read(rw_address[i + 1], wdata, data, write_response, response);
      if (write_response !== OKAY || response !== OKAY || data !== wdata)
        fail($sformatf("same-cycle write %08h and read of %04h returned %08h (%b, %b)", wdata, rw_address[i + 1],
                       data, write_response, response));
    end
    write_read(ADDR_EST_CONTROL, 32'h0000_0105, data, write_response, response);
    if (data !== 32'h0000_0105)
      fail($sformatf("same-cycle write and read of EST_CONTROL returned %08h", data));

    // command registers act whatever the strobes
    axi_random = 0;
    write_table(WORKLOAD, 0);
    reg_write_strobe(ADDR_LOAD, 32'h0, 4'h0);
    wait_load_idle("load with no strobes");
    open_swap();
    reg_write_strobe(ADDR_SWAP, 32'h0, 4'h0);
    wait_cycles(50);
    settle_swap(WORKLOAD, "swap with no strobes");
    reg_write(ADDR_EST_CONTROL, 32'h4);
    reg_write_strobe(ADDR_EST_START, 32'h0, 4'h0);
    wait_cycles(60);
    expect_status(ST_EST_BUSY | ST_EST_DONE, ST_EST_DONE, "estimate started with no strobes");
    reg_write_strobe(ADDR_CAP_START, 32'h0, 4'h0);
    expect_status(ST_CAP_BUSY | ST_CAP_DONE, ST_CAP_BUSY, "capture started with no strobes");

    // back-pressure on bready and rready
    b_hold = 6;
    reg_write(ADDR_COEF_DATA0, 32'h1357_9BDF);
    b_hold = 0;
    r_hold = 6;
    expect_read(ADDR_COEF_DATA0, 32'h1357_9BDF, "read with rready held low");
    r_hold = 0;
    wait_cycles(600);
    expect_status(ST_CAP_BUSY | ST_CAP_DONE, ST_CAP_DONE, "capture started with no strobes, later");
  endtask

  task automatic test_passthrough();
    bring_up(0, 0);
    tx_reset(10, 3);
    wait_cycles(20);
    tx_reset(1, 3);
    wait_cycles(20);
    tx_reset(2, 250);
    wait_cycles(20);
    for (int i = 0; i < 6; i++) begin
      tx_reset($urandom_range(12, 1), $urandom_range(490, 5));
      wait_cycles($urandom_range(30, 14));
    end
    wait_cycles(300);
    if (tx_words_checked < 400)
      fail($sformatf("only %0d dac_out words checked", tx_words_checked));
    $display("%0d dac_out words matched dac_in", tx_words_checked);
  endtask

  task automatic test_fifo_start();
    int adc_delay;
    adc_delay = $urandom_range(40, 0) - 20;
    bring_up(adc_delay, $urandom_range(24, 0));
    expect_clean_start("first start");
    for (int i = 0; i < 3; i++) begin
      adc_reset($urandom_range(12, 1), $urandom_range(24, 0), $sformatf("adc reset %0d", i));
      wait_lock(300);
      expect_clean_start($sformatf("after adc reset %0d", i));
    end
    for (int i = 0; i < 6; i++) begin
      wait_cycles($urandom_range(40, 0));
      core_reset($urandom_range(8, 1), $sformatf("core reset %0d", i));
      wait_lock(300);
      expect_clean_start($sformatf("after core reset %0d", i));
    end
  endtask

  // outside the converter contract
  // the channels in the mask start lead frames before the others (after them
  // for a negative lead), or hold valid high through the reset
  task automatic bad_start(input logic [7:0] mask, input int lead, input bit force_high, output int start_frame);
    adc_quiet();
    for (int n = 0; n < frame_size; n++) begin
      valid_from[n] = NEVER;
      valid_force[n] = mask[n] && force_high;
    end
    begin_drain(10);
    adc_rst_n = 0;
    repeat (4)
      adc_quiet();
    adc_rst_n = 1;
    start_converter(lead > 0 ? lead : 0, start_frame);
    for (int n = 0; n < frame_size; n++)
      if (mask[n])
        valid_from[n] = start_frame - lead;
    wait_drained();
    if (!force_high)
      output_state = OUT_OFF;
    wait_frame(start_frame + 30);
  endtask

  task automatic test_fifo_bad();
    int channel;
    int start_frame;
    logic [7:0] mask;
    logic [31:0] value;
    bring_up(0, 0);
    expect_clean_start("first start");

    // valid already high when a channel leaves reset
    channel = $urandom_range(7, 0);
    bad_start(8'(1 << channel), 0, 1, start_frame);
    wait_cycles(150);
    expect_status(ST_VALID_EARLY | ST_STARTED, 32'h1 << (16 + channel), "channel with valid high out of reset");
    adc_reset(3, 0, "adc reset after valid_early");
    wait_lock(300);
    expect_clean_start("after valid_early");

    // valid raised four edges after a one-cycle reset pulse, while the
    // stretched reset still holds every channel
    adc_quiet();
    for (int n = 0; n < frame_size; n++)
      valid_from[n] = adc_edge[n] + 6;
    begin_drain(10);
    adc_rst_n = 0;
    adc_quiet();
    adc_rst_n = 1;
    wait_cycles(150);
    expect_status(ST_VALID_EARLY | ST_STARTED, ST_VALID_EARLY, "valid raised inside the stretched adc reset");
    adc_reset(3, 0, "adc reset after valid_early in every channel");
    wait_lock(300);
    expect_clean_start("after valid_early in every channel");

    // one channel five frames late
    channel = $urandom_range(7, 0);
    bad_start(8'(1 << channel), -5, 0, start_frame);
    wait_cycles(100);
    expect_status(ST_ERRORS | ST_STARTED, ST_ALIGN_ERROR | ST_STARTED, "channel five frames late");
    reg_write(ADDR_STATUS, ST_ALIGN_ERROR);
    expect_status(ST_ERRORS, 0, "align_error written with a one");
    adc_reset(3, 0, "adc reset after a late channel");
    wait_lock(300);
    expect_clean_start("after a late channel");

    // one channel four to seven frames early: only align_error
    for (int lead = 4; lead <= 7; lead++) begin
      channel = $urandom_range(7, 0);
      bad_start(8'(1 << channel), lead, 0, start_frame);
      wait_cycles(60);
      expect_status(ST_ERRORS | ST_STARTED, ST_ALIGN_ERROR | ST_STARTED, $sformatf("channel %0d frames early", lead));
      reg_write(ADDR_STATUS, ST_ALIGN_ERROR);
      adc_reset(3, 0, "adc reset after an early channel");
      wait_lock(300);
      expect_clean_start("after an early channel");
    end

    // all channels but one twelve frames early: their fill of 15 overflows,
    // run twice so that every channel overflows once
    channel = $urandom_range(7, 0);
    for (int round = 0; round < 2; round++) begin
      mask = ~8'(1 << channel);
      bad_start(mask, 12, 0, start_frame);
      wait_cycles(100);
      read_status(value);
      if (value[7:0] !== mask || value[15:8] !== 8'h00 || !(value & ST_ALIGN_ERROR))
        fail($sformatf("channels %b twelve frames early: STATUS %08h", mask, value));
      adc_reset(3, 0, "adc reset after early channels");
      wait_lock(300);
      read_status(value);
      if (value[7:0] !== mask || !(value & ST_ALIGN_ERROR))
        fail($sformatf("overflow or align_error not sticky through an adc reset: STATUS %08h", value));
      reg_write(ADDR_STATUS, 32'h1 << ((channel + 1) % 8));
      read_status(value);
      if (value[7:0] !== (mask & ~8'(1 << ((channel + 1) % 8))) || !(value & ST_ALIGN_ERROR))
        fail($sformatf("one overflow bit written with a one: STATUS %08h", value));
      reg_write(ADDR_STATUS, ST_OVERFLOW | ST_ALIGN_ERROR);
      expect_clean_start("after clearing the status");
      channel = (channel + 1 + $urandom_range(6, 0)) % 8;
    end

    // channels sixteen and twenty-two frames apart: the 5-bit pointers cannot
    // tell which channel leads, so only align_error is certain, and at sixteen
    // some channel overflows
    for (int lead = 16; lead <= 22; lead += 6) begin
      channel = $urandom_range(7, 0);
      bad_start(8'(1 << channel), lead, 0, start_frame);
      wait_cycles(100);
      read_status(value);
      if (!(value & ST_ALIGN_ERROR) || (lead == 16 && (value & ST_OVERFLOW) == 0))
        fail($sformatf("channel %0d %0d frames early: STATUS %08h", channel, lead, value));
      adc_reset(3, 0, "adc reset after a channel far ahead");
      wait_lock(300);
      reg_write(ADDR_STATUS, ST_OVERFLOW | ST_UNDERFLOW | ST_ALIGN_ERROR);
      expect_clean_start("after clearing the status again");
    end

    // channel clocks that miss five cycles leave their FIFOs empty, run twice
    // so that every channel underflows once
    channel = $urandom_range(7, 0);
    for (int round = 0; round < 2; round++) begin
      mask = ~8'(1 << channel);
      output_state = OUT_OFF;
      for (int n = 0; n < frame_size; n++)
        if (mask[n])
          adc_pause[n] = 5;
      wait_cycles(60);
      read_status(value);
      if (value[15:8] !== mask || value[7:0] !== 8'h00)
        fail($sformatf("clocks of channels %b paused for five cycles: STATUS %08h", mask, value));
      adc_reset(3, 0, "adc reset after paused channel clocks");
      wait_lock(300);
      read_status(value);
      if (value[15:8] !== mask)
        fail($sformatf("underflow not sticky through an adc reset: STATUS %08h", value));
      reg_write(ADDR_STATUS, 32'hFF << 8);
      expect_clean_start("after clearing underflow");
      channel = (channel + 1 + $urandom_range(6, 0)) % 8;
    end
  endtask

  // set-up
  task automatic choose_phases();
    int theta;
    int spread;
    int position;
    int gap;
    int widest;
    int sorted [8];
    int temporary;
    bit retry;
    if (!seeded) begin
      for (int n = 0; n < frame_size; n++)
        phase_ps[n] = period_ps + (period_ps * (20 + 8 * n)) / 100;
      tx_phase_ps = 1370;
    end else begin
      retry = 1;
      while (retry) begin
        theta = $urandom_range(period_ps - 1, 0);
        spread = $urandom_range(period_ps - 40, 0);
        retry = 0;
        for (int n = 0; n < frame_size; n++) begin
          phase_ps[n] = period_ps + theta + $urandom_range(spread, 0);
          position = phase_ps[n] % period_ps;
          if (position < 10 || position > period_ps - 10)
            retry = 1;
        end
      end
      tx_phase_ps = 1000 + $urandom_range(999, 0);
    end
    temporary = phase_ps[0];
    for (int n = 1; n < 8; n++)
      if (phase_ps[n] < temporary)
        temporary = phase_ps[n];
    phase_floor = (temporary - period_ps) / period_ps;

    // quiet point for adc reset edges: middle of the widest gap between
    // channel edges, measured from channel 0's edge
    for (int n = 0; n < frame_size; n++)
      sorted[n] = ((phase_ps[n] - phase_ps[0]) % period_ps + period_ps) % period_ps;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 7 - i; j++)
        if (sorted[j] > sorted[j + 1]) begin
          temporary = sorted[j];
          sorted[j] = sorted[j + 1];
          sorted[j + 1] = temporary;
        end
    widest = -1;
    for (int i = 0; i < 8; i++) begin
      gap = (i == 7) ? sorted[0] + period_ps - sorted[7] : sorted[i + 1] - sorted[i];
      if (gap > widest) begin
        widest = gap;
        quiet_ps = (sorted[i] + gap / 2) % period_ps;
      end
    end
    if (quiet_ps == 0)
      quiet_ps = period_ps / 2;
  endtask

  task automatic initialise();
    frame_size = 8;
    lane_count = 4;
    set_count = 16;
    slice_count = 3;
    max_taps = MAX_TAPS;
    offset_low = OFFSET_LOW;
    offset_high = OFFSET_HIGH;
    errors = 0;
    cycle = -1;
    tx_cycle = 0;
    core_checks = 0;
    axi_checks = 0;
    tx_checks = 0;
    output_state = OUT_OFF;
    active_table = IDENTITY;
    offset = 0;
    first_latency = -1;
    locks = 0;
    swap_open = 0;
    swap_first = 0;
    frames_checked = 0;
    lock_reason = "power-up";
    log_count = 0;
    for (int p = 0; p < frame_size; p++) begin
      total_raw[p] = 0;
      total_cor[p] = 0;
    end
    for (int i = 0; i < HISTORY; i++)
      en_history[i] = 0;
    for (int i = 0; i < 256; i++) begin
      image[i] = '0;
      image_known[i] = 0;
    end
    for (int n = 0; n < frame_size; n++) begin
      adc_clk[n] = 0;
      adc_data[n] = '0;
      adc_valid[n] = 0;
      adc_edge[n] = -1;
      adc_first_edge[n] = 0;
      adc_released[n] = 0;
      valid_from[n] = NEVER;
      valid_force[n] = 0;
      adc_pause[n] = 0;
    end
    core_low_edges = 0;
    core_high_edges = 0;
    last_cfg_clk = 0;
    divider_low_run = 0;
    stop_deadline = -1;
    taps = 8;
    half = 4;
    words_per_set = 1;
    load_words = 16;
    second_base = 16;
    third_base = 32;
    window_before = 4;
    window_after = 4;
    table_count = 4;
    axi_busy = 0;
    axi_request = 0;
    axi_done = 0;
    job_busy = 0;
    job_request = 0;
    job_done = 0;
    job_result = 0;
    stop_run = 0;
    run_started = 0;
    run_finished = 0;
    axi_random = 0;
    axi_timeout = 200;
    r_hold = 0;
    b_hold = 0;
    r_waiting = 0;
    b_waiting = 0;
    cfg_low_edges = 0;
    hold_samples = 0;
    since_cfg_fall = -1;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    last_bvalid = 0;
    last_bready = 0;
    last_bresp = 0;
    last_rvalid = 0;
    last_rready = 0;
    last_rdata = 0;
    last_rresp = 0;
    tx_fall_edges = 0;
    tx_rise_edges = 0;
    tx_recovered = 0;
    tx_reset_edges = 0;
    tx_measured = 0;
    tx_in_reset = 1;
    tx_words_checked = 0;
    for (int i = 0; i < 4; i++)
      dac_history[i] = '0;
    est_started = 0;
    est_checked = 0;

    core_clk = 0;
    tx_clk = 0;
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    core_rst_n = 0;
    adc_rst_n = 0;
    s_axi_aresetn = 0;
    tx_rst_n = 0;
    tdd_rx_en = 1;
    dac_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  endtask

  initial begin
    initialise();
    fork
      begin
        wait (stop_run);
        $display("too many errors, run stopped");
        finish_run();
      end
    join_none
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/";
    seeded = $value$plusargs("seed=%d", seed);
    if (!seeded)
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 200)
      fail($sformatf("period_ns %f is too short for the bench", period_ns));
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    delta_ps = period_ps / 8;
    choose_phases();
    $display("run %s: core period %0d ps, adc phases %0d %0d %0d %0d %0d %0d %0d %0d ps, tx phase %0d ps",
             test_name, period_ps, phase_ps[0], phase_ps[1], phase_ps[2], phase_ps[3], phase_ps[4], phase_ps[5],
             phase_ps[6], phase_ps[7], tx_phase_ps);

    stream_select = (test_name == "estimator") ? 1 : 0;
    read_stream(stream_select == 1 ? "saturate_frames.hex" : "workload_frames.hex");

    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = NEVER;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    if (!$value$plusargs("capture_step=%d", capture_step))
      capture_step = 8;
    case (test_name)
      "workload": watchdog_cycles = 8000;
      "capture": watchdog_cycles = 60000;
      default: watchdog_cycles = 20000;
    endcase

    fork
      run_core_clock();
      run_tx_clock();
      watch_tx_reset();
      watch_adc_reset();
      watch_core();
      watch_axi();
      watch_cfg_release();
      axi_service();
      job_service();
      begin
        repeat (watchdog_cycles)
          #(period_ps * 1ps);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
      begin
        repeat (6) @(negedge tx_clk);
        tx_checks = 1;
      end
    join_none
    for (int n = 0; n < frame_size; n++) begin
      automatic int channel = n;
      fork
        run_adc_clock(channel);
      join_none
    end

    case (test_name)
      "workload", "resets", "pulses", "tdd", "coef", "estimator", "capture", "axi", "passthrough", "fifo_start",
      "fifo_bad": run_started = 1;
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait (run_finished || stop_run);
    wait_cycles(40);
    if (locks == 0)
      fail("the output never aligned");
    $display("%0d valid frames checked, %0d dac_out words checked", frames_checked, tx_words_checked);
    finish_run();
  end

  // one process per run, each built as its own function
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "pulses") begin
      test_pulses();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "tdd") begin
      test_tdd();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "coef") begin
      test_coef();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "estimator") begin
      test_estimator();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "capture") begin
      test_capture();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "axi") begin
      test_axi();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "passthrough") begin
      test_passthrough();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fifo_start") begin
      test_fifo_start();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fifo_bad") begin
      test_fifo_bad();
      run_finished = 1;
    end
  end

endmodule
