`timescale 1ns/1ps

module hanoi_tb;

  localparam int CAPTURE_LATENCY = 7;
  localparam int REPORT_LATENCY = 2400;
  localparam int PROCESS_LIMIT = 2250;
  localparam int BURST_CYCLES = 2048;
  localparam int BIST_CYCLES = 61440;
  localparam int BIST_RUN_CYCLES = 61481;
  localparam int SYMBOL_WORDS = 2048;
  localparam int BLOCK_WORDS = 4 * SYMBOL_WORDS;
  localparam int FRAME_WORDS = 33;
  localparam int MAX_WORDS = 2 * BLOCK_WORDS;
  localparam int MAX_MARKS = 1024;
  localparam int MAX_ERRORS = 25;

  localparam real SMP_PERIOD = 500.0;
  localparam real SPI_HALF = 20.0;
  localparam real SPI_GAP = 100.0;
  localparam real SPI_AFTER_RESET = 200.0;
  localparam real SPI_LATEST = 60.0;

  // the smp_clk side leaves reset on smp_clk edges, so a transfer without a frame follows the
  // rst_n release and the stream starts on the next one, whose rising edge is the second after it
  localparam real SMP_AFTER_RESET = 500.0;

  // edge phases as fractions of core_clk after its rising edge
  localparam real SMP_PHASE = 0.3;
  localparam real SPI_PHASE = 0.75;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_THRESH = 7'h03;
  localparam logic [6:0] ADDR_PROC_CYCLES = 7'h04;
  localparam logic [6:0] ADDR_DROPPED = 7'h05;
  localparam logic [6:0] ADDR_BLOCKS = 7'h06;
  localparam logic [6:0] ADDR_BIST_FAIL = 7'h07;
  localparam logic [6:0] ADDR_DETECT = 7'h08;
  localparam logic [6:0] ADDR_SCRATCH = 7'h09;

  localparam logic [15:0] ID_VALUE = 16'hC0DE;
  localparam logic [15:0] THRESH_RESET = 16'h0010;

  localparam logic [15:0] CAP_RST = 16'h0001;
  localparam logic [15:0] DP_RST = 16'h0002;
  localparam logic [15:0] BIST_START = 16'h0004;

  localparam logic [15:0] BIST_BUSY = 16'h0001;
  localparam logic [15:0] BIST_DONE = 16'h0002;
  localparam logic [15:0] BIST_PASS = 16'h0004;
  localparam logic [15:0] BIST_REFUSED = 16'h0008;
  localparam logic [15:0] FRAME_ERR = 16'h0010;
  localparam logic [15:0] SAT = 16'h0020;

  typedef logic [FRAME_WORDS-1:0][15:0] frame_t;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic smp_clk = 1'b0;
  logic [11:0] smp_data = '0;
  logic smp_frame = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire spi_miso;
  wire rpt_clk;
  wire [15:0] rpt_data;
  wire rpt_valid;
  wire [3:0] scan_out;

  hanoi dut (
    .core_clk (core_clk),
    .rst_n (rst_n),
    .spi_sck (spi_sck),
    .spi_csn (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .smp_clk (smp_clk),
    .smp_data (smp_data),
    .smp_frame (smp_frame),
    .rpt_clk (rpt_clk),
    .rpt_data (rpt_data),
    .rpt_valid (rpt_valid),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  int errors = 0;
  string test_name = "";

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks and time

  real core_period = 10.0;
  bit core_clk_held = 1'b0;

  // a held clock skips whole periods, so later edges stay on the same grid
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = !core_clk_held;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  function automatic real phase_time(input real t, input real phase);
    real k;
    k = $ceil((t - core_period / 2.0 - phase * core_period) / core_period);
    return core_period / 2.0 + (k + phase) * core_period;
  endfunction

  function automatic real next_core_edge(input real t);
    real k;
    k = $floor((t - core_period / 2.0) / core_period) + 1.0;
    return core_period / 2.0 + k * core_period;
  endfunction

  function automatic real buffering_edge(input real fall);
    return next_core_edge(fall) + CAPTURE_LATENCY * core_period;
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_cycles(input int cycles);
    #(cycles * core_period);
  endtask

  // sample source

  logic [31:0] stim_mem [MAX_WORDS];
  logic [31:0] expect_mem [2 * FRAME_WORDS];
  logic [31:0] thresh_mem [1];
  int stim_words;
  frame_t case_frame;
  logic [15:0] case_thresh;

  logic [24:0] stream_words[$];
  int stream_marks[$];
  real mark_fall [MAX_MARKS];
  int marks_queued = 0;
  int marks_sent = 0;
  bit filler = 1'b0;
  int words_sent = 0;
  real last_fall = 0.0;
  real slot_origin = 0.0;
  int smp_shift = 0;

  // each slot puts I and smp_frame on the bus a quarter period before the rising edge and Q a
  // quarter period before the falling edge; both edges sit at SMP_PHASE after a core_clk edge, and
  // smp_shift moves them by whole core cycles to give E_buf the other parity
  initial begin : sample_source
    logic [24:0] word;
    int mark;
    @(posedge core_clk);
    #(($ceil(SMP_PERIOD / 4.0 / core_period) + smp_shift) * core_period + SMP_PHASE * core_period - SMP_PERIOD / 4.0);
    slot_origin = $realtime;
    forever begin
      if (stream_words.size() > 0 || filler) begin
        word = '0;
        mark = -1;
        if (stream_words.size() > 0) begin
          word = stream_words.pop_front();
          mark = stream_marks.pop_front();
        end
        smp_frame = word[24];
        smp_data = word[23:12];
        #(SMP_PERIOD / 4.0) smp_clk = 1'b1;
        #(SMP_PERIOD / 4.0) smp_data = word[11:0];
        #(SMP_PERIOD / 4.0) smp_clk = 1'b0;
        last_fall = $realtime;
        words_sent++;
        if (mark >= 0) begin
          mark_fall[mark] = $realtime;
          marks_sent = mark + 1;
        end
        #(SMP_PERIOD / 4.0);
      end else begin
        if (!test_mode) begin
          smp_frame = 1'b0;
          smp_data = '0;
        end
        #(SMP_PERIOD);
      end
    end
  end

  function automatic int queue_word(input logic [24:0] word, input bit marked);
    stream_words.push_back(word);
    if (!marked) begin
      stream_marks.push_back(-1);
      return -1;
    end
    stream_marks.push_back(marks_queued);
    marks_queued++;
    return marks_queued - 1;
  endfunction

  function automatic int queue_words(input int first, input int count, input bit mark_last);
    int mark = -1;
    for (int i = 0; i < count; i++)
      mark = queue_word(stim_mem[first + i][24:0], mark_last && i == count - 1);
    return mark;
  endfunction

  // whole symbols of the loaded case, each marked on its last word; returns the first mark
  function automatic int queue_symbols(input int first_symbol, input int symbols);
    int first_mark = marks_queued;
    for (int s = 0; s < symbols; s++)
      void'(queue_words((first_symbol + s) * SYMBOL_WORDS, SYMBOL_WORDS, 1'b1));
    return first_mark;
  endfunction

  function automatic void flush_stream();
    stream_words.delete();
    stream_marks.delete();
  endfunction

  task automatic wait_mark(input int mark, output real fall);
    while (marks_sent <= mark) @(marks_sent);
    fall = mark_fall[mark];
  endtask

  // stops the filler so that words queued next go out from the first slot whose rising smp_clk
  // edge is at or after earliest
  task automatic open_stream(input real earliest);
    real slot;
    slot = slot_origin + $ceil((earliest - SMP_PERIOD / 4.0 - slot_origin) / SMP_PERIOD) * SMP_PERIOD;
    if (slot - SMP_PERIOD / 2.0 < $realtime) fail("stream start planned too late");
    wait_until(slot - SMP_PERIOD / 2.0);
    filler = 1'b0;
  endtask

  task automatic load_case(input string name);
    int expect_words;
    foreach (stim_mem[i]) stim_mem[i] = '1;
    foreach (expect_mem[i]) expect_mem[i] = '1;
    thresh_mem[0] = '1;
    $readmemh({"tests/cases/", name, "/stim.hex"}, stim_mem);
    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_mem);
    $readmemh({"tests/cases/", name, "/thresh.hex"}, thresh_mem);
    stim_words = 0;
    while (stim_words < MAX_WORDS && stim_mem[stim_words] != '1) stim_words++;
    expect_words = 0;
    while (expect_words < 2 * FRAME_WORDS && expect_mem[expect_words] != '1) expect_words++;
    if (stim_words < BLOCK_WORDS || stim_mem[0][24] !== 1'b1)
      fail($sformatf("case %s: stim.hex holds %0d words or does not start with a frame", name, stim_words));
    if (expect_words != FRAME_WORDS)
      fail($sformatf("case %s: expect.hex holds %0d words, not one frame", name, expect_words));
    if (thresh_mem[0] > 32'hFF)
      fail($sformatf("case %s: thresh.hex is missing or out of range", name));
    for (int w = 0; w < FRAME_WORDS; w++) case_frame[w] = expect_mem[w][15:0];
    case_thresh = {8'h00, thresh_mem[0][7:0]};
  endtask

  // resets

  bit reset_acted = 1'b0;
  real reset_rise = 0.0;

  // rst_n rises just after a falling smp_clk edge, so the stream opened at SMP_AFTER_RESET
  // starts on the second transfer after it
  task automatic release_after_fall();
    int count;
    count = words_sent;
    while (words_sent <= count) @(words_sent);
    wait_until(phase_time(last_fall + 10.0, SPI_PHASE));
    rst_n = 1'b1;
    reset_rise = $realtime;
  endtask

  // rst_n starts high and falls once the reset synchronizers and the SPI frame clear have let go,
  // with spi_csn low, so that every reset net falls. Verilator applies an asynchronous reset only
  // on its falling edge, and spi_sck and the gated clocks do not run in reset.
  task automatic power_on();
    filler = 1'b1;
    wait_until(phase_time(6.0 * core_period, SPI_PHASE));
    spi_csn = 1'b0;
    wait_cycles(1);
    rst_n = 1'b0;
    spi_csn = 1'b1;
    wait_cycles(3);
    reset_acted = 1'b1;
    while (words_sent < 3) @(words_sent);
    release_after_fall();
  endtask

  function automatic real first_frame_edge24();
    return reset_rise + SPI_AFTER_RESET + 47.0 * SPI_HALF;
  endfunction

  // spi master

  real csn_rise = -1.0e6;
  int spi_edges = 0;
  real spi_rise_time [64];

  task automatic spi_frame(input logic [63:0] bits, input int edges, input bit read_data,
                           input real start_at, input real tail, output logic [15:0] data);
    real start;
    start = start_at;
    data = '0;
    if (start < $realtime) start = $realtime;
    if (start < csn_rise + SPI_GAP) start = csn_rise + SPI_GAP;
    wait_until(phase_time(start, SPI_PHASE));
    spi_edges = 0;
    spi_mosi = bits[63];
    spi_csn = 1'b0;
    for (int e = 1; e <= edges; e++) begin
      if (e > 1) begin
        #(SPI_HALF / 2.0) spi_mosi = bits[64 - e];
        #(SPI_HALF / 2.0);
      end else begin
        #(SPI_HALF);
      end
      if (read_data && e >= 17 && e <= 32)
        data = {data[14:0], spi_miso};
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b before rising spi_sck edge %0d", spi_miso, e));
      spi_sck = 1'b1;
      spi_edges = e;
      spi_rise_time[e] = $realtime;
      #(SPI_HALF) spi_sck = 1'b0;
    end
    #(tail);
    if (spi_miso !== 1'b0) fail($sformatf("spi_miso is %b after the last spi_sck edge", spi_miso));
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    csn_rise = $realtime;
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_frame({1'b1, address, value, 40'h0}, 24, 1'b0, 0.0, SPI_HALF, unused);
  endtask

  // rising edge 24, where the write is requested, comes at when or up to one core period later
  task automatic reg_write_at(input logic [6:0] address, input logic [15:0] value, input real when);
    logic [15:0] unused;
    spi_frame({1'b1, address, value, 40'h0}, 24, 1'b0, when - 47.0 * SPI_HALF, SPI_HALF, unused);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame({1'b0, address, 56'h0}, 32, 1'b1, 0.0, SPI_HALF, value);
  endtask

  task automatic reg_read_at(input logic [6:0] address, input real when, output logic [15:0] value);
    spi_frame({1'b0, address, 56'h0}, 32, 1'b1, when - 15.0 * SPI_HALF, SPI_HALF, value);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
  endtask

  // report receiver and output rules

  bit abort_allowed = 1'b0;
  real report_change = -1.0e6;
  real report_rise = -1.0e6;
  bit report_running = 1'b0;
  int report_edges;
  int report_count;
  bit report_shape_ok;
  real report_start;
  real report_valid_rise;
  frame_t report_words;

  frame_t got_words[$];
  int got_count[$];
  bit got_complete[$];
  real got_start[$];
  real got_valid_rise[$];

  always @(rpt_data or rpt_valid) begin
    report_change = $realtime;
    if (reset_acted && !test_mode && report_running && $realtime == report_rise)
      fail("rpt_data or rpt_valid changed at a rising rpt_clk edge");
  end

  always @(posedge rpt_clk) begin
    if (reset_acted && !test_mode) begin
      if (!report_running) begin
        report_running = 1'b1;
        report_start = $realtime;
        report_edges = 0;
        report_count = 0;
        report_shape_ok = 1'b1;
        report_words = '0;
        report_valid_rise = -1.0;
      end else if ($realtime - report_rise > 2.0 * core_period + 0.001 ||
                   $realtime - report_rise < 2.0 * core_period - 0.001) begin
        fail($sformatf("rpt_clk period %0.3f ns", $realtime - report_rise));
      end
      if ($realtime - report_change < core_period - 0.001)
        fail($sformatf("rpt_data or rpt_valid changed %0.3f ns before a rising rpt_clk edge",
                       $realtime - report_change));
      if (rpt_valid !== (report_edges >= 2 && report_edges < 2 + FRAME_WORDS))
        report_shape_ok = 1'b0;
      if (rpt_valid === 1'b1 && report_count < FRAME_WORDS) begin
        report_words[report_count] = rpt_data;
        report_count++;
      end
      report_edges++;
      report_rise = $realtime;
    end
  end

  always @(spi_miso) begin
    if (reset_acted && spi_sck === 1'b1) fail("spi_miso changed while spi_sck is high");
  end

  // spi_csn reaches spi_miso only through the clear of the MISO register, which must already be 0
  // when the falling spi_csn releases it, so this is checked at the edge and just after it
  always @(negedge spi_csn) begin
    if (reset_acted && spi_miso !== 1'b0) fail($sformatf("spi_miso is %b as spi_csn falls", spi_miso));
    #0.001;
    if (reset_acted && spi_miso !== 1'b0) fail($sformatf("spi_miso is %b after spi_csn fell", spi_miso));
  end

  always @(negedge rpt_clk) begin
    if (reset_acted && !test_mode && report_running && !abort_allowed &&
        ($realtime - report_rise > core_period + 0.001 || $realtime - report_rise < core_period - 0.001))
      fail($sformatf("rpt_clk high for %0.3f ns", $realtime - report_rise));
  end

  always @(posedge rpt_valid) begin
    if (reset_acted && !test_mode) begin
      if (!report_running) fail("rpt_valid rose while rpt_clk is stopped");
      else if (report_valid_rise < 0.0) report_valid_rise = $realtime;
    end
  end

  // a frame ends when rpt_clk has not risen for more than one period
  initial begin : report_closer
    forever begin
      while (!report_running) @(report_running);
      while ($realtime - report_rise <= 2.5 * core_period) #(core_period);
      report_running = 1'b0;
      got_words.push_back(report_words);
      got_count.push_back(report_count);
      got_complete.push_back(report_shape_ok && report_edges == FRAME_WORDS + 4);
      got_start.push_back(report_start);
      got_valid_rise.push_back(report_valid_rise);
      if (!abort_allowed && !(report_shape_ok && report_edges == FRAME_WORDS + 4))
        fail($sformatf("rpt_clk ran %0d periods with %0d valid words, expected 2 idle, %0d words, 2 idle",
                       report_edges, report_count, FRAME_WORDS));
      if (abort_allowed && !(report_shape_ok && report_edges == report_count + 2) &&
          !(report_shape_ok && report_edges == FRAME_WORDS + 4))
        fail($sformatf("aborted frame: rpt_clk ran %0d periods with %0d valid words", report_edges, report_count));
      if (rpt_valid !== 1'b0) fail("rpt_valid high after rpt_clk stopped");
    end
  end

  // checked 1 ps after a change, once the outputs of one time step have settled
  always @(rpt_clk or rpt_valid or rpt_data or spi_miso or spi_csn) begin
    #0.001;
    if (reset_acted) begin
      if ($isunknown({rpt_clk, rpt_valid, rpt_data, spi_miso}))
        fail("report outputs or spi_miso unknown");
      if (rpt_valid === 1'b0 && rpt_data !== 16'h0000)
        fail($sformatf("rpt_data is 0x%04h while rpt_valid is low", rpt_data));
      if (spi_csn === 1'b1 && spi_miso !== 1'b0 && !test_mode)
        fail("spi_miso high while spi_csn is high");
    end
  end

  // in test mode the report registers and the rpt_clk divider all move on rising core_clk edges
  function automatic bit at_core_rise(input real t);
    real cycles;
    cycles = (t - core_period / 2.0) / core_period;
    cycles = cycles - $floor(cycles + 0.5);
    return cycles < 1.0e-6 && cycles > -1.0e-6;
  endfunction

  always @(rpt_clk or rpt_valid or rpt_data) begin
    if (reset_acted && test_mode && rst_n === 1'b1 && !at_core_rise($realtime))
      fail($sformatf("report outputs changed between rising core_clk edges in test mode (rpt_clk %b)", rpt_clk));
  end

  task automatic expect_outputs_low(input string what);
    if (rpt_clk !== 1'b0 || rpt_valid !== 1'b0 || rpt_data !== 16'h0000)
      fail($sformatf("%s: report outputs not low (rpt_clk %b, rpt_valid %b, rpt_data 0x%04h)",
                     what, rpt_clk, rpt_valid, rpt_data));
  endtask

  // report checks

  int last_latency = -1;

  function automatic frame_t with_header(input frame_t frame, input int count);
    frame_t result;
    result = frame;
    result[0] = {4'hA, count[11:0]};
    return result;
  endfunction

  function automatic logic [15:0] detect_flags(input frame_t frame);
    logic [15:0] flags;
    for (int c = 0; c < 16; c++) flags[c] = frame[1 + 2 * c][15];
    return flags;
  endfunction

  function automatic bit any_sat(input frame_t frame);
    for (int c = 0; c < 16; c++)
      if (frame[1 + 2 * c][0]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic take_report(input real buffering, input string what, output bit found, output frame_t words,
                             output int count, output bit complete, output real start, output real valid_rise);
    wait_until(buffering + (REPORT_LATENCY + 2 * FRAME_WORDS + 8) * core_period);
    found = got_words.size() > 0;
    if (!found) begin
      fail($sformatf("%s: no report frame", what));
      return;
    end
    words = got_words.pop_front();
    count = got_count.pop_front();
    complete = got_complete.pop_front();
    start = got_start.pop_front();
    valid_rise = got_valid_rise.pop_front();
  endtask

  task automatic check_frame_start(input real buffering, input real start, input real valid_rise, input string what);
    int latency;
    latency = $rtoi($floor((valid_rise - buffering) / core_period + 0.001));
    last_latency = latency;
    if (latency != REPORT_LATENCY)
      fail($sformatf("%s: rpt_valid rose %0d cycles after buffering at %0.1f ns, expected %0d",
                     what, latency, buffering, REPORT_LATENCY));
    if (start < buffering + (REPORT_LATENCY - 2.5) * core_period - 0.001 ||
        start > buffering + (REPORT_LATENCY - 2.5) * core_period + 0.001)
      fail($sformatf("%s: rpt_clk started at %0.1f ns, expected %0.1f ns", what, start,
                     buffering + (REPORT_LATENCY - 2.5) * core_period));
  endtask

  task automatic expect_report(input real buffering, input frame_t expected, input string what);
    bit found;
    frame_t words;
    int count;
    bit complete;
    real start;
    real valid_rise;
    int mismatches = 0;
    take_report(buffering, what, found, words, count, complete, start, valid_rise);
    if (!found) return;
    if (!complete) fail($sformatf("%s: report frame incomplete (%0d words)", what, count));
    check_frame_start(buffering, start, valid_rise, what);
    for (int w = 0; w < FRAME_WORDS; w++) begin
      if (words[w] !== expected[w]) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%s: report word %0d is 0x%04h, expected 0x%04h", what, w, words[w], expected[w]));
      end
    end
  endtask

  // the frame must stop early, with the words before the reset as expected
  task automatic expect_aborted_report(input real buffering, input frame_t expected, input string what);
    bit found;
    frame_t words;
    int count;
    bit complete;
    real start;
    real valid_rise;
    take_report(buffering, what, found, words, count, complete, start, valid_rise);
    if (!found) return;
    check_frame_start(buffering, start, valid_rise, what);
    if (complete || count >= FRAME_WORDS)
      fail($sformatf("%s: report frame was not aborted", what));
    if (count == 0)
      fail($sformatf("%s: reset came before the first report word", what));
    for (int w = 0; w < count && w < FRAME_WORDS; w++)
      if (words[w] !== expected[w])
        fail($sformatf("%s: report word %0d before the abort is 0x%04h, expected 0x%04h",
                       what, w, words[w], expected[w]));
  endtask

  task automatic expect_no_report(input string what);
    if (report_running) fail($sformatf("%s: report frame in progress", what));
    if (got_words.size() != 0) begin
      fail($sformatf("%s: %0d unexpected report frame(s)", what, got_words.size()));
      got_words.delete();
      got_count.delete();
      got_complete.delete();
      got_start.delete();
      got_valid_rise.delete();
    end
  endtask

  task automatic check_block_registers(input frame_t expected, input int blocks, input string what);
    logic [15:0] cycles;
    reg_expect(ADDR_DETECT, detect_flags(expected), {what, ", DETECT"});
    reg_expect(ADDR_BLOCKS, {4'h0, blocks[11:0]}, {what, ", BLOCKS"});
    reg_read(ADDR_PROC_CYCLES, cycles);
    if (cycles > PROCESS_LIMIT || cycles < BURST_CYCLES)
      fail($sformatf("%s: PROC_CYCLES is %0d, expected %0d to %0d", what, cycles, BURST_CYCLES, PROCESS_LIMIT));
  endtask

  task automatic expect_block(input int first_mark, input frame_t expected, input int count, input string what,
                              output real buffering);
    real fall;
    wait_mark(first_mark + 3, fall);
    buffering = buffering_edge(fall);
    expect_report(buffering, with_header(expected, count), what);
  endtask

  // runs

  task automatic test_workload();
    int first;
    real fall;
    real symbol2;
    real buffering;
    logic [15:0] cycles;
    logic [15:0] dropped;
    load_case("workload");
    power_on();
    fork
      reg_write_at(ADDR_THRESH, case_thresh, first_frame_edge24());
      begin
        open_stream(reset_rise + SMP_AFTER_RESET);
        first = queue_symbols(0, 4);
        void'(queue_words(BLOCK_WORDS, stim_words - BLOCK_WORDS, 1'b0));
      end
    join
    reg_expect(ADDR_ID, ID_VALUE, "workload");
    reg_expect(ADDR_THRESH, case_thresh, "workload");

    wait_mark(first + 2, fall);
    symbol2 = buffering_edge(fall);
    expect_block(first, case_frame, 0, "workload block", buffering);

    reg_read(ADDR_PROC_CYCLES, cycles);
    if (cycles > PROCESS_LIMIT || cycles < BURST_CYCLES)
      fail($sformatf("PROC_CYCLES is %0d, expected %0d to %0d", cycles, BURST_CYCLES, PROCESS_LIMIT));
    reg_expect(ADDR_STATUS, any_sat(case_frame) ? SAT : 16'h0000, "workload STATUS");
    reg_expect(ADDR_DETECT, detect_flags(case_frame), "workload DETECT");
    reg_expect(ADDR_BLOCKS, 16'h0001, "workload BLOCKS");
    while (stream_words.size() != 0) #(SMP_PERIOD);
    wait_cycles(100);
    reg_read(ADDR_DROPPED, dropped);
    if (dropped != 0) fail($sformatf("DROPPED is %0d after the workload", dropped));

    $display("FIGURE processing_cycles %0d", cycles);
    $display("FIGURE report_latency_cycles %0d", last_latency);
    $display("FIGURE dropped_samples %0d", dropped);
    $display("FIGURE peak_start_ns %0d", $rtoi(buffering));
    $display("FIGURE peak_end_ns %0d", $rtoi(buffering + PROCESS_LIMIT * core_period));
    $display("FIGURE sym2_start_ns %0d", $rtoi(symbol2));
    $display("FIGURE sym2_end_ns %0d", $rtoi(symbol2 + PROCESS_LIMIT * core_period));
  endtask

  task automatic test_case(input string name);
    int first;
    real fall;
    real buffering;
    logic [15:0] value;
    logic [6:0] address;
    load_case(name);
    power_on();
    fork
      reg_write_at(ADDR_THRESH, case_thresh, first_frame_edge24());
      begin
        open_stream(reset_rise + SMP_AFTER_RESET);
        first = queue_symbols(0, 4);
      end
    join
    reg_expect(ADDR_THRESH, case_thresh, name);

    // DETECT (tone, tones, ties) or BLOCKS (noise) read in the frame, before word 32 is launched at E_buf + 2464
    address = (name == "noise") ? ADDR_BLOCKS : ADDR_DETECT;
    wait_mark(first + 3, fall);
    buffering = buffering_edge(fall);
    reg_read_at(address, buffering + (REPORT_LATENCY + 30) * core_period, value);
    if (spi_rise_time[8] + SPI_LATEST >= buffering + (REPORT_LATENCY + 2 * (FRAME_WORDS - 1)) * core_period)
      fail("register read in the frame planned too late");
    if (value !== 16'h0000)
      fail($sformatf("%s: register 0x%02h is 0x%04h in the frame, before word 32", name, address, value));
    expect_report(buffering, with_header(case_frame, 0), {name, " block"});
    check_block_registers(case_frame, 1, name);
    reg_expect(ADDR_STATUS, any_sat(case_frame) ? SAT : 16'h0000, {name, " STATUS"});
    reg_expect(ADDR_DROPPED, 16'h0000, {name, " DROPPED"});
  endtask

  // the t + 1 value is written in the first block's symbol-3 burst, after THRESH was sampled for
  // that block and before the second block's
  task automatic test_threshold();
    int first_high;
    int first_low;
    real fall;
    real buffering;
    frame_t frame_high;
    frame_t frame_low;
    logic [15:0] thresh_high;
    logic [15:0] thresh_low;
    load_case("threshold_lo");
    frame_low = case_frame;
    thresh_low = case_thresh;
    load_case("threshold_hi");
    frame_high = case_frame;
    thresh_high = case_thresh;
    if (thresh_low != thresh_high + 1)
      fail($sformatf("threshold cases use THRESH %0d and %0d", thresh_high, thresh_low));
    if (detect_flags(frame_high) == detect_flags(frame_low))
      fail("threshold cases do not differ in their detect flags");
    power_on();
    fork
      reg_write_at(ADDR_THRESH, thresh_high, first_frame_edge24());
      begin
        open_stream(reset_rise + SMP_AFTER_RESET);
        first_high = queue_symbols(0, 4);
        load_case("threshold_lo");
        first_low = queue_symbols(0, 4);
      end
    join

    wait_mark(first_high + 3, fall);
    buffering = buffering_edge(fall);
    reg_write_at(ADDR_THRESH, thresh_low, buffering + 200.0 * core_period);
    expect_report(buffering, with_header(frame_high, 0), "THRESH t block");
    check_block_registers(frame_high, 1, "THRESH t");
    expect_block(first_low, frame_low, 1, "THRESH t+1 block", buffering);
    check_block_registers(frame_low, 2, "THRESH t+1");
    reg_expect(ADDR_DROPPED, 16'h0000, "threshold DROPPED");
  endtask

  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] pattern;
    int count;
    real fall;
    int expected;
    power_on();
    filler = 1'b0;

    // first frame after reset
    spi_frame({1'b0, ADDR_ID, 56'h0}, 32, 1'b1, reset_rise + SPI_AFTER_RESET, SPI_HALF, value);
    if (value !== ID_VALUE) fail($sformatf("first frame after reset read ID 0x%04h", value));

    // reset values
    reg_expect(ADDR_CTRL, 16'h0000, "CTRL reset");
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS reset");
    reg_expect(ADDR_THRESH, THRESH_RESET, "THRESH reset");
    reg_expect(ADDR_PROC_CYCLES, 16'h0000, "PROC_CYCLES reset");
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED reset");
    reg_expect(ADDR_BLOCKS, 16'h0000, "BLOCKS reset");
    reg_expect(ADDR_BIST_FAIL, 16'h0000, "BIST_FAIL reset");
    reg_expect(ADDR_DETECT, 16'h0000, "DETECT reset");
    reg_expect(ADDR_SCRATCH, 16'h0000, "SCRATCH reset");
    reg_expect(7'h0A, 16'h0000, "unused address");
    reg_expect(7'h7F, 16'h0000, "unused address");

    // read-write registers
    for (int i = 0; i < 20; i++) begin
      case (i)
        0: pattern = 16'hFFFF;
        1: pattern = 16'h0000;
        2: pattern = 16'hA5A5;
        3: pattern = 16'h5A5A;
        default: pattern = 16'h0001 << (i - 4);
      endcase
      reg_write(ADDR_SCRATCH, pattern);
      reg_expect(ADDR_SCRATCH, pattern, "SCRATCH pattern");
    end
    for (int i = 0; i < 5; i++) begin
      case (i)
        0: pattern = 16'h00FF;
        1: pattern = 16'h0000;
        2: pattern = 16'hFFA5;
        3: pattern = 16'h005A;
        default: pattern = THRESH_RESET;
      endcase
      reg_write(ADDR_THRESH, pattern);
      reg_expect(ADDR_THRESH, pattern & 16'h00FF, "THRESH pattern");
    end
    reg_write(ADDR_CTRL, CAP_RST);
    reg_expect(ADDR_CTRL, CAP_RST, "CTRL pattern");
    reg_write(ADDR_CTRL, DP_RST);
    reg_expect(ADDR_CTRL, DP_RST, "CTRL pattern");
    reg_write(ADDR_CTRL, 16'hFFFB);
    reg_expect(ADDR_CTRL, CAP_RST | DP_RST, "CTRL pattern");
    reg_write(ADDR_CTRL, 16'h0000);
    reg_expect(ADDR_CTRL, 16'h0000, "CTRL pattern");
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after CTRL patterns");

    // read-only registers and unused addresses ignore writes
    reg_write(ADDR_SCRATCH, 16'h1234);
    reg_write(ADDR_THRESH, 16'h0042);
    reg_write(ADDR_ID, 16'hFFFF);
    reg_write(ADDR_STATUS, 16'hFFFF);
    reg_write(ADDR_PROC_CYCLES, 16'hFFFF);
    reg_write(ADDR_DROPPED, 16'hFFFF);
    reg_write(ADDR_BLOCKS, 16'hFFFF);
    reg_write(ADDR_BIST_FAIL, 16'hFFFF);
    reg_write(ADDR_DETECT, 16'hFFFF);
    reg_write(7'h0A, 16'hFFFF);
    reg_write(7'h19, 16'hFFFF);
    reg_write(7'h49, 16'hFFFF);
    reg_write(7'h43, 16'hFFFF);
    reg_write(7'h41, 16'hFFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after write");
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after write");
    reg_expect(ADDR_PROC_CYCLES, 16'h0000, "PROC_CYCLES after write");
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED after write");
    reg_expect(ADDR_BLOCKS, 16'h0000, "BLOCKS after write");
    reg_expect(ADDR_BIST_FAIL, 16'h0000, "BIST_FAIL after write");
    reg_expect(ADDR_DETECT, 16'h0000, "DETECT after write");
    reg_expect(7'h0A, 16'h0000, "unused address after write");
    reg_expect(7'h49, 16'h0000, "unused address after write");
    reg_expect(ADDR_SCRATCH, 16'h1234, "SCRATCH after writes elsewhere");
    reg_expect(ADDR_THRESH, 16'h0042, "THRESH after writes elsewhere");
    reg_expect(ADDR_CTRL, 16'h0000, "CTRL after writes elsewhere");

    // frames ended early write nothing, and the next frame is served
    spi_frame({1'b1, ADDR_SCRATCH, 16'hDEAD, 40'h0}, 23, 1'b0, 0.0, SPI_HALF, value);
    reg_expect(ADDR_SCRATCH, 16'h1234, "write frame ended after 23 edges");
    spi_frame({1'b1, ADDR_SCRATCH, 16'hBEEF, 40'h0}, 9, 1'b0, 0.0, SPI_HALF, value);
    spi_frame({1'b1, ADDR_SCRATCH, 16'h0F0F, 40'h0}, 24, 1'b0, 0.0, SPI_HALF, value);
    reg_expect(ADDR_SCRATCH, 16'h0F0F, "first write after a frame ended early");
    spi_frame({1'b0, ADDR_THRESH, 56'h0}, 20, 1'b1, 0.0, SPI_HALF, value);
    reg_expect(ADDR_THRESH, 16'h0042, "first read after a read ended early");
    spi_frame({1'b1, ADDR_THRESH, 16'h0077, 40'h0}, 40, 1'b0, 0.0, SPI_HALF, value);
    reg_expect(ADDR_THRESH, 16'h0077, "write frame with edges after 24");

    // spi_csn raised right after the last falling edge of a write
    spi_frame({1'b1, ADDR_SCRATCH, 16'h3C3C, 40'h0}, 24, 1'b0, 0.0, 1.0, value);
    reg_expect(ADDR_SCRATCH, 16'h3C3C, "write with spi_csn raised right after the last edge");
    reg_expect(ADDR_THRESH, 16'h0077, "THRESH after a write with spi_csn raised early");
    reg_expect(ADDR_CTRL, 16'h0000, "CTRL after a write with spi_csn raised early");
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED after a write with spi_csn raised early");

    // a second write would clear DROPPED again, so the count while every word is dropped shows that
    // the clear happened once; requests sit 200 ns after a falling smp_clk edge, clear of the cycles
    // in which a word is counted
    filler = 1'b1;
    count = words_sent;
    while (words_sent <= count + 4) @(words_sent);
    fall = last_fall;
    spi_frame({1'b1, ADDR_DROPPED, 16'h0000, 40'h0}, 24, 1'b0,
              fall + 2.0 * SMP_PERIOD + 200.0 - 47.0 * SPI_HALF, 1.0, value);
    count = $rtoi($floor((spi_rise_time[24] - fall) / SMP_PERIOD));
    reg_read_at(ADDR_DROPPED, fall + 12.0 * SMP_PERIOD + 200.0, value);
    expected = $rtoi($floor((spi_rise_time[8] - fall) / SMP_PERIOD)) - count;
    if (value != expected)
      fail($sformatf("DROPPED is %0d after a clear with spi_csn raised early, expected %0d", value, expected));
    filler = 1'b0;

    // rst_n pulsed in a read frame; the rest of the frame carries a write to SCRATCH
    reg_write(ADDR_SCRATCH, 16'h4444);
    reg_write(ADDR_THRESH, 16'h0055);
    fork
      spi_frame({1'b0, ADDR_THRESH, 4'h0, 1'b1, ADDR_SCRATCH, 16'hBEEF, 28'h0}, 36, 1'b0, 0.0, SPI_HALF, value);
      begin
        while (spi_edges != 10) @(spi_edges);
        #(SPI_HALF + 5.0) rst_n = 1'b0;
        while (spi_edges != 12) @(spi_edges);
        #(SPI_HALF + 5.0) rst_n = 1'b1;
        reset_rise = $realtime;
      end
    join
    reg_expect(ADDR_SCRATCH, 16'h0000, "SCRATCH after rst_n in a frame");
    reg_expect(ADDR_THRESH, THRESH_RESET, "THRESH after rst_n in a frame");
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED after rst_n in a frame");
    reg_expect(ADDR_CTRL, 16'h0000, "CTRL after rst_n in a frame");
    reg_write(ADDR_SCRATCH, 16'h6789);
    reg_expect(ADDR_SCRATCH, 16'h6789, "SCRATCH after rst_n in a frame");

    // rst_n released 2 ns after rising edge 12, so that a frame clear let go by the core reset
    // alone, three core edges later, would take rising edge 13 as bit 1 of the write
    reg_write(ADDR_THRESH, 16'h0055);
    fork
      spi_frame({1'b0, ADDR_THRESH, 4'h0, 1'b1, ADDR_SCRATCH, 16'hBEEF, 28'h0}, 36, 1'b0, 0.0, SPI_HALF, value);
      begin
        while (spi_edges != 10) @(spi_edges);
        #(SPI_HALF + 5.0) rst_n = 1'b0;
        while (spi_edges != 12) @(spi_edges);
        #(2.0) rst_n = 1'b1;
        reset_rise = $realtime;
      end
    join
    reg_expect(ADDR_SCRATCH, 16'h0000, "SCRATCH after rst_n released with spi_sck high");
    reg_expect(ADDR_THRESH, THRESH_RESET, "THRESH after rst_n released with spi_sck high");
  endtask

  task automatic test_bist();
    logic [15:0] value;
    real started;
    real last_busy;
    int polls = 0;
    int first;
    int count;
    real fall;
    real buffering;
    bit done = 1'b0;
    load_case("workload");
    power_on();
    filler = 1'b0;
    reg_write_at(ADDR_CTRL, CAP_RST | DP_RST, first_frame_edge24());
    reg_write(ADDR_THRESH, case_thresh);

    // words are ignored while the capture reset holds
    filler = 1'b1;
    count = words_sent;
    while (words_sent <= count + 4) @(words_sent);
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED under CAP_RST");

    // a start is refused unless the same write holds both resets, and its reset bits still apply
    reg_write(ADDR_CTRL, CAP_RST | BIST_START);
    reg_expect(ADDR_STATUS, BIST_REFUSED, "STATUS after BIST_START with DP_RST low");
    reg_expect(ADDR_CTRL, CAP_RST, "CTRL after a refused BIST_START");
    reg_write(ADDR_STATUS, BIST_REFUSED);
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after BIST_REFUSED cleared");

    reg_write(ADDR_CTRL, CAP_RST | DP_RST | BIST_START);
    started = spi_rise_time[24];
    reg_expect(ADDR_CTRL, CAP_RST | DP_RST, "CTRL after BIST_START");
    reg_expect(ADDR_STATUS, BIST_BUSY, "STATUS after BIST_START");
    reg_write(ADDR_CTRL, CAP_RST | DP_RST | BIST_START);
    reg_expect(ADDR_STATUS, BIST_BUSY, "STATUS after BIST_START while busy");

    // reset bits cleared while BIST runs take effect only after it ends
    reg_write(ADDR_CTRL, 16'h0000);
    reg_expect(ADDR_CTRL, 16'h0000, "CTRL written during BIST");
    last_busy = started;
    while (!done) begin
      reg_read(ADDR_STATUS, value);
      if (value === BIST_BUSY) begin
        last_busy = spi_rise_time[8];
        polls++;
        if (polls % 40 == 0) reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED while BIST runs");
      end else begin
        if (value !== (BIST_DONE | BIST_PASS)) fail($sformatf("STATUS is 0x%04h at the end of BIST", value));
        done = 1'b1;
      end
      if ($realtime - started > 2.0 * BIST_CYCLES * core_period) begin
        fail("BIST still busy after twice its run time");
        done = 1'b1;
      end
    end
    if (spi_rise_time[8] + SPI_LATEST - started < BIST_CYCLES * core_period)
      fail($sformatf("BIST ended within %0.0f cycles, March C- needs %0d",
                     (spi_rise_time[8] + SPI_LATEST - started) / core_period, BIST_CYCLES));
    if (last_busy - started > 1.05 * BIST_CYCLES * core_period)
      fail($sformatf("BIST still busy %0.0f cycles after its start", (last_busy - started) / core_period));
    reg_expect(ADDR_BIST_FAIL, 16'h0000, "BIST_FAIL");
    count = words_sent;
    while (words_sent <= count + 4) @(words_sent);
    reg_read(ADDR_DROPPED, value);
    if (value < 4) fail($sformatf("DROPPED is %0d after BIST, capture still held", value));
    filler = 1'b0;
    expect_no_report("bist");

    // BIST requested in mid-burst without the resets is refused, and the block goes on
    reg_write(ADDR_DROPPED, 16'h0000);
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED cleared");
    first = queue_symbols(0, 4);
    wait_mark(first + 1, fall);
    buffering = buffering_edge(fall);
    reg_write_at(ADDR_CTRL, BIST_START, buffering + 1000.0 * core_period);
    reg_expect(ADDR_STATUS, BIST_DONE | BIST_PASS | BIST_REFUSED, "STATUS after BIST_START in a burst");
    reg_expect(ADDR_CTRL, 16'h0000, "CTRL after a refused BIST_START");
    reg_write(ADDR_STATUS, BIST_REFUSED);
    reg_expect(ADDR_STATUS, BIST_DONE | BIST_PASS, "STATUS after BIST_REFUSED cleared");
    expect_block(first, case_frame, 0, "block after a refused BIST", buffering);
    check_block_registers(case_frame, 1, "after a refused BIST");
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED after BIST");

    // a second run clears the result of the first when it starts; started in the symbol-3 burst,
    // while channel 6 is in the detector, it drops the block
    first = queue_symbols(0, 4);
    wait_mark(first + 3, fall);
    buffering = buffering_edge(fall);
    reg_write_at(ADDR_CTRL, CAP_RST | DP_RST | BIST_START, buffering + 1000.0 * core_period);
    started = spi_rise_time[24];
    reg_expect(ADDR_STATUS, BIST_BUSY, "STATUS after the second BIST_START");
    reg_write(ADDR_CTRL, 16'h0000);
    done = 1'b0;
    while (!done) begin
      #(50000.0);
      reg_read(ADDR_STATUS, value);
      if (value !== BIST_BUSY) begin
        if (value !== (BIST_DONE | BIST_PASS)) fail($sformatf("STATUS is 0x%04h at the end of BIST", value));
        done = 1'b1;
      end
      if ($realtime - started > 2.0 * BIST_CYCLES * core_period) begin
        fail("second BIST still busy after twice its run time");
        done = 1'b1;
      end
    end
    reg_expect(ADDR_BIST_FAIL, 16'h0000, "BIST_FAIL after the second run");
    reg_expect(ADDR_CTRL, 16'h0000, "CTRL after the second run");
    expect_no_report("block with BIST started in its last burst");
    reg_expect(ADDR_BLOCKS, 16'h0000, "BLOCKS after BIST in a last burst");
    reg_expect(ADDR_DETECT, detect_flags(case_frame), "DETECT after BIST in a last burst");
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED after BIST in a last burst");

    // the next block is reported in full and counted from 0
    first = queue_symbols(0, 4);
    expect_block(first, case_frame, 0, "block after BIST in a last burst", buffering);
    check_block_registers(case_frame, 1, "after BIST in a last burst");

    // two more runs, each read once 3 cycles before or after BIST_BUSY falls, timed from the write
    // because read and write requests reach the core by the same path and keep the distance of
    // their rising spi_sck edges
    for (int side = -1; side <= 1; side += 2) begin
      int distance;
      logic [15:0] expected;
      reg_write(ADDR_CTRL, CAP_RST | DP_RST | BIST_START);
      started = spi_rise_time[24];
      reg_write(ADDR_CTRL, 16'h0000);
      reg_read_at(ADDR_STATUS, started + (BIST_RUN_CYCLES + 1 + 3 * side) * core_period, value);
      distance = $rtoi((spi_rise_time[8] - started) / core_period + 0.5);
      expected = distance <= BIST_RUN_CYCLES + 1 ? BIST_BUSY : BIST_DONE | BIST_PASS;
      if (value !== expected)
        fail($sformatf("STATUS is 0x%04h when read %0d cycles after the BIST_START write, expected 0x%04h",
                       value, distance, expected));
      wait_until(started + (BIST_RUN_CYCLES + 200) * core_period);
      reg_expect(ADDR_STATUS, BIST_DONE | BIST_PASS, "STATUS after a timed run");
    end
  endtask

  // CAP_RST set, then released 200 ns after the falling edge of the word seven after mark
  task automatic capture_reset_pulse(input int mark, input string what);
    real fall;
    real release_at;
    wait_mark(mark, fall);
    release_at = fall + 7.0 * SMP_PERIOD + 200.0;
    reg_write(ADDR_CTRL, CAP_RST);
    if (spi_rise_time[24] > release_at - 3.0 * SMP_PERIOD)
      fail($sformatf("%s: capture reset came too late", what));
    reg_write_at(ADDR_CTRL, 16'h0000, release_at);
  endtask

  task automatic test_capture_reset();
    int mark_odd;
    int mark_even;
    int first;
    real fall;
    real buffering;
    load_case("workload");
    power_on();

    // a symbol, then 3 samples and 5 words of the next, released after an odd count since the
    // frame; 11 words without a frame are dropped, then 3 samples and 10 words of a new block,
    // released after an even count, and the next word starts the block
    fork
      reg_write_at(ADDR_THRESH, case_thresh, first_frame_edge24());
      begin
        open_stream(reset_rise + SMP_AFTER_RESET);
        void'(queue_symbols(0, 1));
        void'(queue_words(SYMBOL_WORDS, 48 + 5 - 8, 1'b0));
        mark_odd = queue_words(SYMBOL_WORDS + 48 + 5 - 8, 1, 1'b1);
        void'(queue_words(SYMBOL_WORDS + 48 + 5 - 7, 7 + 11, 1'b0));
        void'(queue_words(0, 16 * 3 + 10 - 8, 1'b0));
        mark_even = queue_words(16 * 3 + 10 - 8, 1, 1'b1);
        void'(queue_words(16 * 3 + 10 - 7, 7, 1'b0));
        first = queue_symbols(0, 4);
      end
    join

    capture_reset_pulse(mark_odd, "odd release");
    wait_until(spi_rise_time[24] + 12.0 * SMP_PERIOD);
    reg_expect(ADDR_DROPPED, 16'd11, "DROPPED after CAP_RST released at an odd count");
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after CAP_RST released at an odd count");
    reg_write(ADDR_DROPPED, 16'h0000);

    capture_reset_pulse(mark_even, "even release");
    wait_until(spi_rise_time[24] + 4.0 * SMP_PERIOD);
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED after CAP_RST released at an even count");

    // a capture reset in the symbol-3 burst leaves the block to be reported
    wait_mark(first + 3, fall);
    buffering = buffering_edge(fall);
    reg_write_at(ADDR_CTRL, CAP_RST, buffering + 300.0 * core_period);
    reg_write(ADDR_CTRL, 16'h0000);
    expect_report(buffering, with_header(case_frame, 0), "block with CAP_RST in its last burst");
    check_block_registers(case_frame, 1, "after CAP_RST");
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED after CAP_RST");
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after CAP_RST");
  endtask

  task automatic test_datapath_reset();
    int first;
    int dropped;
    int first_again;
    int mark;
    real fall;
    real buffering;
    logic [15:0] cycles;
    load_case("workload");
    power_on();

    // DP_RST is pulsed before the first symbol completes. The detector's data registers still hold
    // their power-up values then, and no decision may come of them, so STATUS stays 0 in the burst.
    // Symbol 3 of the case runs as symbol 0 and DP_RST hits the middle of its burst; DP_RST stays
    // set while the next symbol completes and is released just before the one after completes,
    // which then is symbol 0 of the block
    fork
      begin
        reg_write_at(ADDR_THRESH, case_thresh, first_frame_edge24());
        reg_write(ADDR_CTRL, DP_RST);
        reg_write(ADDR_CTRL, 16'h0000);
      end
      begin
        open_stream(reset_rise + SMP_AFTER_RESET);
        mark = queue_symbols(3, 1);
        void'(queue_symbols(3, 1));
        first = queue_symbols(0, 4);
        dropped = queue_symbols(0, 4);
        first_again = queue_symbols(0, 4);
      end
    join
    wait_mark(mark, fall);
    buffering = buffering_edge(fall);
    reg_write_at(ADDR_CTRL, DP_RST, buffering + 600.0 * core_period);
    reg_expect(ADDR_CTRL, DP_RST, "CTRL with DP_RST");
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS in the first burst after DP_RST pulsed from power-up");
    buffering = buffering_edge(fall + 2.0 * SYMBOL_WORDS * SMP_PERIOD);
    reg_write_at(ADDR_CTRL, 16'h0000, buffering - 100.0);
    expect_no_report("DP_RST held");

    // DP_RST in the middle of the next report frame
    wait_mark(first + 3, fall);
    buffering = buffering_edge(fall);
    abort_allowed = 1'b1;
    reg_write_at(ADDR_CTRL, DP_RST, buffering + (REPORT_LATENCY + 20) * core_period - SPI_LATEST);
    wait_until(spi_rise_time[24] + SPI_LATEST + 1.5 * core_period);
    expect_outputs_low("a cycle after DP_RST");
    reg_expect(ADDR_BLOCKS, 16'h0000, "BLOCKS after a frame aborted by DP_RST");
    reg_expect(ADDR_DETECT, 16'h0000, "DETECT after a frame aborted by DP_RST");
    reg_write(ADDR_CTRL, 16'h0000);
    expect_aborted_report(buffering, with_header(case_frame, 0), "frame aborted by DP_RST");
    abort_allowed = 1'b0;
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after DP_RST");

    // DP_RST in the symbol-3 burst, while channel 6 is in the detector, drops the block whole
    reg_read(ADDR_PROC_CYCLES, cycles);
    wait_mark(dropped + 3, fall);
    buffering = buffering_edge(fall);
    reg_write_at(ADDR_CTRL, DP_RST, buffering + 1000.0 * core_period);
    reg_write(ADDR_CTRL, 16'h0000);
    wait_until(buffering + (REPORT_LATENCY + 2 * FRAME_WORDS + 8) * core_period);
    expect_no_report("block with DP_RST in its last burst");
    reg_expect(ADDR_BLOCKS, 16'h0000, "BLOCKS after DP_RST in a last burst");
    reg_expect(ADDR_DETECT, 16'h0000, "DETECT after DP_RST in a last burst");
    reg_expect(ADDR_PROC_CYCLES, cycles, "PROC_CYCLES after DP_RST in a last burst");

    expect_block(first_again, case_frame, 0, "block after DP_RST", buffering);
    check_block_registers(case_frame, 1, "after DP_RST");
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED after DP_RST");

    // between frames DP_RST clears BLOCKS and leaves the other registers
    reg_read(ADDR_PROC_CYCLES, cycles);
    reg_write(ADDR_CTRL, DP_RST);
    reg_write(ADDR_CTRL, 16'h0000);
    reg_expect(ADDR_BLOCKS, 16'h0000, "BLOCKS after DP_RST between frames");
    reg_expect(ADDR_DETECT, detect_flags(case_frame), "DETECT after DP_RST between frames");
    reg_expect(ADDR_PROC_CYCLES, cycles, "PROC_CYCLES after DP_RST between frames");
    reg_expect(ADDR_THRESH, case_thresh, "THRESH after DP_RST between frames");
  endtask

  // test_mode rises, with every clock held low, between channel 15's decision and the frame, so
  // that the frame of a block processed in functional mode leaves in test mode. A block cannot be
  // captured in test mode, where every core_clk period carries a sample word.
  task automatic test_mode_block(input int first, input frame_t expected);
    real fall;
    real buffering;
    real first_edge;
    real frame_start;
    logic [15:0] value;
    bit expected_clk;
    bit expected_valid;
    int mismatches = 0;

    wait_mark(first + 3, fall);
    buffering = buffering_edge(fall);
    wait_until(buffering + (PROCESS_LIMIT + 50.75) * core_period);
    if (smp_clk !== 1'b0 || spi_sck !== 1'b0 || spi_csn !== 1'b1) fail("test mode: clocks not idle at the switch");
    core_clk_held = 1'b1;
    wait_cycles(1);
    test_mode = 1'b1;
    wait_cycles(1);
    core_clk_held = 1'b0;
    first_edge = next_core_edge($realtime);
    frame_start = buffering + (REPORT_LATENCY + 2) * core_period;

    // spi_csn is ignored and a frame starts at the first rising edge; spi_mosi low reads ID
    fork
      begin
        value = '0;
        for (int e = 1; e <= 40; e++) begin
          wait_until(first_edge + (e - 1.25) * core_period);
          if (e >= 17 && e <= 32) value = {value[14:0], spi_miso};
          else if (spi_miso !== 1'b0) fail($sformatf("test mode: spi_miso is %b before rising core_clk edge %0d", spi_miso, e));
        end
        if (value !== ID_VALUE) fail($sformatf("test mode: spi_miso carried 0x%04h, expected ID", value));
      end

      // rpt_clk high in the periods from -2 to 70 that start on an even cycle, word w from 2w to 2w + 1
      begin
        for (int n = -6; n <= 76; n++) begin
          expected_clk = n >= -2 && n <= 70 && (n + 2) % 2 == 0;
          expected_valid = n >= 0 && n <= 2 * FRAME_WORDS - 1;
          for (int half = 0; half < 2; half++) begin
            wait_until(frame_start + (n + 0.25 + 0.5 * half) * core_period);
            if (rpt_clk !== expected_clk || rpt_valid !== expected_valid ||
                (expected_valid && rpt_data !== expected[n / 2])) begin
              mismatches++;
              if (mismatches <= 6)
                fail($sformatf("test mode: %0.2f cycles after T0, rpt_clk %b rpt_valid %b rpt_data 0x%04h, expected %b %b 0x%04h",
                               n + 0.25 + 0.5 * half, rpt_clk, rpt_valid, rpt_data, expected_clk, expected_valid,
                               expected_valid ? expected[n / 2] : 16'h0000));
            end
          end
        end
      end
    join

    // back to functional mode through a pin reset
    rst_n = 1'b0;
    wait_cycles(2);
    test_mode = 1'b0;
    filler = 1'b1;
    wait_cycles(2);
    release_after_fall();
    filler = 1'b0;
    wait_until(reset_rise + SPI_AFTER_RESET);
    reg_expect(ADDR_ID, ID_VALUE, "ID after test mode");
    reg_expect(ADDR_BLOCKS, 16'h0000, "BLOCKS after test mode");
  endtask

  task automatic test_pin_reset();
    int first;
    real fall;
    real buffering;
    logic [15:0] value;
    load_case("workload");
    power_on();
    fork
      reg_write_at(ADDR_SCRATCH, 16'h7777, first_frame_edge24());
      begin
        open_stream(reset_rise + SMP_AFTER_RESET);
        first = queue_symbols(0, 4);
        void'(queue_words(BLOCK_WORDS, stim_words - BLOCK_WORDS, 1'b0));
      end
    join
    reg_write(ADDR_THRESH, case_thresh);

    // rst_n in the middle of the report frame, while samples arrive
    wait_mark(first + 3, fall);
    buffering = buffering_edge(fall);
    reg_write(ADDR_THRESH, 16'h0033);
    wait_until(buffering + (REPORT_LATENCY + 21) * core_period + 2.0);
    abort_allowed = 1'b1;
    filler = 1'b1;
    rst_n = 1'b0;
    flush_stream();
    #1.0;
    expect_outputs_low("rst_n low");
    wait_cycles(10);
    release_after_fall();

    // first frame and first sample transfer allowed after the release
    fork
      spi_frame({1'b1, ADDR_SCRATCH, 16'h5A5A, 40'h0}, 24, 1'b0, reset_rise + SPI_AFTER_RESET, SPI_HALF, value);
      begin
        open_stream(reset_rise + SMP_AFTER_RESET);
        first = queue_symbols(0, 4);
      end
    join
    reg_expect(ADDR_SCRATCH, 16'h5A5A, "SCRATCH written in the first frame after rst_n");
    reg_expect(ADDR_THRESH, THRESH_RESET, "THRESH after rst_n");
    reg_expect(ADDR_BLOCKS, 16'h0000, "BLOCKS after rst_n");
    expect_aborted_report(buffering, with_header(case_frame, 0), "frame aborted by rst_n");
    abort_allowed = 1'b0;

    expect_block(first, case_frame, 0, "block after rst_n", buffering);
    check_block_registers(case_frame, 1, "after rst_n");
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED after rst_n");
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after rst_n");

    // one more block, reported in test mode
    first = queue_symbols(0, 4);
    test_mode_block(first, with_header(case_frame, 1));
  endtask

  task automatic test_frame_errors();
    int mark_misplaced;
    int mark_missing;
    int mark_misplaced_burst;
    int mark_missing_burst;
    int first;
    int first_again;
    int third;
    real fall;
    real buffering;
    load_case("workload");
    power_on();

    // misplaced frame: a symbol, 3 samples and 7 words, then a block starting at channel 7
    // missing frame: a symbol, 3 samples, a sample whose channel 0 has no frame, then a block
    // both in the symbol-3 burst of a third block: after it a frame at channel 7 of sample 0, and
    // no frame on channel 0 of the sample after
    fork
      reg_write_at(ADDR_THRESH, case_thresh, first_frame_edge24());
      begin
        open_stream(reset_rise + SMP_AFTER_RESET);
        void'(queue_symbols(0, 1));
        mark_misplaced = queue_words(SYMBOL_WORDS, 48 + 7, 1'b1);
        first = queue_symbols(0, 4);
        void'(queue_symbols(0, 1));
        void'(queue_words(SYMBOL_WORDS, 48, 1'b0));
        mark_missing = queue_word(stim_mem[SYMBOL_WORDS + 48][24:0] & 25'h0FFFFFF, 1'b1);
        void'(queue_words(SYMBOL_WORDS + 49, 15, 1'b0));
        first_again = queue_symbols(0, 4);
        third = queue_symbols(0, 4);
        void'(queue_words(0, 7, 1'b0));
        mark_misplaced_burst = queue_words(0, 1, 1'b1);
        void'(queue_words(1, 15, 1'b0));
        mark_missing_burst = queue_word(stim_mem[16][24:0] & 25'h0FFFFFF, 1'b1);
        void'(queue_words(17, 15, 1'b0));
      end
    join

    wait_mark(mark_misplaced, fall);
    wait_until(fall + 4.0 * SMP_PERIOD);
    reg_expect(ADDR_STATUS, FRAME_ERR, "STATUS after a misplaced frame");
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED after a misplaced frame");
    reg_write(ADDR_STATUS, FRAME_ERR);
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after FRAME_ERR cleared");
    expect_block(first, case_frame, 0, "block after a misplaced frame", buffering);
    check_block_registers(case_frame, 1, "after a misplaced frame");
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after a block");

    wait_mark(mark_missing, fall);
    reg_expect(ADDR_STATUS, FRAME_ERR, "STATUS after a missing frame");
    wait_until(fall + 17.0 * SMP_PERIOD);
    reg_expect(ADDR_DROPPED, 16'd16, "DROPPED after a missing frame");
    expect_block(first_again, case_frame, 1, "block after a missing frame", buffering);
    check_block_registers(case_frame, 2, "after a missing frame");
    reg_expect(ADDR_DROPPED, 16'd16, "DROPPED after a missing frame and a block");
    reg_expect(ADDR_STATUS, FRAME_ERR, "STATUS after a missing frame and a block");

    // frame errors in a symbol-3 burst leave its block to be reported
    reg_write(ADDR_STATUS, FRAME_ERR);
    reg_write(ADDR_DROPPED, 16'h0000);
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS before a burst with frame errors");
    reg_expect(ADDR_DROPPED, 16'h0000, "DROPPED before a burst with frame errors");
    wait_mark(mark_misplaced_burst, fall);
    wait_until(fall + 4.0 * SMP_PERIOD);
    reg_expect(ADDR_STATUS, FRAME_ERR, "STATUS after a misplaced frame in a burst");
    reg_write(ADDR_STATUS, FRAME_ERR);
    if (spi_rise_time[24] + SPI_LATEST >= fall + 16.0 * SMP_PERIOD) fail("FRAME_ERR cleared too late in the burst");
    wait_mark(mark_missing_burst, fall);
    wait_until(fall + 17.0 * SMP_PERIOD);
    reg_expect(ADDR_STATUS, FRAME_ERR, "STATUS after a missing frame in a burst");
    reg_expect(ADDR_DROPPED, 16'd16, "DROPPED after a missing frame in a burst");
    expect_block(third, case_frame, 2, "block with frame errors in its last burst", buffering);
    check_block_registers(case_frame, 3, "after frame errors in a burst");
    reg_expect(ADDR_DROPPED, 16'd16, "DROPPED after a block with frame errors in its last burst");
  endtask

  // run selection and watchdog

  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (test_name == "tone" || test_name == "noise" || test_name == "threshold") smp_shift = 1;
    case (test_name)
      "workload", "tone", "tones", "ties", "noise", "capture_reset": limit_ns = 6.0e6;
      "threshold": limit_ns = 10.0e6;
      "pin_reset": limit_ns = 14.0e6;
      "datapath_reset", "frame_errors": limit_ns = 17.0e6;
      "spi": limit_ns = 0.5e6;
      "bist": limit_ns = 19.0e6;
      default: limit_ns = 1.0e3;
    endcase
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_ns / 1000.0));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "tone": test_case("tone");
      "tones": test_case("tones");
      "ties": test_case("ties");
      "noise": test_case("noise");
      "threshold": test_threshold();
      "spi": test_spi();
      "bist": test_bist();
      "capture_reset": test_capture_reset();
      "datapath_reset": test_datapath_reset();
      "pin_reset": test_pin_reset();
      "frame_errors": test_frame_errors();
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase
    wait_cycles(REPORT_LATENCY + 100);
    expect_no_report(test_name);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
