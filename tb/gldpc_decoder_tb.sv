`timescale 1ns/1ps

module gldpc_decoder_tb;

  localparam int INPUT_DEPTH = 16384;
  localparam int OUTPUT_DEPTH = 16384;
  localparam int STATUS_DEPTH = 64;
  localparam int FRAME_INPUT_BEATS = 288;
  localparam int FRAME_OUTPUT_BEATS = 256;
  localparam int AXIL_TIMEOUT = 3000;          // control cycles
  localparam int QUEUE_TIMEOUT = 8000;         // control cycles
  localparam int IDLE_LIMIT = 5000;            // core cycles without a stream transfer
  localparam int ERROR_LIMIT = 20;
  localparam int NO_LIMIT = 1 << 30;
  localparam int LANDING_LEAST = 66;           // core cycles
  localparam int LANDING_LIMIT = 80;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_QUEUE = 12'h00c;
  localparam logic [11:0] ADDRESS_FRAMES = 12'h010;
  localparam logic [11:0] ADDRESS_FAILS = 12'h014;
  localparam logic [11:0] ADDRESS_CORRECTIONS = 12'h018;
  localparam logic [11:0] ADDRESS_PERF = 12'h01c;
  localparam logic [11:0] ADDRESS_FRAME_CYCLES = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4744_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0033;
  localparam logic [31:0] CTRL_BITS = 32'h0000_00f3;
  localparam logic [31:0] QUEUE_OVERFLOW = 32'h0000_0100;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // PORTS
  logic        clk;
  logic        ctrl_clk;
  logic        rst_n;
  logic        ctrl_rst_n;
  logic [95:0] rd_data;
  logic        rd_valid;
  logic        rd_last;
  logic        rd_ready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  gldpc_decoder dut (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .rd_last        (rd_last),
    .rd_ready       (rd_ready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int port_violations;

  port_checker port_checks (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .violations     (port_violations)
  );

  // CLOCKS
  real period_ns;
  real offset_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    offset_ns = period_ns * 0.33;
    clk = 0;
    ctrl_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      ctrl_clk = !ctrl_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // VERDICT
  int errors;
  bit finished;

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (errors + port_violations == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors, %0d port violations", errors, port_violations);
      $finish;
    end
    forever
      @(posedge clk);
  endtask

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, message);
    if (errors + port_violations >= ERROR_LIMIT)
      finish_run();
  endtask

  // CASE DATA
  localparam int CHAIN_DEPTH = 4;

  string       test_name;
  string       case_names [$];
  bit          revision_b;
  int          seed;
  logic [96:0] input_beats [INPUT_DEPTH];
  logic [65:0] output_beats [OUTPUT_DEPTH];
  logic [31:0] status_words [STATUS_DEPTH];
  logic [96:0] file_input [INPUT_DEPTH];
  logic [65:0] file_output [OUTPUT_DEPTH];
  logic [31:0] file_status [STATUS_DEPTH];
  logic [31:0] case_config [8];
  logic [31:0] case_ctrl;
  int          case_input_beats;
  int          case_output_beats;
  int          case_frames;
  logic [31:0] case_fails;
  logic [31:0] case_corrections;
  int          chain_length;
  logic [31:0] chain_ctrl [CHAIN_DEPTH];
  int          chain_frame [CHAIN_DEPTH + 1];   // first frame of each case
  int          chain_input [CHAIN_DEPTH + 1];   // first input beat of each case

  task automatic require_file(string path);
    int descriptor;

    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
    end
    $fclose(descriptor);
  endtask

  // Cases of a chain follow one another without a reset, so their SEQUENCE
  // fields are moved on by the frames before them.
  task automatic load_cases();
    chain_length = 0;
    chain_frame[0] = 0;
    chain_input[0] = 0;
    case_frames = 0;
    designed_hold_beat = -1;
    case_input_beats = 0;
    case_output_beats = 0;
    case_fails = 0;
    case_corrections = 0;
    foreach (case_names[i])
      if (case_names[i] == "designed")
        append_designed_case();
      else
        append_case(case_names[i]);
    case_ctrl = chain_ctrl[0];
    cycle_limit = core_cycle + 40000 + 5000 * longint'(case_frames);
    if (errors != 0)
      finish_run();
  endtask

  task automatic append_case(string name);
    string directory;
    string revision;
    int frames;
    int inputs;
    int outputs;

    directory = {"tests/cases/", name};
    revision = revision_b ? "_b" : "";
    require_file({directory, "/config.hex"});
    require_file({directory, "/input.hex"});
    require_file({directory, "/output", revision, ".hex"});
    require_file({directory, "/status", revision, ".hex"});
    foreach (case_config[i])
      case_config[i] = '0;
    $readmemh({directory, "/config.hex"}, case_config);
    $readmemh({directory, "/input.hex"}, file_input);
    $readmemh({directory, "/output", revision, ".hex"}, file_output);
    $readmemh({directory, "/status", revision, ".hex"}, file_status);

    inputs = int'(case_config[1]);
    outputs = int'(case_config[2]);
    frames = int'(case_config[3]);
    if (case_config[7] != 0)
      fail($sformatf("case %s: config line 8 is %08h, not 0", name, case_config[7]));
    if ((case_config[0] & ~CTRL_BITS) != 0)
      fail($sformatf("case %s: CTRL value %08h", name, case_config[0]));
    if (frames < 1 || case_frames + frames > STATUS_DEPTH || chain_length == CHAIN_DEPTH)
      fail($sformatf("case %s: %0d frames", name, frames));
    if (inputs < 1 || case_input_beats + inputs > INPUT_DEPTH)
      fail($sformatf("case %s: %0d input beats", name, inputs));
    if (outputs != FRAME_OUTPUT_BEATS * frames || case_output_beats + outputs > OUTPUT_DEPTH)
      fail($sformatf("case %s: %0d output beats for %0d frames", name, outputs, frames));
    if (errors != 0)
      finish_run();

    for (int i = 0; i < inputs; i++)
      input_beats[case_input_beats + i] = file_input[i];
    for (int i = 0; i < outputs; i++)
      output_beats[case_output_beats + i] = file_output[i];
    for (int i = 0; i < frames; i++)
      status_words[case_frames + i] = {file_status[i][31:8], file_status[i][7:0] + 8'(case_frames)};

    chain_ctrl[chain_length] = case_config[0];
    chain_length++;
    case_frames += frames;
    case_input_beats += inputs;
    case_output_beats += outputs;
    case_fails += case_config[4];
    case_corrections += revision_b ? case_config[6] : case_config[5];
    chain_frame[chain_length] = case_frames;
    chain_input[chain_length] = case_input_beats;
    $display("bench: case %s, %0d frames, %0d input beats, CTRL %02h, revision %s",
             name, frames, inputs, case_config[0], revision_b ? "B" : "A");
  endtask

  // DESIGNED FRAMES
  // Each frame is the all-zero codeword with errors that the components of
  // one half-iteration can all correct (2e + f <= 8), so its outcome follows
  // from the decoding rules alone. Correct symbols are read at 15 and
  // corrected ones below it, so no component is strong and both revisions
  // give the same frame apart from CORRECTED.
  localparam logic [3:0] TOP_RELIABILITY = 4'd15;
  localparam logic [3:0] WELL_READ = 4'd12;
  localparam int         DESIGNED_FRAMES = 3;
  // Between half-iterations the drain takes a row about every 17 cycles, so
  // the held frame must start within a window of about 15 cycles; the hold
  // counts from the first output beat of the frame before, which follows its
  // first drain row at a fixed distance.
  localparam int         DESIGNED_HOLD = 42;

  int designed_first;
  int designed_corrections;
  int designed_hold_beat;      // held back until the frame before starts to leave
  int designed_hold_frame;

  // lane 2j + e of pair lane j in a cycle of the component's reads; -1 for a pad
  function automatic int read_position(int index, int block, int pair, int lane);
    int group = (2 * (index % 4) + block) % 4;
    int intersection = (4 * group + lane / 2 - index + 16) % 16;

    return pair == 4 && lane % 2 == 1 ? -1 : 9 * intersection + 2 * pair + lane % 2;
  endfunction

  task automatic place_symbol(int row, int position, logic [7:0] value, logic [3:0] reliability);
    int symbol = 144 * row + position;
    int beat = designed_first + symbol / 8;

    if (position < 0) begin
      fail($sformatf("designed frame: a pad in row %0d", row));
      return;
    end
    input_beats[beat][8 * (symbol % 8) +: 8] = value;
    input_beats[beat][64 + 4 * (symbol % 8) +: 4] = reliability;
    if (value != 0)
      designed_corrections++;
  endtask

  task automatic begin_designed_frame();
    designed_first = case_input_beats;
    designed_corrections = 0;
    for (int beat = 0; beat < FRAME_INPUT_BEATS; beat++)
      input_beats[designed_first + beat] = {beat == FRAME_INPUT_BEATS - 1, {8{TOP_RELIABILITY}}, 64'h0};
  endtask

  task automatic end_designed_frame(int halves);
    logic [7:0] corrected = designed_corrections > 255 ? 8'd255 : 8'(designed_corrections);

    for (int beat = 0; beat < FRAME_OUTPUT_BEATS; beat++)
      output_beats[case_output_beats + beat] = {beat == FRAME_OUTPUT_BEATS - 1, 1'b0, 64'h0};
    status_words[case_frames] = {4'b1000, 4'(halves), revision_b ? corrected : 8'h00, 8'h00, 8'(case_frames)};
    case_frames++;
    case_input_beats += FRAME_INPUT_BEATS;
    case_output_beats += FRAME_OUTPUT_BEATS;
    case_corrections += designed_corrections;
  endtask

  // Every row has its four erasures in one read cycle, with the lanes and
  // their order varied, so that the fourth least reliable symbol of a cycle
  // is among the component's erasures; two well-read errors elsewhere fill
  // the row up to six corrections.
  task automatic design_cycle_erasures();
    logic [7:0] lane_sets [16] = '{8'h0f, 8'h3c, 8'hf0, 8'h55, 8'haa, 8'h33, 8'hcc, 8'h69,
                                   8'h96, 8'h1e, 8'h78, 8'he1, 8'h87, 8'h2d, 8'hb4, 8'h4b};

    begin_designed_frame();
    for (int row = 0; row < 16; row++) begin
      int block = (row / 4) % 4;
      int pair = (row / 4 + 2 * row) % 4;
      int erased = 0;

      for (int lane = 0; lane < 8; lane++) begin
        if (lane_sets[row][lane]) begin
          place_symbol(row, read_position(row, block, pair, lane), 8'(1 + (7 * row + 3 * erased) % 255),
                       4'((erased + row) % 4));
          erased++;
        end
      end
      place_symbol(row, read_position(row, (block + 2) % 4, (pair + 2) % 4, row % 8), 8'(8'h80 | row), WELL_READ);
      place_symbol(row, read_position(row, (block + 3) % 4, pair, 7 - row % 8), 8'(8'h40 | row), WELL_READ);
    end
    end_designed_frame(2);
  endtask

  // Five rows with five errors each fail in the first half-iteration, and
  // three columns that hold five or six of them fail in the second, so the
  // rows correct the rest in the third. Row 6 then writes intersection (6, 1)
  // at pairs 1 and 3 while the drain reads row 6 of the frame before, so its
  // corrections meet drain reads of their own words. That alignment needs
  // this frame to follow the two-half frame above, first after a reset.
  task automatic design_late_rows();
    int failing_columns [3] = '{1, 3, 7};
    int rows [5] = '{6, 2, 9, 12, 14};
    int spare_columns [9] = '{12, 0, 4, 5, 8, 10, 11, 13, 15};
    int spare = 0;

    begin_designed_frame();
    foreach (rows[n]) begin
      foreach (failing_columns[i]) begin
        int column = failing_columns[i];
        int depth = rows[n] == 6 && column == 1 ? 2 : (n + column) % 9;

        place_symbol(rows[n], 9 * column + depth, 8'(8'h21 + 16 * n + column), WELL_READ);
      end
      if (rows[n] == 6)
        place_symbol(6, 9 * 1 + 7, 8'h5c, WELL_READ);
      repeat (rows[n] == 6 ? 1 : 2) begin
        int column = spare_columns[spare];

        place_symbol(rows[n], 9 * column + (3 * n + column) % 9, 8'(8'h90 + n + column), WELL_READ);
        spare++;
      end
    end
    end_designed_frame(4);
  endtask

  // Row 10 fails with five errors, two of them at pairs 0 and 2 of
  // intersection (10, 13), which column 13 corrects in the second
  // half-iteration. The frame is held at its last beat until rows 0 to 4 of
  // the frame before have drained between half-iterations, so its second
  // half-iteration drains rows 8 to 10. Column 13 then writes pair 0 as the
  // drain reads it, and the pair 2 write, kept back by pair 0 and then by its
  // own drain read, waits two cycles.
  task automatic design_drained_column();
    begin_designed_frame();
    place_symbol(10, 9 * 13 + 0, 8'h3b, WELL_READ);
    place_symbol(10, 9 * 13 + 5, 8'h66, WELL_READ);
    place_symbol(10, 9 * 2 + 4, 8'h72, WELL_READ);
    place_symbol(10, 9 * 6 + 7, 8'h76, WELL_READ);
    place_symbol(10, 9 * 15 + 1, 8'h7f, WELL_READ);
    designed_hold_beat = designed_first + FRAME_INPUT_BEATS - 1;
    designed_hold_frame = case_frames - 1;
    end_designed_frame(3);
  endtask

  task automatic append_designed_case();
    int first_frame = case_frames;
    int first_input = case_input_beats;

    if (case_frames + DESIGNED_FRAMES > STATUS_DEPTH || chain_length == CHAIN_DEPTH
        || case_input_beats + FRAME_INPUT_BEATS * DESIGNED_FRAMES > INPUT_DEPTH) begin
      fail("no room for the designed frames");
      finish_run();
    end
    design_cycle_erasures();
    design_late_rows();
    design_drained_column();

    chain_ctrl[chain_length] = CTRL_RESET;
    chain_length++;
    chain_frame[chain_length] = case_frames;
    chain_input[chain_length] = case_input_beats;
    $display("bench: designed frames, %0d frames, %0d input beats, CTRL %02h, revision %s",
             case_frames - first_frame, case_input_beats - first_input, CTRL_RESET, revision_b ? "B" : "A");
  endtask

  function automatic logic [31:0] failed_frames(int first, int count);
    logic [31:0] total = 0;
    for (int frame = first; frame < first + count; frame++)
      total += 32'(status_words[frame][30]);
    return total;
  endfunction

  // CYCLE COUNT AND WATCHDOG
  longint core_cycle;
  longint cycle_limit;
  int     idle_cycles;

  initial begin
    core_cycle = 0;
    idle_cycles = 0;
    forever begin
      @(posedge clk);
      core_cycle++;
      idle_cycles++;
      if ((rd_valid && rd_ready) || (m_axis_tvalid && m_axis_tready))
        idle_cycles = 0;
      if (idle_cycles > IDLE_LIMIT) begin
        fail($sformatf("watchdog: no transfer on any port for %0d core cycles", IDLE_LIMIT));
        finish_run();
      end
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog: run longer than %0d core cycles", cycle_limit));
        finish_run();
      end
    end
  end

  task automatic core_point(int cycles);
    repeat (cycles) @(posedge clk);
    #(offset_ns);
  endtask

  // READ-DATA SENDER
  localparam int FILL_GRACE = 2;               // core cycles of the input register slice

  int input_next;
  int input_end;
  bit input_gaps;
  int frame_beat;
  bit discarding;
  int fill_wait;
  int fill_cycles;

  initial begin
    input_next = 0;
    input_end = 0;
    input_gaps = 0;
    frame_beat = 0;
    discarding = 0;
    fill_wait = 0;
    fill_cycles = 0;
    rd_valid = 0;
    rd_data = '0;
    rd_last = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        frame_beat = 0;
        discarding = 0;
        fill_cycles = 0;
      end
      else begin
        if (fill_wait > 0)
          fill_wait--;
        else if (fill_cycles > 0) begin
          if (rd_ready)
            fail($sformatf("rd_ready high with %0d beats of a cut frame still to fill", fill_cycles));
          fill_cycles--;
        end
        if (rd_valid && rd_ready)
          track_frame_beat();
      end
      if (rd_valid && rd_ready)
        input_next++;

      @(negedge clk);
      if (input_next < input_end && (!input_gaps || rd_valid || $urandom_range(99) < 70)) begin
        rd_valid = 1;
        {rd_last, rd_data} = input_beats[input_next];
      end
      else begin
        rd_valid = 0;
      end
    end
  end

  task automatic track_frame_beat();
    if (discarding) begin
      discarding = !rd_last;
    end
    else begin
      frame_beat++;
      if (rd_last && frame_beat < FRAME_INPUT_BEATS) begin
        fill_wait = FILL_GRACE;
        fill_cycles = FRAME_INPUT_BEATS - frame_beat - FILL_GRACE;
      end
      discarding = !rd_last && frame_beat == FRAME_INPUT_BEATS;
      if (rd_last || frame_beat == FRAME_INPUT_BEATS)
        frame_beat = 0;
    end
  endtask

  task automatic start_input(int first, int last, bit gaps);
    input_next = first;
    input_end = last;
    input_gaps = gaps;
  endtask

  // CORRECTED-DATA RECEIVER
  int     output_next;
  int     output_end;
  int     output_ready_limit;
  bit     output_random;
  int     output_repeat;               // expected beats repeat with this period; 0 for none
  longint tlast_cycle [STATUS_DEPTH];
  bit     row_open;                    // a row has begun to leave and its last beat is still to come
  longint row_ready_cycles;
  longint row_beats;
  longint stall_cycles;                // tvalid high and tready low
  int     stall_length;
  int     longest_stall;

  initial begin
    output_next = 0;
    output_end = 0;
    output_ready_limit = 0;
    output_random = 0;
    output_repeat = 0;
    row_open = 0;
    row_ready_cycles = 0;
    row_beats = 0;
    stall_cycles = 0;
    stall_length = 0;
    longest_stall = 0;
    m_axis_tready = 0;
    forever begin
      @(posedge clk);
      check_row_pace();
      count_stalls();
      if (rst_n && m_axis_tvalid && m_axis_tready)
        check_output_beat();

      @(negedge clk);
      m_axis_tready = output_next < output_ready_limit && (!output_random || random_ready());
    end
  end

  // BACK-PRESSURE PATTERNS
  // The random receiver changes its pattern every 400 cycles: tready high in
  // 60% of cycles at random, toggled every cycle, in runs of one to eight
  // cycles, or in stalls of 100 to 300 cycles between runs of 20 to 80.
  localparam int PATTERN_CYCLES = 400;

  int ready_pattern;
  int pattern_cycles;
  int run_cycles;
  bit ready_level;

  initial begin
    pattern_cycles = 0;
    run_cycles = 0;
    ready_level = 0;
  end

  function automatic bit random_ready();
    if (pattern_cycles == 0) begin
      ready_pattern = $urandom_range(3);
      pattern_cycles = PATTERN_CYCLES;
      run_cycles = 0;
    end
    pattern_cycles--;
    if (ready_pattern == 0)
      return $urandom_range(99) < 60;
    if (run_cycles == 0) begin
      ready_level = !ready_level;
      if (ready_pattern == 1)
        run_cycles = 1;
      else if (ready_pattern == 2)
        run_cycles = $urandom_range(1, 8);
      else
        run_cycles = ready_level ? $urandom_range(20, 80) : $urandom_range(100, 300);
    end
    run_cycles--;
    return ready_level;
  endfunction

  // ROW PACE
  // A row leaves its buffer without a gap: from its first beat to its last,
  // every cycle with tready high takes a beat. Rows 0 to 14 are 17 beats and
  // row 15 is the frame's last beat.
  function automatic bit row_ends(int beat);
    return beat == FRAME_OUTPUT_BEATS - 1 || beat % 17 == 16;
  endfunction

  task automatic count_stalls();
    if (rst_n && m_axis_tvalid && !m_axis_tready) begin
      stall_cycles++;
      stall_length++;
      if (stall_length > longest_stall)
        longest_stall = stall_length;
    end
    else begin
      stall_length = 0;
    end
  endtask

  task automatic check_row_pace();
    if (!rst_n) begin
      row_open = 0;
      return;
    end
    if (row_open && m_axis_tready) begin
      row_ready_cycles++;
      if (m_axis_tvalid)
        row_beats++;
      else
        fail($sformatf("frame %0d beat %0d: tvalid low with tready high inside a row",
                       output_next / FRAME_OUTPUT_BEATS, output_next % FRAME_OUTPUT_BEATS));
    end
    if (m_axis_tvalid && m_axis_tready)
      row_open = !row_ends(output_next % FRAME_OUTPUT_BEATS);
  endtask

  task automatic check_output_beat();
    logic [65:0] expected;
    int frame;
    int beat;

    frame = output_next / FRAME_OUTPUT_BEATS;
    beat = output_next % FRAME_OUTPUT_BEATS;
    if (output_next >= output_end) begin
      fail($sformatf("output beat %0d after the last expected beat (last %b user %b data %016h)",
                     output_next, m_axis_tlast, m_axis_tuser, m_axis_tdata));
    end
    else begin
      expected = output_beats[output_repeat > 0 ? output_next % output_repeat : output_next];
      if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== expected)
        fail($sformatf("frame %0d beat %0d: got last %b user %b data %016h, expected last %b user %b data %016h",
                       frame, beat, m_axis_tlast, m_axis_tuser, m_axis_tdata,
                       expected[65], expected[64], expected[63:0]));
    end
    if (m_axis_tlast && frame < STATUS_DEPTH)
      tlast_cycle[frame] = core_cycle;
    output_next++;
  endtask

  task automatic start_output(int first, int last, int ready_limit, bit random_ready);
    output_next = first;
    output_end = last;
    output_ready_limit = ready_limit;
    output_random = random_ready;
  endtask

  // CONTROL PORT MASTER
  bit axil_random;
  int ctrl_resets;

  initial ctrl_resets = 0;

  always @(negedge ctrl_rst_n) ctrl_resets++;

  task automatic ctrl_drive_point();
    @(posedge ctrl_clk);
    @(negedge clk);
  endtask

  function automatic int axil_delay(int longest);
    return axil_random ? $urandom_range(longest) : 0;
  endfunction

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit answered);
    bit address_done = 0;
    bit data_done = 0;
    int address_delay = axil_delay(2);
    int data_delay = axil_delay(2);
    int response_delay = axil_delay(3);
    int cycles = 0;
    int resets = ctrl_resets;

    answered = 0;
    response = SLVERR;
    ctrl_drive_point();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    forever begin
      s_axil_awvalid = !address_done && address_delay == 0;
      s_axil_wvalid = !data_done && data_delay == 0;
      s_axil_bready = response_delay == 0;
      @(posedge ctrl_clk);
      if (ctrl_resets != resets)
        break;
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1;
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        answered = 1;
        break;
      end
      if (address_delay > 0)
        address_delay--;
      if (data_delay > 0)
        data_delay--;
      if (s_axil_bvalid && response_delay > 0)
        response_delay--;
      cycles++;
      if (cycles > AXIL_TIMEOUT) begin
        fail($sformatf("write to %03h: no response in %0d control cycles", address, AXIL_TIMEOUT));
        break;
      end
      @(negedge clk);
    end

    @(negedge clk);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit answered);
    bit address_done = 0;
    int address_delay = axil_delay(2);
    int response_delay = axil_delay(3);
    int cycles = 0;
    int resets = ctrl_resets;

    answered = 0;
    response = SLVERR;
    data = '0;
    ctrl_drive_point();
    s_axil_araddr = address;
    forever begin
      s_axil_arvalid = !address_done && address_delay == 0;
      s_axil_rready = response_delay == 0;
      @(posedge ctrl_clk);
      if (ctrl_resets != resets)
        break;
      if (s_axil_arvalid && s_axil_arready)
        address_done = 1;
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        answered = 1;
        break;
      end
      if (address_delay > 0)
        address_delay--;
      if (s_axil_rvalid && response_delay > 0)
        response_delay--;
      cycles++;
      if (cycles > AXIL_TIMEOUT) begin
        fail($sformatf("read of %03h: no response in %0d control cycles", address, AXIL_TIMEOUT));
        break;
      end
      @(negedge clk);
    end

    @(negedge clk);
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  task automatic write_okay(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [1:0] response;
    bit answered;

    axil_write(address, data, strobe, response, answered);
    if (answered && response != OKAY)
      fail($sformatf("write of %08h to %03h answered %0d, expected OKAY", data, address, response));
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit answered;

    axil_read(address, data, response, answered);
    if (answered && response != OKAY)
      fail($sformatf("read of %03h answered %0d, expected OKAY", address, response));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;

    read_value(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %08h from %03h, expected %08h", what, data, address, expected));
  endtask

  task automatic configure();
    write_okay(ADDRESS_CTRL, case_ctrl, 4'hf);
    read_expect(ADDRESS_CTRL, case_ctrl, "CTRL after the case's write");
    core_point(4);
  endtask

  // FRAME STATUS
  task automatic check_status(int frame, logic [31:0] data);
    compare_status(frame, data, status_words[frame]);
  endtask

  task automatic compare_status(int frame, logic [31:0] data, logic [31:0] expected);
    if (data !== expected)
      fail($sformatf("frame %0d STATUS %08h (failed %b cut %b halves %0d corrected %0d failing %0d sequence %0d), expected %08h (failed %b cut %b halves %0d corrected %0d failing %0d sequence %0d)",
                     frame, data, data[30], data[29], data[27:24], data[23:16], data[15:8], data[7:0],
                     expected, expected[30], expected[29], expected[27:24], expected[23:16], expected[15:8], expected[7:0]));
  endtask

  int statuses_seen;

  task automatic poll_status(int first, int count);
    logic [31:0] data;

    statuses_seen = 0;
    while (statuses_seen < count) begin
      read_value(ADDRESS_STATUS, data);
      if (data[31]) begin
        check_status(first + statuses_seen, data);
        statuses_seen++;
      end
      else if (data != 0) begin
        fail($sformatf("STATUS %08h with VALID clear", data));
      end
      else begin
        repeat (4 + axil_delay(20)) @(posedge ctrl_clk);
      end
    end
  endtask

  task automatic wait_queue_entries(int entries);
    logic [31:0] data;
    int cycles = 0;

    read_value(ADDRESS_QUEUE, data);
    while (data[2:0] < 3'(entries)) begin
      repeat (8) @(posedge ctrl_clk);
      cycles += 8;
      if (cycles > QUEUE_TIMEOUT) begin
        fail($sformatf("QUEUE did not reach %0d entries", entries));
        finish_run();
      end
      read_value(ADDRESS_QUEUE, data);
    end
  endtask

  task automatic check_totals(int frames, logic [31:0] fails, logic [31:0] corrections, bit check_corrections);
    read_expect(ADDRESS_FRAMES, 32'(frames), "FRAMES");
    read_expect(ADDRESS_FAILS, fails, "FAILS");
    if (check_corrections)
      read_expect(ADDRESS_CORRECTIONS, corrections, "CORRECTIONS");
  endtask

  task automatic check_drained();
    read_expect(ADDRESS_QUEUE, 32'h0, "QUEUE after every status was read");
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS of an empty queue");
  endtask

  task automatic wait_streams();
    fork
      wait (input_next >= input_end);
      wait (output_next >= output_end);
    join
  endtask

  // RESETS
  task automatic reset_both();
    rst_n = 0;
    ctrl_rst_n = 0;
    repeat (8) @(posedge ctrl_clk);
    #(offset_ns);
    rst_n = 1;
    ctrl_rst_n = 1;
    repeat (4) @(posedge ctrl_clk);
  endtask

  // CASE RUN
  function automatic int chain_hold(int index);
    return index < chain_length ? chain_input[index] + FRAME_INPUT_BEATS - 1 : case_input_beats;
  endfunction

  task automatic run_case(bit random_traffic);
    reset_both();
    configure();
    core_point(1);
    start_output(0, case_output_beats, NO_LIMIT, random_traffic);
    start_input(0, designed_hold_beat >= 0 ? designed_hold_beat : chain_hold(1), random_traffic);
    statuses_seen = 0;
    fork
      poll_status(0, case_frames);
      wait (output_next >= output_end);
      change_ctrl_between_cases();
      release_designed_hold();
    join
    if (input_next != case_input_beats)
      fail($sformatf("%0d of %0d input beats taken", input_next, case_input_beats));
    check_totals(case_frames, case_fails, case_corrections, 1);
    check_drained();
    check_landing();
  endtask

  // A component's corrections land within 80 cycles of its first read, and
  // they reach the processor's pins from cycle 65 of the component at the
  // earliest (GLDPC decoder specification, section Schedule and cycle budget),
  // so PERF's landing field lies between 66 and 80 after a case with
  // corrections and is 0 after one without.
  task automatic check_landing();
    logic [31:0] perf;

    read_value(ADDRESS_PERF, perf);
    $display("bench: PERF landing %0d after a case with %0d corrections", perf[7:0], case_corrections);
    if (case_corrections == 0 && perf[7:0] != 0)
      fail($sformatf("PERF landing %0d after a case without corrections", perf[7:0]));
    if (case_corrections != 0 && (perf[7:0] < LANDING_LEAST || perf[7:0] > LANDING_LIMIT))
      fail($sformatf("PERF landing %0d after a case with corrections; expected %0d to %0d",
                     perf[7:0], LANDING_LEAST, LANDING_LIMIT));
  endtask

  // The first frame of the next case is held at its last beat until the new
  // CTRL is written, while the last frame of the case before still decodes.
  task automatic change_ctrl_between_cases();
    for (int index = 1; index < chain_length; index++) begin
      wait (statuses_seen >= chain_frame[index] - 1 && input_next >= chain_input[index]);
      core_point(60);
      write_okay(ADDRESS_CTRL, chain_ctrl[index], 4'b1111);
      core_point(1);
      input_end = chain_hold(index + 1);
    end
  endtask

  // A designed frame may wait at its last beat until the frame before has
  // begun to leave, which sets the drain's place when it decodes.
  task automatic release_designed_hold();
    if (designed_hold_beat >= 0) begin
      wait (output_next > FRAME_OUTPUT_BEATS * designed_hold_frame);
      core_point(DESIGNED_HOLD);
      input_end = chain_hold(1);
    end
  endtask

  // WORKLOAD FIGURES
  task automatic report_workload();
    logic [31:0] perf;
    logic [31:0] frame_cycles;
    longint shortest = 0;
    longint longest = 0;
    int first = 2;
    int last = case_frames - 2;
    longint intervals = 1;
    longint span;

    if (last - first < 1) begin
      fail($sformatf("workload case has %0d frames; at least five are needed", case_frames));
      return;
    end
    for (int frame = first + 1; frame <= last; frame++) begin
      longint interval = tlast_cycle[frame] - tlast_cycle[frame - 1];
      if (shortest == 0 || interval < shortest)
        shortest = interval;
      if (interval > longest)
        longest = interval;
    end
    $display("bench: tlast intervals of frames %0d to %0d: %0d to %0d core cycles", first + 1, last, shortest, longest);
    intervals = longint'(last) - longint'(first);
    span = tlast_cycle[last] - tlast_cycle[first];
    $display("FIGURE frame_cycles %0d", (span + intervals - 1) / intervals);

    read_value(ADDRESS_PERF, perf);
    read_value(ADDRESS_FRAME_CYCLES, frame_cycles);
    $display("bench: FRAME_CYCLES of the last frame %0d", frame_cycles[15:0]);
    $display("FIGURE iteration_cycles %0d", perf[24:16]);
    $display("FIGURE landing_cycles %0d", perf[7:0]);
    $display("bench: inside rows, %0d beats in %0d cycles with tready high", row_beats, row_ready_cycles);
    if (row_ready_cycles == 0 || row_beats != row_ready_cycles)
      fail($sformatf("%0d beats in %0d cycles inside rows with tready held high", row_beats, row_ready_cycles));
    if (perf[24:16] == 0 || perf[7:0] == 0)
      fail($sformatf("PERF %08h after a workload with corrections", perf));
  endtask

  // REGISTERS
  task automatic check_registers_at_reset();
    logic [1:0] response;
    logic [31:0] data;
    logic [11:0] unmapped [6] = '{12'h024, 12'h03c, 12'h044, 12'h404, 12'h808, 12'hffc};

    read_expect(ADDRESS_ID, ID_VALUE, "ID");
    read_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL reset value");
    read_expect(ADDRESS_QUEUE, 32'h0, "QUEUE after reset");
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS of an empty queue after reset");
    read_expect(ADDRESS_FRAMES, 32'h0, "FRAMES after reset");
    read_expect(ADDRESS_FAILS, 32'h0, "FAILS after reset");
    read_expect(ADDRESS_CORRECTIONS, 32'h0, "CORRECTIONS after reset");
    read_expect(ADDRESS_PERF, 32'h0, "PERF after reset");

    // CTRL byte strobes
    write_okay(ADDRESS_CTRL, 32'hffff_ffff, 4'b0000);
    read_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after a write with no strobe");
    write_okay(ADDRESS_CTRL, 32'hffff_ff00, 4'b0001);
    read_expect(ADDRESS_CTRL, 32'h0, "CTRL after writing 0 to byte 0");
    write_okay(ADDRESS_CTRL, 32'hffff_ffff, 4'b1110);
    read_expect(ADDRESS_CTRL, 32'h0, "CTRL after writing ones to bytes 1 to 3");
    write_okay(ADDRESS_CTRL, 32'hffff_ffff, 4'b0001);
    read_expect(ADDRESS_CTRL, CTRL_BITS, "CTRL after writing ones to byte 0");
    write_okay(ADDRESS_CTRL, 32'h0000_00a2, 4'b1111);
    read_expect(ADDRESS_CTRL, 32'h0000_00a2, "CTRL after a full write");

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, "unmapped address");
      write_okay(unmapped[i], 32'hffff_ffff, 4'b1111);
    end
    write_okay(ADDRESS_ID, 32'h0, 4'b1111);
    write_okay(ADDRESS_STATUS, 32'hffff_ffff, 4'b1111);
    write_okay(ADDRESS_FRAMES, 32'hffff_ffff, 4'b1111);
    write_okay(ADDRESS_FAILS, 32'hffff_ffff, 4'b1111);
    write_okay(ADDRESS_CORRECTIONS, 32'hffff_ffff, 4'b1111);
    write_okay(ADDRESS_FRAME_CYCLES, 32'hffff_ffff, 4'b1111);
    read_expect(ADDRESS_ID, ID_VALUE, "ID after writes");
    read_expect(ADDRESS_CTRL, 32'h0000_00a2, "CTRL after writes to other addresses");
    read_expect(ADDRESS_QUEUE, 32'h0, "QUEUE after writes to other addresses");
    read_expect(ADDRESS_FRAMES, 32'h0, "FRAMES after a write");
    read_expect(ADDRESS_FAILS, 32'h0, "FAILS after a write");
    read_expect(ADDRESS_CORRECTIONS, 32'h0, "CORRECTIONS after a write");

    // write and read in one cycle
    write_and_read(ADDRESS_CTRL, 32'h0000_0051, ADDRESS_CTRL, data, response);
    if (data !== 32'h0000_0051)
      fail($sformatf("CTRL read in the cycle of its write gave %08h, expected the written 00000051", data));
    read_expect(ADDRESS_CTRL, 32'h0000_0051, "CTRL after a write and a read in one cycle");
  endtask

  task automatic write_and_read(logic [11:0] write_address, logic [31:0] write_data, logic [11:0] read_address,
                                output logic [31:0] data, output logic [1:0] response);
    logic [1:0] write_response;
    bit write_answered;
    bit read_answered;
    bit saved_random = axil_random;

    axil_random = 0;
    fork
      axil_write(write_address, write_data, 4'b1111, write_response, write_answered);
      axil_read(read_address, data, response, read_answered);
    join
    axil_random = saved_random;
    if (write_response != OKAY || response != OKAY)
      fail($sformatf("write and read in one cycle answered %0d and %0d", write_response, response));
  endtask

  task automatic check_registers_after_traffic();
    logic [31:0] perf;
    logic [31:0] frame_cycles;
    logic [31:0] data;
    logic [1:0] response;
    int halves = int'(status_words[case_frames - 1][27:24]);

    read_value(ADDRESS_PERF, perf);
    if (perf[24:16] == 0)
      fail($sformatf("PERF %08h holds no iteration time after traffic", perf));
    if ((perf & ~32'h01ff_00ff) != 0)
      fail($sformatf("PERF %08h has bits set outside its fields", perf));

    read_value(ADDRESS_FRAME_CYCLES, frame_cycles);
    if (frame_cycles[15:0] < 16'(60 * halves) || frame_cycles[15:0] > 16'(200 * halves) || frame_cycles[31:16] != 0)
      fail($sformatf("FRAME_CYCLES %0d for a last frame of %0d half-iterations", frame_cycles, halves));

    write_and_read(ADDRESS_PERF, 32'h0, ADDRESS_PERF, data, response);
    if (data !== 32'h0)
      fail($sformatf("PERF read in the cycle of its clearing write gave %08h", data));
    read_expect(ADDRESS_PERF, 32'h0, "PERF after a write");
    read_expect(ADDRESS_CTRL, case_ctrl, "CTRL after traffic");
  endtask

  // OVERFLOW
  task automatic test_overflow();
    int kept = case_frames < 4 ? case_frames : 4;
    logic [31:0] queue_expected = 32'(kept) | (case_frames > 4 ? QUEUE_OVERFLOW : 32'h0);

    if (case_frames < 6)
      fail($sformatf("overflow case has %0d frames; at least six are needed", case_frames));
    reset_both();
    configure();
    core_point(1);
    start_output(0, case_output_beats, NO_LIMIT, 0);
    start_input(0, case_input_beats, 0);
    fork
      wait_streams();
      watch_queue();
    join

    read_expect(ADDRESS_QUEUE, queue_expected, "QUEUE after frames without status reads");
    check_totals(case_frames, case_fails, case_corrections, 1);
    for (int frame = case_frames - kept; frame < case_frames; frame++) begin
      logic [31:0] data;
      read_value(ADDRESS_STATUS, data);
      check_status(frame, data);
    end
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS once the newest four were read");
    read_expect(ADDRESS_QUEUE, QUEUE_OVERFLOW, "QUEUE once emptied, OVERFLOW still set");

    write_okay(ADDRESS_QUEUE, 32'h0000_0000, 4'b1111);
    read_expect(ADDRESS_QUEUE, QUEUE_OVERFLOW, "QUEUE after writing 0");
    write_okay(ADDRESS_QUEUE, 32'hffff_feff, 4'b1111);
    read_expect(ADDRESS_QUEUE, QUEUE_OVERFLOW, "QUEUE after writing 1 to every other bit");
    write_okay(ADDRESS_QUEUE, QUEUE_OVERFLOW, 4'b1101);
    read_expect(ADDRESS_QUEUE, QUEUE_OVERFLOW, "QUEUE after writing OVERFLOW with its byte strobe off");
    write_okay(ADDRESS_QUEUE, QUEUE_OVERFLOW, 4'b0010);
    read_expect(ADDRESS_QUEUE, 32'h0, "QUEUE after clearing OVERFLOW");
    read_expect(ADDRESS_FRAMES, 32'(case_frames), "FRAMES after the queue was cleared");
  endtask

  // A frame is pushed after its last beat is loaded and before its first
  // output beat, which bounds the entries and OVERFLOW seen at any time.
  task automatic watch_queue();
    logic [31:0] data;
    int pushed_before;
    int loaded_after;
    int entries = 0;

    while (output_next < output_end) begin
      pushed_before = (output_next + FRAME_OUTPUT_BEATS - 1) / FRAME_OUTPUT_BEATS;
      read_value(ADDRESS_QUEUE, data);
      loaded_after = input_next / FRAME_INPUT_BEATS;
      if (data[2:0] < 3'(entries) || int'(data[2:0]) > loaded_after || data[2:0] > 3'd4)
        fail($sformatf("QUEUE %08h after %0d entries, with %0d frames loaded", data, entries, loaded_after));
      if (int'(data[2:0]) < (pushed_before < 4 ? pushed_before : 4))
        fail($sformatf("QUEUE %08h after %0d frames began to leave", data, pushed_before));
      if (data[8] && (data[2:0] != 3'd4 || loaded_after < 5))
        fail($sformatf("QUEUE %08h: OVERFLOW with %0d frames loaded", data, loaded_after));
      if ((data & ~(QUEUE_OVERFLOW | 32'h7)) != 0)
        fail($sformatf("QUEUE %08h has bits set outside its fields", data));
      entries = int'(data[2:0]);
      repeat (axil_delay(8) + 8) @(posedge ctrl_clk);
    end
  endtask

  // SEQUENCE AND COUNTER WRAP
  // The wrap case's one frame is sent over and over with no STATUS read, so
  // FRAMES and FAILS pass 255 and SEQUENCE wraps. The copies are clean after
  // two half-iterations, and the drain paces them at about 460 core cycles.
  localparam int WRAP_FRAMES = 258;

  task automatic test_wrap();
    logic [31:0] data;

    if (case_frames != 1 || case_input_beats != 1 || case_output_beats != FRAME_OUTPUT_BEATS)
      fail($sformatf("wrap case has %0d frames of %0d input beats; one frame of one beat is needed",
                     case_frames, case_input_beats));
    if (errors != 0)
      finish_run();
    for (int frame = 1; frame < WRAP_FRAMES; frame++)
      input_beats[frame] = input_beats[0];
    output_repeat = FRAME_OUTPUT_BEATS;
    cycle_limit = core_cycle + 40000 + 600 * WRAP_FRAMES;

    reset_both();
    configure();
    core_point(1);
    start_output(0, WRAP_FRAMES * FRAME_OUTPUT_BEATS, NO_LIMIT, 0);
    start_input(0, WRAP_FRAMES, 0);
    wait_streams();

    read_expect(ADDRESS_QUEUE, 32'h4 | QUEUE_OVERFLOW, "QUEUE after the wrap frames");
    check_totals(WRAP_FRAMES, WRAP_FRAMES * case_fails, WRAP_FRAMES * case_corrections, 1);
    for (int frame = WRAP_FRAMES - 4; frame < WRAP_FRAMES; frame++) begin
      read_value(ADDRESS_STATUS, data);
      compare_status(frame, data, {status_words[0][31:8], 8'(frame)});
    end
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS once the newest four were read");
    read_expect(ADDRESS_QUEUE, QUEUE_OVERFLOW, "QUEUE once emptied, OVERFLOW still set");
  endtask

  // CORE RESET
  // The stepped resets land every 16 core cycles over a whole half-iteration,
  // starting well after the frame's first read.
  localparam int RESET_PHASES = 10;
  localparam int RESET_DELAY = 150;            // core cycles after the frame's last beat
  localparam int RESET_PHASE_STEP = 16;

  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] kept_ctrl = case_ctrl ^ 32'h0000_0041;
    logic [1:0] response;
    bit answered;

    if (case_frames < 3)
      fail($sformatf("case %s has %0d frames; the reset runs need three", case_names[0], case_frames));
    reset_both();
    configure();
    core_point(1);

    // frame 2 half loaded, frame 0 back-pressured at beat 40
    start_output(0, 2 * FRAME_OUTPUT_BEATS, 40, 0);
    start_input(0, 2 * FRAME_INPUT_BEATS + FRAME_INPUT_BEATS / 2, 0);
    wait_queue_entries(2);
    read_value(ADDRESS_STATUS, data);
    check_status(0, data);
    write_okay(ADDRESS_CTRL, kept_ctrl, 4'b1111);
    read_value(ADDRESS_STATUS, data);
    check_status(1, data);
    if (!m_axis_tvalid || output_next != 40)
      fail($sformatf("output not held at beat 40 before the core reset (beat %0d, tvalid %b)", output_next, m_axis_tvalid));

    // status read in flight when the core enters reset
    fork
      axil_read(ADDRESS_STATUS, data, response, answered);
      begin
        @(posedge ctrl_clk iff (s_axil_arvalid && s_axil_arready));
        #(offset_ns);
        rst_n = 0;
      end
    join
    if (!answered || response != SLVERR || data != 0)
      fail($sformatf("status read as the core entered reset: answered %b, response %0d, data %08h; expected SLVERR and 0",
                     answered, response, data));

    // restart, with every port accessed from the first free cycle
    core_point(2);
    start_output(0, 2 * FRAME_OUTPUT_BEATS, NO_LIMIT, 0);
    start_input(0, FRAME_INPUT_BEATS - 1, 0);
    fork
      begin
        repeat (12) @(posedge ctrl_clk);
        axil_read(ADDRESS_ID, data, response, answered);
      end
      begin
        repeat (20) @(posedge ctrl_clk);
        #(offset_ns);
        rst_n = 1;
      end
    join
    if (!answered || response != OKAY || data != ID_VALUE)
      fail($sformatf("ID read across the end of a core reset: answered %b, response %0d, data %08h",
                     answered, response, data));

    read_expect(ADDRESS_STATUS, 32'h0, "STATUS after a core reset");
    read_expect(ADDRESS_QUEUE, 32'h0, "QUEUE after a core reset");
    read_expect(ADDRESS_CTRL, kept_ctrl, "CTRL through a core reset");
    read_expect(ADDRESS_FRAMES, 32'h0, "FRAMES after a core reset");
    read_expect(ADDRESS_FAILS, 32'h0, "FAILS after a core reset");
    read_expect(ADDRESS_CORRECTIONS, 32'h0, "CORRECTIONS after a core reset");
    read_expect(ADDRESS_PERF, 32'h0, "PERF after a core reset");
    write_okay(ADDRESS_CTRL, case_ctrl, 4'b1111);
    core_point(1);
    input_end = 2 * FRAME_INPUT_BEATS;

    fork
      poll_status(0, 2);
      wait_streams();
    join
    check_totals(2, failed_frames(0, 2), 0, 0);
    check_drained();

    // CTRL write in flight when the core enters reset
    write_okay(ADDRESS_CTRL, kept_ctrl, 4'b1111);
    fork
      axil_write(ADDRESS_CTRL, case_ctrl, 4'b1111, response, answered);
      begin
        @(posedge ctrl_clk iff (s_axil_awvalid && s_axil_awready));
        #(offset_ns);
        rst_n = 0;
      end
    join
    if (!answered || response != OKAY)
      fail($sformatf("CTRL write as the core entered reset: answered %b, response %0d; expected OKAY", answered, response));
    core_point(2);
    start_output(0, FRAME_OUTPUT_BEATS, NO_LIMIT, 0);
    start_input(0, FRAME_INPUT_BEATS, 0);
    fork
      begin
        repeat (12) @(posedge ctrl_clk);
        axil_read(ADDRESS_CTRL, data, response, answered);
      end
      begin
        repeat (16) @(posedge ctrl_clk);
        #(offset_ns);
        rst_n = 1;
      end
    join
    if (!answered || response != OKAY || data != case_ctrl)
      fail($sformatf("CTRL read across the end of a core reset: answered %b, response %0d, data %08h, expected %08h",
                     answered, response, data, case_ctrl));
    read_expect(ADDRESS_FRAMES, 32'h0, "FRAMES after the second core reset");

    fork
      poll_status(0, 1);
      wait_streams();
    join
    check_totals(1, failed_frames(0, 1), 0, 0);
    check_drained();

    // PERF write in flight when the core enters reset
    fork
      axil_write(ADDRESS_PERF, 32'h0, 4'b1111, response, answered);
      begin
        @(posedge ctrl_clk iff (s_axil_awvalid && s_axil_awready));
        #(offset_ns);
        rst_n = 0;
      end
    join
    if (!answered || response != SLVERR)
      fail($sformatf("PERF write as the core entered reset: answered %b, response %0d; expected SLVERR", answered, response));
    repeat (6) @(posedge ctrl_clk);
    #(offset_ns);
    rst_n = 1;
    read_expect(ADDRESS_FRAMES, 32'h0, "FRAMES after the third core reset");
    read_expect(ADDRESS_PERF, 32'h0, "PERF after the third core reset");
    read_expect(ADDRESS_CTRL, case_ctrl, "CTRL after the third core reset");

    // core resets stepped across a half-iteration of a decoding frame
    for (int step = 0; step < RESET_PHASES; step++) begin
      core_point(2);
      start_output(0, FRAME_OUTPUT_BEATS, NO_LIMIT, 0);
      start_input(0, FRAME_INPUT_BEATS, 0);
      wait (input_next >= input_end);
      core_point(RESET_DELAY + RESET_PHASE_STEP * step);
      rst_n = 0;
      repeat (5) @(posedge ctrl_clk);
      #(offset_ns);
      rst_n = 1;
    end

    core_point(2);
    start_output(0, FRAME_OUTPUT_BEATS, NO_LIMIT, 0);
    start_input(0, FRAME_INPUT_BEATS, 0);
    fork
      poll_status(0, 1);
      wait_streams();
    join
    check_totals(1, failed_frames(0, 1), 0, 0);
    check_drained();

    release_timing(1, 0);
    release_timing(1, 1);
  endtask

  // RESET RELEASE
  // Edges of each port's clock from a reset pin's rise to the first transfer
  // that was offered from the rise, in functional mode and in test mode, where
  // the reset synchronizers pass the pins straight through.
  localparam int RELEASE_BEAT_EDGES[2] = '{4, 2};
  localparam int CORE_RELEASE_ACCESS_EDGES[2] = '{5, 4};
  localparam int CTRL_RELEASE_ACCESS_EDGES[2] = '{6, 4};

  task automatic release_timing(input bit core, input bit control);
    for (int mode = 0; mode < 2; mode++) begin
      for (int phase = 0; phase < 2; phase++)
        release_edges(core, control, 1'(mode), 1'(phase));
    end

    core_point(1);
    rst_n = 0;
    ctrl_rst_n = 0;
    test_mode = 0;
    reset_both();
    read_expect(ADDRESS_ID, ID_VALUE, "ID after leaving test mode");
    check_drained();
  endtask

  // The pins fall just after a rising edge of ctrl_clk and rise in the first
  // or, with phase set, the second core cycle of a control cycle. An ID read
  // waits from the third control cycle of the reset, and rd_ready is counted
  // while the input is idle, so its first high edge is the first beat taken.
  task automatic release_edges(input bit core, input bit control, input bit mode, input bit phase);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int beat_edges;
    int access_edges;
    int expected_beat;
    int expected_access;
    string what;

    if (core && control)
      what = "core and control reset";
    else if (core)
      what = "core reset";
    else
      what = "control reset";
    what = $sformatf("%s, test_mode %b, release in core cycle %0d", what, mode, phase + 1);
    expected_beat = core ? RELEASE_BEAT_EDGES[mode] : 0;
    expected_access = control ? CTRL_RELEASE_ACCESS_EDGES[mode] : CORE_RELEASE_ACCESS_EDGES[mode];
    beat_edges = 0;
    access_edges = 0;

    @(posedge ctrl_clk);
    #(offset_ns);
    test_mode = mode;
    if (core)
      rst_n = 0;
    if (control)
      ctrl_rst_n = 0;
    fork
      begin
        repeat (2) @(posedge ctrl_clk);
        axil_read(ADDRESS_ID, data, response, answered);
      end
      begin
        repeat (6) @(posedge ctrl_clk);
        if (phase)
          @(posedge clk);
        #(offset_ns);
        rst_n = 1;
        ctrl_rst_n = 1;
        fork
          if (core) begin
            do begin
              @(posedge clk);
              beat_edges++;
            end while (!rd_ready && beat_edges < 100);
          end
          do begin
            @(posedge ctrl_clk);
            access_edges++;
          end while (!(s_axil_arvalid && s_axil_arready) && access_edges < 100);
        join
      end
    join
    $display("bench: %s: first beat at clk edge %0d, first access at ctrl_clk edge %0d", what, beat_edges, access_edges);
    if (beat_edges != expected_beat)
      fail($sformatf("%s: first beat taken at clk edge %0d after the release, expected %0d", what, beat_edges, expected_beat));
    if (access_edges != expected_access)
      fail($sformatf("%s: first access taken at ctrl_clk edge %0d after the release, expected %0d",
                     what, access_edges, expected_access));
    if (!answered || response != OKAY || data != ID_VALUE)
      fail($sformatf("ID read across the end of a %s: answered %b, response %0d, data %08h",
                     what, answered, response, data));
  endtask

  // CONTROL RESET
  task automatic test_reset_ctrl();
    logic [31:0] data;
    logic [31:0] perf;
    logic [1:0] response;
    logic [1:0] write_response;
    bit answered;
    bit write_answered;

    if (case_frames < 3)
      fail($sformatf("case %s has %0d frames; the reset runs need three", case_names[0], case_frames));
    reset_both();
    configure();
    write_okay(ADDRESS_PERF, 32'h0, 4'b1111);
    core_point(1);

    // frames 0 and 1 decoded, frame 2 loading, output back-pressured at beat 40
    start_output(0, case_output_beats, 40, 0);
    start_input(0, 2 * FRAME_INPUT_BEATS + FRAME_INPUT_BEATS / 2, 0);
    wait_queue_entries(2);
    read_value(ADDRESS_PERF, perf);
    if (perf == 0)
      fail("PERF is 0 after two decoded frames");
    write_okay(ADDRESS_CTRL, case_ctrl ^ 32'h0000_0041, 4'b1111);
    read_value(ADDRESS_STATUS, data);
    check_status(0, data);

    // read in flight when the control domain enters reset
    fork
      axil_read(ADDRESS_FRAMES, data, response, answered);
      begin
        @(posedge ctrl_clk iff (s_axil_arvalid && s_axil_arready));
        #(offset_ns);
        ctrl_rst_n = 0;
      end
    join
    if (answered)
      fail($sformatf("read answered %0d with %08h across a control reset; it must be abandoned", response, data));

    // write and read held across the release
    fork
      begin
        repeat (2) @(posedge ctrl_clk);
        axil_write(ADDRESS_QUEUE, QUEUE_OVERFLOW, 4'b1111, write_response, write_answered);
      end
      begin
        repeat (2) @(posedge ctrl_clk);
        axil_read(ADDRESS_CTRL, data, response, answered);
      end
      begin
        repeat (10) @(posedge ctrl_clk);
        #(offset_ns);
        ctrl_rst_n = 1;
      end
    join
    if (!write_answered || write_response != OKAY)
      fail($sformatf("QUEUE write across the end of a control reset: answered %b, response %0d",
                     write_answered, write_response));
    if (!answered || response != OKAY || data != CTRL_RESET)
      fail($sformatf("CTRL read across the end of a control reset: answered %b, response %0d, data %08h, expected %08h",
                     answered, response, data, CTRL_RESET));

    read_value(ADDRESS_STATUS, data);
    check_status(1, data);
    read_expect(ADDRESS_PERF, perf, "PERF through a control reset");
    read_expect(ADDRESS_FRAMES, 32'h2, "FRAMES through a control reset");
    read_expect(ADDRESS_QUEUE, 32'h0, "QUEUE through a control reset");
    read_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after a control reset");
    if (output_next != 40)
      fail($sformatf("output moved to beat %0d while held at beat 40", output_next));

    // frame 2 decodes with the reset CTRL, which the random case uses
    if (case_ctrl != CTRL_RESET)
      configure();

    core_point(1);
    output_ready_limit = NO_LIMIT;
    input_end = case_input_beats;
    fork
      poll_status(2, case_frames - 2);
      wait_streams();
    join
    check_totals(case_frames, case_fails, case_corrections, 1);
    check_drained();

    // control reset just after a firmware write
    read_value(ADDRESS_PERF, perf);
    write_okay(ADDRESS_CTRL, case_ctrl, 4'b1111);
    #(offset_ns);
    ctrl_rst_n = 0;
    fork
      begin
        repeat (2) @(posedge ctrl_clk);
        axil_read(ADDRESS_PERF, data, response, answered);
      end
      begin
        repeat (8) @(posedge ctrl_clk);
        #(offset_ns);
        ctrl_rst_n = 1;
      end
    join
    if (!answered || response != OKAY || data != perf)
      fail($sformatf("PERF read across the end of a control reset: answered %b, response %0d, data %08h, expected %08h",
                     answered, response, data, perf));
    read_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after the second control reset");
    check_totals(case_frames, case_fails, case_corrections, 1);
    check_drained();

    reset_inside_core_reset();
    core_reset_inside_reset();
    release_timing(0, 1);
  endtask

  // A read waits from the first control cycle after ctrl_rst_n rises, while
  // the core is still in reset, and must not be taken before the core is out.
  task automatic reset_inside_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    realtime answered_at;
    realtime core_released_at;

    core_point(1);
    rst_n = 0;
    repeat (4) @(posedge ctrl_clk);
    #(offset_ns);
    ctrl_rst_n = 0;
    fork
      begin
        repeat (2) @(posedge ctrl_clk);
        axil_read(ADDRESS_ID, data, response, answered);
        answered_at = $realtime;
      end
      begin
        repeat (6) @(posedge ctrl_clk);
        #(offset_ns);
        ctrl_rst_n = 1;
        repeat (16) @(posedge ctrl_clk);
        #(offset_ns);
        rst_n = 1;
        core_released_at = $realtime;
      end
    join
    if (!answered || response != OKAY || data != ID_VALUE || answered_at < core_released_at)
      fail($sformatf("ID read from the end of a control reset inside a core reset: answered %b at %0t, response %0d, data %08h; core released at %0t",
                     answered, answered_at, response, data, core_released_at));

    read_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after a control reset inside a core reset");
    read_expect(ADDRESS_FRAMES, 32'h0, "FRAMES after a control reset inside a core reset");
    write_okay(ADDRESS_PERF, 32'h0, 4'b1111);
    read_expect(ADDRESS_PERF, 32'h0, "PERF after a control reset inside a core reset");
    check_drained();
  endtask

  // Frame 1 is sent from the first core cycle after rst_n rises, and the
  // control domain stays in reset until the frame has started to decode, so it
  // decodes with the reset CTRL as the first frame after reset.
  task automatic core_reset_inside_reset();
    logic [31:0] data;

    core_point(1);
    ctrl_rst_n = 0;
    repeat (2) @(posedge ctrl_clk);
    #(offset_ns);
    rst_n = 0;
    start_output(FRAME_OUTPUT_BEATS, 2 * FRAME_OUTPUT_BEATS, NO_LIMIT, 0);
    start_input(FRAME_INPUT_BEATS, 2 * FRAME_INPUT_BEATS, 0);
    repeat (6) @(posedge ctrl_clk);
    #(offset_ns);
    rst_n = 1;
    repeat (200) @(posedge ctrl_clk);
    #(offset_ns);
    ctrl_rst_n = 1;

    data = '0;
    while (!data[31]) begin
      repeat (4) @(posedge ctrl_clk);
      read_value(ADDRESS_STATUS, data);
    end
    compare_status(1, data, {status_words[1][31:8], 8'h00});
    wait_streams();
    read_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after a core reset inside a control reset");
    check_totals(1, 32'(status_words[1][30]), 0, 0);
    check_drained();
  endtask

  // SEQUENCE
  initial begin
    string override;

    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    finished = 0;
    statuses_seen = 0;
    cycle_limit = 40000;
    rst_n = 0;
    ctrl_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    axil_random = 0;
    foreach (tlast_cycle[i])
      tlast_cycle[i] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    revision_b = $test$plusargs("revision=b");
    case (test_name)
      "backpressure": case_names = '{"random", "no_erase", "pads"};
      "reset_ctrl": case_names = '{"random"};
      "reset_core": case_names = '{"workload"};
      "erasures": case_names = '{"designed", "erasures", "no_erase", "threshold_max"};
      "zero_erasures": case_names = '{"zero_erasures", "guard"};
      default: case_names = '{test_name};
    endcase
    if ($value$plusargs("case=%s", override))
      case_names = '{override};
    $display("bench: test %s, seed %0d", test_name, seed);
    load_cases();

    case (test_name)
      "workload": begin
        run_case(0);
        report_workload();
      end
      "random", "bank_conflict", "erasures", "zero_erasures", "cut": begin
        run_case(0);
      end
      "pads": begin
        if ($test$plusargs("registers")) begin
          reset_both();
          check_registers_at_reset();
        end
        run_case(0);
        if ($test$plusargs("registers"))
          check_registers_after_traffic();
      end
      "backpressure": begin
        axil_random = 1;
        run_case(1);
        $display("bench: %0d stalled cycles, the longest %0d; inside rows, %0d beats in %0d cycles with tready high",
                 stall_cycles, longest_stall, row_beats, row_ready_cycles);
      end
      "overflow": test_overflow();
      "wrap": test_wrap();
      "reset_core": test_reset_core();
      "reset_ctrl": test_reset_ctrl();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_point(4);
    finish_run();
  end

endmodule
