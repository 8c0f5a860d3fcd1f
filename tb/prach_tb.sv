module prach_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SampleDepth = 65536;
  localparam int ExpectDepth = 32768;
  localparam int OccasionDepth = 1024;
  localparam int TableSets = 16;
  localparam int SymbolCycles = 10240;
  localparam int SymbolSamples = 139;
  localparam int FailureLimit = 20;

  localparam logic [15:0] AddressId = 16'h0000;
  localparam logic [15:0] AddressHostStatus = 16'h0004;
  localparam logic [15:0] AddressControl = 16'h0100;
  localparam logic [15:0] AddressStatus = 16'h0104;
  localparam logic [15:0] AddressIrqStatus = 16'h0108;
  localparam logic [15:0] AddressIrqEnable = 16'h010C;
  localparam logic [15:0] AddressSchedule = 16'h0110;
  localparam logic [15:0] AddressCommit = 16'h0114;
  localparam logic [15:0] AddressDropped = 16'h0118;
  localparam logic [15:0] AddressStage = 16'h0200;
  localparam logic [15:0] AddressTable = 16'h1000;

  localparam logic [31:0] IdValue = 32'h4650_5243;
  localparam logic [31:0] IdcodeValue = 32'h0F05_A001;
  localparam logic [3:0] InstructionIdcode = 4'b0001;
  localparam logic [3:0] InstructionIjtag = 4'b1000;
  localparam logic [3:0] InstructionBypass = 4'b1111;

  typedef enum logic [2:0] {
    StreamIdle,
    StreamCase,
    StreamPark,
    StreamFlood,
    StreamQuiet
  } stream_mode_t;

  // clocks
  real  clk_period;
  logic clk;
  logic hclk;
  logic tck;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 6.51;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk and tck start off the clk grid because the three clocks are asynchronous
  initial begin
    hclk = 1'b0;
    #1.3;
    forever #5.0 hclk = ~hclk;
  end

  localparam real TckHalf = 50.0;

  initial begin
    tck = 1'b0;
    #3.7;
    forever #TckHalf tck = ~tck;
  end

  // design
  logic        rst_n;
  logic        hresetn;
  logic        trst_n;
  logic [3:0]  smp_valid;
  logic [3:0]  smp_ready;
  logic [3:0]  smp_first;
  logic [15:0] smp_i [4];
  logic [15:0] smp_q [4];
  logic [1:0]  smp_beam [4];
  logic        rpt_valid;
  logic        rpt_ready;
  logic [63:0] rpt_data;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // the block is the only slave on its bus
  assign hready = hreadyout;

  prach_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp0_valid (smp_valid[0]),
    .smp0_ready (smp_ready[0]),
    .smp0_i     (smp_i[0]),
    .smp0_q     (smp_q[0]),
    .smp0_beam  (smp_beam[0]),
    .smp0_first (smp_first[0]),
    .smp1_valid (smp_valid[1]),
    .smp1_ready (smp_ready[1]),
    .smp1_i     (smp_i[1]),
    .smp1_q     (smp_q[1]),
    .smp1_beam  (smp_beam[1]),
    .smp1_first (smp_first[1]),
    .smp2_valid (smp_valid[2]),
    .smp2_ready (smp_ready[2]),
    .smp2_i     (smp_i[2]),
    .smp2_q     (smp_q[2]),
    .smp2_beam  (smp_beam[2]),
    .smp2_first (smp_first[2]),
    .smp3_valid (smp_valid[3]),
    .smp3_ready (smp_ready[3]),
    .smp3_i     (smp_i[3]),
    .smp3_q     (smp_q[3]),
    .smp3_beam  (smp_beam[3]),
    .smp3_first (smp_first[3]),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq)
  );

  // case files
  string       test_name;
  string       case_name;
  string       cases_root;
  logic [63:0] table_words [TableSets * 64];
  int          table_of [OccasionDepth];
  logic [31:0] schedule_words [OccasionDepth];
  logic [31:0] last_words [OccasionDepth];
  logic [63:0] free_words [OccasionDepth];
  int          expect_start [OccasionDepth];
  logic [63:0] expect_words [ExpectDepth];
  logic [63:0] sample_words [4 * SampleDepth];
  int          occasion_count;
  int          stream_length [4];
  int          latest_sample_cycle;
  int          most_repetitions;

  // run state
  int           failures;
  bit           judge_core;
  bit           judge_host;
  bit           hold_expected;
  int unsigned  cycle;
  int unsigned  traffic_start;
  bit           saturate;
  bit           pattern_ready;
  int unsigned  closed_until;
  bit           sink_closed;
  bit           reports_unjudged;
  int           repeats;
  int           pass_span;
  stream_mode_t stream_mode [4];
  stream_mode_t presented [4];
  int           sample_index [4];
  int unsigned  accept_cycle [4 * SampleDepth];
  int           park_accepted;
  int           flood_accepted;
  int           quiet_index [4];
  int           table_in_force;

  // report checking
  bit           checking;
  bit           judge_latency;
  bit           count_stalls;
  int           number_base;
  int           reported_count;
  int           oldest_open;
  bit           occasion_reported [int];
  logic [7:0]   last_reported;
  logic [63:0]  detections [$];
  int unsigned  worst_latency;
  bit           show_latency;
  int unsigned  occasion_latency [OccasionDepth];
  int unsigned  stall_cycles;
  int unsigned  ready_low_cycles;
  bit           expect_incomplete;
  bit           expect_overflow;
  bit           direct_mode;
  bit           direct_done;
  logic [63:0]  direct_summary;

  // symbol timing
  int           beam_samples [4][4];
  int           beam_symbols [4][4];
  int unsigned  beam_symbol_cycle [4][4];
  int unsigned  worst_symbol_spacing;

  int unsigned  update_cycle;

  // schedule feeder
  bit           feeding;
  bit           feeder_busy;
  int           schedule_next;
  int           schedule_limit;
  bit           recommit;
  int           recommit_beam;
  int           recommits;

  // Tasks that the initial processes call are compiled out of line, because inlined at every call site they
  // made one coroutine of 8 MB of C++. Those that only the clocked blocks call stay inline, so that the
  // simulator still orders those blocks by the variables they share.
  /* verilator lint_off IMPURE */
  task automatic finish_run();
    /*verilator no_inline_task*/
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", failures, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    /*verilator no_inline_task*/
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= FailureLimit)
      finish_run();
  endtask

  // case loading
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    /*verilator no_inline_task*/
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
  endtask

  task automatic load_tables(input string folder);
    /*verilator no_inline_task*/
    string path;

    foreach (table_words[index])
      table_words[index] = '1;
    path = {folder, "/table.hex"};
    require_file(path);
    $readmemh(path, table_words, 0, 63);
    table_of[0] = 0;
    for (int occasion = 1; occasion < occasion_count; occasion++) begin
      path = {folder, $sformatf("/table%0d.hex", occasion)};
      table_of[occasion] = table_of[occasion - 1];
      if (file_exists(path)) begin
        if (occasion >= TableSets)
          fail($sformatf("%s: only %0d beam tables fit", path, TableSets));
        else begin
          $readmemh(path, table_words, 64 * occasion, 64 * occasion + 63);
          table_of[occasion] = occasion;
        end
      end
    end
    for (int occasion = 0; occasion < occasion_count && occasion < TableSets; occasion++)
      if (table_of[occasion] == occasion)
        for (int line = 0; line < 64; line++)
          if (table_words[64 * occasion + line] == '1)
            fail($sformatf("beam table of occasion %0d is short", occasion));
  endtask

  // Roots and delays count modulo 139, so a field of value + 139 gives the same reports
  task automatic alias_table(input int set);
    /*verilator no_inline_task*/
    logic [63:0] word;
    for (int beam = 0; beam < 16; beam++) begin
      word = table_words[64 * set + 4 * beam + 1];
      if (beam % 3 == 0 && word[7:0] < 8'd117)
        word[7:0] = word[7:0] + 8'd139;
      table_words[64 * set + 4 * beam + 1] = word;
      word = table_words[64 * set + 4 * beam + 2];
      if (beam % 2 == 0 && word[7:0] < 8'd117)
        word[7:0] = word[7:0] + 8'd139;
      if (beam % 2 == 1 && word[15:8] < 8'd117)
        word[15:8] = word[15:8] + 8'd139;
      table_words[64 * set + 4 * beam + 2] = word;
    end
  endtask

  task automatic load_case();
    /*verilator no_inline_task*/
    string folder;
    string path;
    int    summaries;
    int    lines;

    folder = {cases_root, "/", case_name};
    foreach (schedule_words[index])
      schedule_words[index] = '1;
    foreach (last_words[index])
      last_words[index] = '1;
    foreach (expect_words[index])
      expect_words[index] = '1;
    foreach (sample_words[index])
      sample_words[index] = '1;

    path = {folder, "/sched.hex"};
    require_file(path);
    $readmemh(path, schedule_words);
    occasion_count = 0;
    most_repetitions = 0;
    while (occasion_count < OccasionDepth && schedule_words[occasion_count] != '1) begin
      if (int'(schedule_words[occasion_count][19:16]) > most_repetitions)
        most_repetitions = int'(schedule_words[occasion_count][19:16]);
      occasion_count++;
    end
    if (occasion_count == 0 || occasion_count == OccasionDepth) begin
      fail($sformatf("%s holds %0d occasions", path, occasion_count));
      finish_run();
    end

    load_tables(folder);

    path = {folder, "/last.hex"};
    require_file(path);
    $readmemh(path, last_words);
    lines = 0;
    while (lines < OccasionDepth && last_words[lines] != '1)
      lines++;
    if (lines != occasion_count)
      fail($sformatf("%s holds %0d lines for %0d occasions", path, lines, occasion_count));

    // summary fields that the case gives as upper bounds
    foreach (free_words[index])
      free_words[index] = '0;
    path = {folder, "/free.hex"};
    if (file_exists(path))
      $readmemh(path, free_words, 0, occasion_count - 1);

    path = {folder, "/expect.hex"};
    require_file(path);
    $readmemh(path, expect_words);
    summaries = 0;
    lines = 0;
    expect_start[0] = 0;
    while (lines < ExpectDepth && expect_words[lines] != '1) begin
      if (expect_words[lines][63]) begin
        summaries++;
        if (summaries < OccasionDepth)
          expect_start[summaries] = lines + 1;
      end
      lines++;
    end
    if (summaries != occasion_count || lines == 0 || !expect_words[lines - 1][63])
      fail($sformatf("%s holds %0d summaries for %0d occasions", path, summaries, occasion_count));

    latest_sample_cycle = 0;
    for (int stream = 0; stream < 4; stream++) begin
      path = {folder, $sformatf("/smp%0d.hex", stream)};
      require_file(path);
      $readmemh(path, sample_words, stream * SampleDepth);
      lines = 0;
      while (lines < SampleDepth && sample_words[stream * SampleDepth + lines] != '1)
        lines++;
      if (lines == SampleDepth)
        fail($sformatf("%s holds more than %0d samples", path, SampleDepth - 1));
      stream_length[stream] = lines;
      if (lines > 0 && int'(sample_words[stream * SampleDepth + lines - 1][63:40]) > latest_sample_cycle)
        latest_sample_cycle = int'(sample_words[stream * SampleDepth + lines - 1][63:40]);
    end

    for (int occasion = 0; occasion < occasion_count; occasion++)
      if (int'(last_words[occasion][23:0]) >= stream_length[last_words[occasion][31:30]])
        fail($sformatf("last sample of occasion %0d lies beyond its stream", occasion));

    $display("case %s: %0d occasions of up to %0d repetitions, %0d %0d %0d %0d samples up to cycle %0d",
             case_name, occasion_count, most_repetitions, stream_length[0], stream_length[1],
             stream_length[2], stream_length[3], latest_sample_cycle);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic int unsigned traffic_cycle();
    return cycle - traffic_start;
  endfunction

  // sample streams
  task automatic note_symbol(input int stream, input int beam);
    int unsigned spacing;

    // the rings take the first symbols of a saturated phase at once, so those show no correlator time
    if (saturate && beam_symbols[stream][beam] >= 4) begin
      spacing = cycle - beam_symbol_cycle[stream][beam];
      if (spacing > worst_symbol_spacing)
        worst_symbol_spacing = spacing;
    end
    beam_symbols[stream][beam]++;
    beam_symbol_cycle[stream][beam] = cycle;
  endtask

  task automatic accept_sample(input int stream);
    int position;
    int beam;

    if (presented[stream] == StreamPark) begin
      park_accepted++;
      stream_mode[stream] = StreamIdle;
      return;
    end
    if (presented[stream] == StreamFlood) begin
      flood_accepted++;
      return;
    end
    if (presented[stream] == StreamQuiet) begin
      quiet_index[stream]++;
      if (quiet_index[stream] == 4 * SymbolSamples)
        stream_mode[stream] = StreamIdle;
      return;
    end
    position = stream * SampleDepth + sample_index[stream] % stream_length[stream];
    accept_cycle[position] = cycle;
    beam = int'(sample_words[position][39:38]);
    if (sample_words[position][37])
      beam_samples[stream][beam] = 0;
    else
      beam_samples[stream][beam]++;
    if (beam_samples[stream][beam] % SymbolSamples == 0)
      note_symbol(stream, beam);
    sample_index[stream]++;
  endtask

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    always @(posedge clk) begin
      logic [63:0] word;

      if (smp_valid[stream] && smp_ready[stream] === 1'b1)
        accept_sample(stream);

      if (stream_mode[stream] == StreamIdle) begin
        smp_valid[stream] <= 1'b0;
      end else if (!smp_valid[stream] || smp_ready[stream] === 1'b1) begin
        smp_valid[stream] <= 1'b0;
        if (stream_mode[stream] == StreamPark) begin
          smp_valid[stream] <= 1'b1;
          smp_beam[stream] <= 2'd0;
          smp_first[stream] <= 1'b0;
          smp_i[stream] <= 16'h0000;
          smp_q[stream] <= 16'h0000;
          presented[stream] = StreamPark;
        end else if (stream_mode[stream] == StreamFlood) begin
          smp_valid[stream] <= 1'b1;
          smp_beam[stream] <= 2'(flood_accepted);
          smp_first[stream] <= 1'b0;
          smp_i[stream] <= 16'(flood_accepted);
          smp_q[stream] <= 16'(~flood_accepted);
          presented[stream] = StreamFlood;
        end else if (stream_mode[stream] == StreamQuiet) begin
          // one symbol of zero samples on each beam, which leaves every profile at zero
          smp_valid[stream] <= 1'b1;
          smp_beam[stream] <= 2'(quiet_index[stream]);
          smp_first[stream] <= quiet_index[stream] < 4;
          smp_i[stream] <= 16'h0000;
          smp_q[stream] <= 16'h0000;
          presented[stream] = StreamQuiet;
        end else if (sample_index[stream] < repeats * stream_length[stream]) begin
          word = sample_words[stream * SampleDepth + sample_index[stream] % stream_length[stream]];
          if (saturate || traffic_cycle() >= int'(word[63:40]) + sample_index[stream] / stream_length[stream] * pass_span) begin
            smp_valid[stream] <= 1'b1;
            smp_beam[stream] <= word[39:38];
            smp_first[stream] <= word[37];
            smp_i[stream] <= word[31:16];
            smp_q[stream] <= word[15:0];
            presented[stream] = StreamCase;
          end
        end
      end
    end
  end

  function automatic bit streams_done();
    for (int stream = 0; stream < 4; stream++)
      if (sample_index[stream] < repeats * stream_length[stream])
        return 1'b0;
    return 1'b1;
  endfunction

  // report sink, under back-pressure closed at first, then in stretches and at random
  always @(posedge clk)
    if (sink_closed)
      rpt_ready <= 1'b0;
    else if (!pattern_ready)
      rpt_ready <= 1'b1;
    else if (traffic_cycle() < closed_until || traffic_cycle() % 4096 < 1024)
      rpt_ready <= 1'b0;
    else
      rpt_ready <= $urandom_range(1, 0) == 1;

  always @(posedge clk)
    if (count_stalls && (smp_valid & ~smp_ready) != 4'b0)
      stall_cycles++;

  always @(posedge clk)
    if (count_stalls && smp_ready != 4'hF)
      ready_low_cycles++;

  // report checking
  // Groups of different occasions may leave in any order, so each summary is matched to its occasion by
  // number, counted from the oldest occasion of the phase not yet reported.
  function automatic int occasion_of(input logic [7:0] number);
    int occasion;
    occasion = oldest_open + int'(8'(number - 8'(number_base + oldest_open)));
    if (occasion >= schedule_next || occasion >= repeats * occasion_count || occasion_reported.exists(occasion))
      return -1;
    return occasion;
  endfunction

  function automatic logic [63:0] renumbered(input logic [63:0] word, input int occasion);
    logic [63:0] result;
    result = word;
    result[62:55] = word[62:55] + 8'(number_base + occasion / occasion_count * occasion_count);
    return result;
  endfunction

  task automatic show_reports(input string title, input logic [63:0] words [$]);
    $display("  %s (%0d):", title, words.size());
    foreach (words[index])
      $display("    %016h", words[index]);
  endtask

  task automatic check_unordered(input logic [63:0] expected_summary, input int occasion);
    logic [13:0] keys [$];

    foreach (detections[index]) begin
      if (detections[index][62:55] != expected_summary[62:55])
        fail($sformatf("occasion %0d report %016h has the wrong occasion", occasion, detections[index]));
      foreach (keys[other])
        if (keys[other] == detections[index][54:41])
          fail($sformatf("occasion %0d reports cell and preamble %h twice", occasion, keys[other]));
      keys.push_back(detections[index][54:41]);
    end
  endtask

  task automatic check_latency(input int occasion);
    int          case_occasion;
    int          stream;
    int          line;
    int unsigned latency;

    case_occasion = occasion % occasion_count;
    stream = int'(last_words[case_occasion][31:30]);
    line = int'(last_words[case_occasion][23:0]);
    if (sample_index[stream] <= occasion / occasion_count * stream_length[stream] + line) begin
      fail($sformatf("occasion %0d summary before its last sample", occasion));
      return;
    end
    latency = cycle - accept_cycle[stream * SampleDepth + line];
    if (!judge_latency)
      return;
    if (show_latency)
      $display("occasion %0d reported %0d cycles after its last sample", occasion, latency);
    if (occasion < OccasionDepth)
      occasion_latency[occasion] = latency;
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > SymbolCycles)
      fail($sformatf("occasion %0d summary %0d cycles after its last sample", occasion, latency));
  endtask

  task automatic close_occasion(input logic [63:0] summary);
    logic [63:0] expected [$];
    logic [63:0] expected_summary;
    logic [63:0] free;
    int          occasion;
    int          line;
    bit          mismatch;

    occasion = occasion_of(summary[62:55]);
    if (occasion < 0) begin
      fail($sformatf("summary %016h of an occasion that is not outstanding (oldest %0d, %0d queued)", summary,
                     oldest_open, schedule_next));
      detections.delete();
      return;
    end

    line = expect_start[occasion % occasion_count];
    while (!expect_words[line][63]) begin
      expected.push_back(renumbered(expect_words[line], occasion));
      line++;
    end
    expected_summary = renumbered(expect_words[line], occasion);
    free = free_words[occasion % occasion_count];

    if ((summary & ~free) !== (expected_summary & ~free)) begin
      fail($sformatf("occasion %0d summary %016h, expected %016h", occasion, summary, expected_summary));
      $display("  reports %0d, resolver_overflow %0d, candidate_overflow %0d; expected %0d, %0d, %0d",
               summary[54:49], summary[48:41], summary[40:33], expected_summary[54:49], expected_summary[48:41],
               expected_summary[40:33]);
    end
    if (free != 64'b0 && (summary[54:49] > expected_summary[54:49] || summary[48:41] > expected_summary[48:41]))
      fail($sformatf("occasion %0d summary %016h gives more reports or resolver overflow than %016h", occasion,
                     summary, expected_summary));
    if (int'(summary[54:49]) != detections.size())
      fail($sformatf("occasion %0d summary counts %0d reports, %0d arrived", occasion, summary[54:49],
                     detections.size()));
    if (expected_summary[31:16] != 16'b0)
      expect_incomplete = 1'b1;
    if (expected_summary[48:33] != 16'b0)
      expect_overflow = 1'b1;

    // a case may give an occasion's summary alone when the choice of reports is free
    if (expected.size() == 0 && expected_summary[54:49] != 6'b0) begin
      check_unordered(expected_summary, occasion);
    end else begin
      detections.sort();
      mismatch = detections.size() != expected.size();
      foreach (expected[index])
        if (!mismatch && detections[index] !== expected[index])
          mismatch = 1'b1;
      if (mismatch) begin
        fail($sformatf("occasion %0d detection reports differ", occasion));
        show_reports("received, sorted", detections);
        show_reports("expected", expected);
      end
    end

    check_latency(occasion);
    occasion_reported[occasion] = 1'b1;
    while (occasion_reported.exists(oldest_open))
      oldest_open++;
    last_reported = summary[62:55];
    reported_count++;
    detections.delete();
  endtask

  task automatic take_report(input logic [63:0] word);
    if (direct_mode) begin
      if (!word[63])
        fail($sformatf("detection report %016h where none is expected", word));
      else if (word !== direct_summary)
        fail($sformatf("summary %016h, expected %016h", word, direct_summary));
      direct_done = 1'b1;
      return;
    end
    if (!checking) begin
      fail($sformatf("report %016h while no occasion is open", word));
      return;
    end
    if (word[63]) begin
      if (word[32])
        fail($sformatf("summary %016h has bit 32 set", word));
      close_occasion(word);
    end else begin
      if (word[27:21] != 7'b0)
        fail($sformatf("detection report %016h has bits 27:21 set", word));
      detections.push_back(word);
      if (detections.size() > 64)
        fail("more than 64 detection reports in one occasion");
    end
  endtask

  always @(posedge clk)
    if (judge_core && rst_n && rpt_valid === 1'b1 && rpt_ready && !reports_unjudged)
      take_report(rpt_data);

  // report port protocol
  report_held : assert property (
    @(posedge clk) disable iff (!judge_core || !rst_n || hold_expected)
    rpt_valid && !rpt_ready |=> rpt_valid)
    else $error("rpt_valid dropped before the transfer");

  report_stable : assert property (
    @(posedge clk) disable iff (!judge_core || !rst_n || hold_expected)
    rpt_valid && !rpt_ready |=> $stable(rpt_data))
    else $error("rpt_data changed before the transfer");

  core_known : assert property (
    @(posedge clk) disable iff (!judge_core)
    !$isunknown(rpt_valid) && !$isunknown(smp_ready))
    else $error("rpt_valid or smpK_ready unknown");

  // quiet ports in core reset and under the memory test hold
  core_reset_quiet : assert property (
    @(posedge clk) disable iff (!judge_core)
    !rst_n && $past(!rst_n) |-> smp_ready == 4'b0 && !rpt_valid)
    else $error("smpK_ready or rpt_valid high while rst_n is asserted");

  bist_hold_quiet : assert property (
    @(posedge clk) disable iff (!judge_core)
    hold_expected |-> smp_ready == 4'b0 && !rpt_valid)
    else $error("smpK_ready or rpt_valid high under the memory test hold");

  // AHB-Lite responses
  error_second_cycle : assert property (
    @(posedge hclk) disable iff (!judge_host || !hresetn)
    hresp && !hreadyout |=> hresp && hreadyout)
    else $error("ERROR response without its second cycle");

  error_first_cycle : assert property (
    @(posedge hclk) disable iff (!judge_host || !hresetn)
    hresp && hreadyout |-> $past(hresp && !hreadyout))
    else $error("ERROR response without its first cycle");

  host_known : assert property (
    @(posedge hclk) disable iff (!judge_host)
    !$isunknown(hreadyout) && !$isunknown(hresp) && !$isunknown(irq))
    else $error("hreadyout, hresp or irq unknown");

  host_reset_quiet : assert property (
    @(posedge hclk) disable iff (!judge_host)
    !hresetn && $past(!hresetn) |-> !irq)
    else $error("irq high while hresetn is asserted");

  // Outputs are sampled here at the edge and read by the tasks after the event. A task that resumes on
  // the clock itself may run after the design's registers have already taken the edge.
  event        host_edge;
  logic        host_ready;
  logic        host_error;
  logic [31:0] host_data;
  event        tap_edge;
  logic        tap_out;

  always @(posedge hclk) begin
    host_ready = hreadyout;
    host_error = hresp;
    host_data = hrdata;
    -> host_edge;
  end

  always @(posedge tck) begin
    tap_out = tdo;
    -> tap_edge;
  end

  // AHB-Lite master
  task automatic bus_start(input bit write, input logic [15:0] address, input logic [31:0] data,
                           input logic [2:0] size);
    /*verilator no_inline_task*/
    int waits;

    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= size;
    hburst <= 3'b000;
    hprot <= 4'b0011;
    @(host_edge);
    waits = 0;
    while (host_ready !== 1'b1) begin
      if (++waits > 100) begin
        fail($sformatf("address phase to %04h never accepted", address));
        break;
      end
      @(host_edge);
    end
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    if (write)
      hwdata <= data;
  endtask

  task automatic bus_finish(input logic [15:0] address, output logic [31:0] read_data, output bit error);
    /*verilator no_inline_task*/
    int waits;

    waits = 0;
    @(host_edge);
    while (host_ready !== 1'b1) begin
      if (++waits > 200) begin
        fail($sformatf("transfer to %04h never completed", address));
        break;
      end
      @(host_edge);
    end
    read_data = host_data;
    error = host_error === 1'b1;
    if ($isunknown(host_error))
      fail($sformatf("unknown response from %04h", address));
  endtask

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
    /*verilator no_inline_task*/
    bus_start(write, address, data, size);
    bus_finish(address, read_data, error);
  endtask

  task automatic bus_idle();
    /*verilator no_inline_task*/
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    /*verilator no_inline_task*/
    bit error;
    bus_access(1'b0, address, 32'h0, 3'd2, value, error);
    if (error)
      fail($sformatf("read of %04h gave ERROR", address));
    else if ($isunknown(value))
      fail($sformatf("read of %04h gave %08h", address, value));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    /*verilator no_inline_task*/
    logic [31:0] unused;
    bit          error;
    bus_access(1'b1, address, value, 3'd2, unused, error);
    if (error)
      fail($sformatf("write of %08h to %04h gave ERROR", value, address));
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string what);
    /*verilator no_inline_task*/
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, input string what);
    /*verilator no_inline_task*/
    logic [31:0] unused;
    bit          error;
    bus_access(write, address, data, size, unused, error);
    if (!error)
      fail($sformatf("%s: %s of %04h gave OKAY, expected ERROR", what, write ? "write" : "read", address));
  endtask

  task automatic read_status(output int level, output int reported, output int next);
    /*verilator no_inline_task*/
    logic [31:0] value;
    read_register(AddressStatus, value);
    level = int'(value[2:0]);
    reported = int'(value[15:8]);
    next = int'(value[23:16]);
  endtask

  task automatic read_dropped(output int dropped);
    /*verilator no_inline_task*/
    logic [31:0] value;
    read_register(AddressDropped, value);
    dropped = int'(value[15:0]);
  endtask

  // beam table
  task automatic write_beam_table(input int set);
    /*verilator no_inline_task*/
    for (int beam = 0; beam < 16; beam++) begin
      for (int word = 0; word < 4; word++) begin
        write_register(AddressStage + 16'(8 * word), table_words[64 * set + 4 * beam + word][31:0]);
        write_register(AddressStage + 16'(8 * word + 4), table_words[64 * set + 4 * beam + word][63:32]);
      end
      write_register(AddressCommit, 32'(beam));
    end
    table_in_force = set;
  endtask

  // Writes one beam of the set in force again and commits it eight times over, a commit about every
  // twelve cycles, so that commits meet the pushes of queued occasions and every occasion must still report
  // as expected.
  task automatic commit_again();
    /*verilator no_inline_task*/
    int beam;
    beam = recommit_beam;
    for (int word = 0; word < 4; word++) begin
      write_register(AddressStage + 16'(8 * word), table_words[64 * table_in_force + 4 * beam + word][31:0]);
      write_register(AddressStage + 16'(8 * word + 4), table_words[64 * table_in_force + 4 * beam + word][63:32]);
    end
    repeat (8) begin
      write_register(AddressCommit, 32'(beam));
      recommits++;
    end
    recommit_beam = (beam + 1) % 16;
  endtask

  task automatic report_recommits();
    /*verilator no_inline_task*/
    $display("beam table rewritten %0d times in traffic", recommits);
    if (recommits < 16)
      fail($sformatf("only %0d beams were written again in traffic", recommits));
    check_beam_table(1'b0, "beam table after the rewrites");
    recommits = 0;
  endtask

  task automatic check_beam_table(input bit cleared, input string what);
    /*verilator no_inline_task*/
    logic [63:0] expected;
    for (int beam = 0; beam < 16; beam++)
      for (int word = 0; word < 4; word++) begin
        expected = cleared ? 64'h0 : table_words[64 * table_in_force + 4 * beam + word];
        check_register(AddressTable + 16'(32 * beam + 8 * word), expected[31:0], '1, what);
        check_register(AddressTable + 16'(32 * beam + 8 * word + 4), expected[63:32], '1, what);
      end
  endtask

  // Occasion n takes its own beam table, which may be written only once occasion n - 1 has left the
  // queue for the partitions.
  function automatic int table_for(input int occasion);
    return table_of[occasion % occasion_count];
  endfunction

  task automatic feed_one(input bit enabled, output bit queued);
    /*verilator no_inline_task*/
    int level;
    int reported;
    int next;

    queued = 1'b0;
    read_status(level, reported, next);
    if (next != (number_base + schedule_next) % 256)
      fail($sformatf("STATUS gives %0d as the next occasion, expected %0d", next, (number_base + schedule_next) % 256));
    if (table_for(schedule_next) != table_in_force) begin
      if (!enabled || level != 0)
        return;
      write_beam_table(table_for(schedule_next));
    end
    if (level < 4) begin
      write_register(AddressSchedule, schedule_words[schedule_next % occasion_count]);
      schedule_next++;
      queued = 1'b1;
    end
  endtask

  initial begin
    bit queued;

    feeding = 1'b0;
    feeder_busy = 1'b0;
    forever begin
      @(host_edge);
      if (feeding && (schedule_next < schedule_limit || recommit)) begin
        feeder_busy = 1'b1;
        if (schedule_next < schedule_limit)
          feed_one(1'b1, queued);
        if (recommit)
          commit_again();
        feeder_busy = 1'b0;
        repeat (16)
          @(host_edge);
      end
    end
  end

  task automatic stop_feeding();
    /*verilator no_inline_task*/
    feeding = 1'b0;
    while (feeder_busy)
      @(host_edge);
  endtask

  // TAP master, driving on the falling edge
  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    /*verilator no_inline_task*/
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(tap_edge);
    data_out = tap_out;
  endtask

  task automatic tap_reset();
    /*verilator no_inline_task*/
    bit unused;
    repeat (5)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    /*verilator no_inline_task*/
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int position = 0; position < 4; position++)
      tap_step(position == 3, instruction[position], captured[position]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_data(input int length, input logic [31:0] value, output logic [31:0] captured);
    /*verilator no_inline_task*/
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_data_selected(length, value, captured);
  endtask

  // from Select-DR-Scan, so that the capture falls on the second rising edge of tck
  task automatic tap_data_selected(input int length, input logic [31:0] value, output logic [31:0] captured);
    /*verilator no_inline_task*/
    bit unused;
    captured = '0;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int position = 0; position < length; position++)
      tap_step(position == length - 1, value[position], captured[position]);
    tap_step(1'b1, 1'b0, unused);
    update_cycle = cycle;
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic check_idcode(input string what);
    /*verilator no_inline_task*/
    logic [31:0] captured;
    tap_data(32, 32'h0, captured);
    if (captured !== IdcodeValue)
      fail($sformatf("%s: IDCODE %08h, expected %08h", what, captured, IdcodeValue));
  endtask

  // The open network shifts the SIB first, then the registers of partitions 0 to 3 and the top, each
  // {fail, done, run} with run next to tdo.
  function automatic logic [31:0] segment_value(input logic [4:0] run);
    logic [31:0] value;
    value = 32'h1;
    for (int group = 0; group < 5; group++)
      value[3 * group + 1] = run[group];
    return value;
  endfunction

  function automatic logic [2:0] group_status(input logic [31:0] captured, input int group);
    return captured[3 * group + 1 +: 3];
  endfunction

  function automatic string group_name(input int group);
    return group == 4 ? "top" : $sformatf("partition %0d", group);
  endfunction

  task automatic bist_scan_value(input logic [31:0] value, output logic [31:0] captured);
    /*verilator no_inline_task*/
    tap_data(16, value, captured);
    if (captured[0] !== 1'b1)
      fail("open SIB captured 0");
  endtask

  task automatic bist_scan(input logic [4:0] run, output logic [31:0] captured);
    /*verilator no_inline_task*/
    bist_scan_value(segment_value(run), captured);
  endtask

  task automatic check_bist_status(input logic [31:0] captured, input logic [2:0] expected, input string what);
    /*verilator no_inline_task*/
    for (int group = 0; group < 5; group++)
      if (group_status(captured, group) !== expected)
        fail($sformatf("%s: memory test of the %s shows %b, expected %b", what, group_name(group),
                       group_status(captured, group), expected));
  endtask

  task automatic open_sib();
    /*verilator no_inline_task*/
    logic [3:0]  captured_instruction;
    logic [31:0] captured;
    tap_instruction(InstructionIjtag, captured_instruction);
    if (captured_instruction !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured_instruction));
    tap_data(1, 32'h1, captured);
    if (captured[0] !== 1'b0)
      fail("closed SIB captured 1");
  endtask

  task automatic bist_start_all();
    /*verilator no_inline_task*/
    logic [31:0] captured;
    open_sib();
    bist_scan(5'b11111, captured);
    check_bist_status(captured, 3'b000, "before the start");
  endtask

  // waits
  task automatic core_cycles(input int count);
    /*verilator no_inline_task*/
    repeat (count)
      @(posedge clk);
  endtask

  task automatic host_cycles(input int count);
    /*verilator no_inline_task*/
    repeat (count)
      @(host_edge);
  endtask

  task automatic wait_core_state(input bit in_reset, input string what);
    /*verilator no_inline_task*/
    logic [31:0] value;
    bit          error;
    int          polls;

    polls = 0;
    do begin
      bus_access(1'b0, AddressHostStatus, 32'h0, 3'd2, value, error);
      if (error)
        fail("HSTATUS read gave ERROR");
      if (++polls > 200) begin
        fail($sformatf("%s: HSTATUS bit 0 never became %0d", what, in_reset));
        break;
      end
    end while (value[0] !== in_reset);
  endtask

  // core reset
  task automatic assert_core_reset();
    /*verilator no_inline_task*/
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    /*verilator no_inline_task*/
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input string what);
    /*verilator no_inline_task*/
    assert_core_reset();
    core_cycles(8);
    wait_core_state(1'b1, what);
    release_core_reset();
    wait_core_state(1'b0, what);
  endtask

  // phases
  task automatic clear_symbol_timing();
    /*verilator no_inline_task*/
    for (int stream = 0; stream < 4; stream++)
      for (int beam = 0; beam < 4; beam++) begin
        beam_samples[stream][beam] = 0;
        beam_symbols[stream][beam] = 0;
        beam_symbol_cycle[stream][beam] = 0;
      end
  endtask

  task automatic stop_traffic();
    /*verilator no_inline_task*/
    @(negedge clk);
    for (int stream = 0; stream < 4; stream++)
      stream_mode[stream] = StreamIdle;
    count_stalls = 1'b0;
  endtask

  task automatic abandon_phase();
    /*verilator no_inline_task*/
    checking = 1'b0;
    detections.delete();
  endtask

  function automatic int phase_budget();
    return repeats * latest_sample_cycle + (most_repetitions + 3) * SymbolCycles + 20000;
  endfunction

  task automatic start_phase(input bit saturated, input bit latency_judged, input int base, input int limit);
    /*verilator no_inline_task*/
    bit queued;

    number_base = base;
    reported_count = 0;
    oldest_open = 0;
    occasion_reported.delete();
    detections.delete();
    expect_incomplete = 1'b0;
    expect_overflow = 1'b0;
    judge_latency = latency_judged;
    clear_symbol_timing();

    if (table_in_force != 0)
      write_beam_table(0);
    write_register(AddressIrqStatus, 32'hF);
    write_register(AddressIrqEnable, 32'hF);
    schedule_next = 0;
    schedule_limit = limit;
    do
      feed_one(1'b0, queued);
    while (queued && schedule_next < schedule_limit);
    write_register(AddressControl, 32'h1);

    @(negedge clk);
    traffic_start = cycle;
    saturate = saturated;
    for (int stream = 0; stream < 4; stream++) begin
      sample_index[stream] = 0;
      stream_mode[stream] = StreamCase;
    end
    checking = 1'b1;
    count_stalls = !saturated;
    feeding = 1'b1;
  endtask

  task automatic wait_phase(input string what);
    /*verilator no_inline_task*/
    int unsigned deadline;
    deadline = cycle + phase_budget() * (pattern_ready ? 3 : 1);
    while (reported_count < repeats * occasion_count || !streams_done()) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%s: %0d of %0d occasions reported, %0d %0d %0d %0d samples taken", what, reported_count,
                       repeats * occasion_count, sample_index[0], sample_index[1], sample_index[2], sample_index[3]));
        finish_run();
      end
    end
    count_stalls = 1'b0;
    core_cycles(500);
  endtask

  // status, interrupt and drop count once every occasion of a phase is reported
  task automatic check_phase_end(input int dropped_before, input string what);
    /*verilator no_inline_task*/
    int          level;
    int          reported;
    int          next;
    int          dropped;
    int          count;
    logic [31:0] value;
    logic [3:0]  expected;

    stop_feeding();
    stop_traffic();
    checking = 1'b0;
    count = repeats * occasion_count;
    read_status(level, reported, next);
    if (level != 0 || reported != int'(last_reported) || next != (number_base + count) % 256)
      fail($sformatf("%s: STATUS level %0d, last reported %0d, next %0d after %0d occasions from %0d, the last summary %0d",
                     what, level, reported, next, count, number_base, last_reported));

    read_dropped(dropped);
    read_register(AddressIrqStatus, value);
    expected = {dropped != dropped_before, expect_overflow, expect_incomplete, 1'b1};
    if (dropped == 16'hFFFF && dropped_before == 16'hFFFF)
      expected[3] = value[3];
    if (value[3:0] !== expected)
      fail($sformatf("%s: IRQ_STATUS %b, expected %b", what, value[3:0], expected));
    host_cycles(16);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low with IRQ_STATUS %b enabled", what, value[3:0]));
    write_register(AddressIrqEnable, 32'h0);
    host_cycles(16);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high with IRQ_STATUS %b disabled", what, value[3:0]));
    write_register(AddressIrqEnable, 32'h1);
    host_cycles(16);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low with IRQ_STATUS bit 0 enabled", what));

    // each status bit clears alone
    write_register(AddressIrqStatus, 32'h1);
    check_register(AddressIrqStatus, {28'h0, value[3:1], 1'b0}, 32'hF, {what, ", after clearing bit 0"});
    host_cycles(16);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high after IRQ_STATUS bit 0 was cleared", what));
    write_register(AddressIrqStatus, 32'hE);
    check_register(AddressIrqStatus, 32'h0, 32'hF, {what, ", after clearing"});
    write_register(AddressIrqEnable, 32'hF);
  endtask

  task automatic run_phase(input bit saturated, input bit latency_judged, input int base, input string what);
    /*verilator no_inline_task*/
    int dropped_before;
    read_dropped(dropped_before);
    start_phase(saturated, latency_judged, base, repeats * occasion_count);
    wait_phase(what);
    check_phase_end(dropped_before, what);
  endtask

  // set-up
  task automatic check_bus_errors();
    /*verilator no_inline_task*/
    int          level;
    int          reported;
    int          next;

    for (int kind = 0; kind < 2; kind++) begin
      hsel <= 1'b1;
      htrans <= 2'(kind);
      haddr <= AddressStatus;
      hwrite <= 1'b0;
      hsize <= 3'd2;
      @(host_edge);
      bus_idle();
      @(host_edge);
      if (host_ready !== 1'b1 || host_error !== 1'b0)
        fail($sformatf("htrans %0d did not get a zero-wait OKAY", kind));
    end

    expect_error(1'b0, AddressId, 32'h0, 3'd0, "byte read");
    expect_error(1'b0, AddressStatus, 32'h0, 3'd1, "halfword read");
    write_register(AddressStage, 32'hA5A5_5A5A);
    expect_error(1'b1, AddressStage, 32'h1234_5678, 3'd1, "halfword write");
    expect_error(1'b1, AddressStage, 32'h1234_5678, 3'd0, "byte write");
    check_register(AddressStage, 32'hA5A5_5A5A, '1, "staging word after refused writes");
    expect_error(1'b0, 16'h0008, 32'h0, 3'd2, "unmapped");
    expect_error(1'b0, 16'h011C, 32'h0, 3'd2, "unmapped");
    expect_error(1'b0, 16'h0220, 32'h0, 3'd2, "unmapped");
    expect_error(1'b0, 16'h0FFC, 32'h0, 3'd2, "unmapped");
    expect_error(1'b0, 16'h1200, 32'h0, 3'd2, "unmapped");
    expect_error(1'b0, 16'hFFFC, 32'h0, 3'd2, "unmapped");
    expect_error(1'b1, 16'h011C, 32'h0, 3'd2, "unmapped");
    expect_error(1'b1, 16'h00F0, 32'h0, 3'd2, "unmapped");
    expect_error(1'b0, AddressId + 16'h2, 32'h0, 3'd2, "misaligned");
    expect_error(1'b0, AddressControl + 16'h1, 32'h0, 3'd2, "misaligned");
    expect_error(1'b1, AddressStage + 16'h3, 32'h0, 3'd2, "misaligned");
    check_register(AddressStage, 32'hA5A5_5A5A, '1, "staging word after a misaligned write");

    expect_error(1'b1, AddressTable + 16'h0024, ~table_words[64 * table_in_force + 4][63:32], 3'd2,
                 "beam table write");
    check_register(AddressTable + 16'h0024, table_words[64 * table_in_force + 4][63:32], '1,
                   "beam table after a refused write");

    expect_error(1'b1, AddressSchedule, 32'h0000_FFFF, 3'd2, "SCHED with R = 0");
    expect_error(1'b1, AddressSchedule, 32'h000D_FFFF, 3'd2, "SCHED with R = 13");
    expect_error(1'b1, AddressSchedule, 32'h000F_0001, 3'd2, "SCHED with R = 15");
    read_status(level, reported, next);
    if (level != 0 || next != 0)
      fail($sformatf("refused SCHED writes changed STATUS: level %0d, next %0d", level, next));

    // four occasions fill the queue while the schedule is disabled
    for (int occasion = 0; occasion < 4; occasion++)
      write_register(AddressSchedule, occasion == 3 ? 32'h000C_0000 : 32'h0001_0001);
    read_status(level, reported, next);
    if (level != 4 || next != 4)
      fail($sformatf("four queued occasions give STATUS level %0d, next %0d", level, next));
    expect_error(1'b1, AddressSchedule, 32'h0001_0001, 3'd2, "SCHED into a full queue");
    read_status(level, reported, next);
    if (level != 4 || next != 4)
      fail($sformatf("SCHED into a full queue changed STATUS: level %0d, next %0d", level, next));
  endtask

  task automatic bring_up();
    /*verilator no_inline_task*/
    int level;
    int reported;
    int next;

    check_register(AddressId, IdValue, '1, "ID");
    wait_core_state(1'b0, "start");
    check_register(AddressHostStatus, 32'h0, 32'h3, "HSTATUS after reset");
    check_register(AddressControl, 32'h0, 32'h1, "CTRL after reset");
    check_register(AddressIrqStatus, 32'h0, 32'hF, "IRQ_STATUS after reset");
    check_register(AddressIrqEnable, 32'h0, 32'hF, "IRQ_ENABLE after reset");
    check_register(AddressDropped, 32'h0, 32'hFFFF, "DROPPED after reset");
    read_status(level, reported, next);
    if (level != 0 || next != 0)
      fail($sformatf("STATUS after reset: level %0d, next %0d", level, next));

    for (int word = 0; word < 4; word++) begin
      write_register(AddressStage + 16'(8 * word), table_words[word][31:0]);
      write_register(AddressStage + 16'(8 * word + 4), table_words[word][63:32]);
    end
    for (int word = 0; word < 4; word++) begin
      check_register(AddressStage + 16'(8 * word), table_words[word][31:0], '1, "staging word");
      check_register(AddressStage + 16'(8 * word + 4), table_words[word][63:32], '1, "staging word");
    end
    write_beam_table(0);
    check_beam_table(1'b0, "beam table");
    check_bus_errors();

    // rst_n empties the queue and the staging words and keeps the beam table
    pulse_core_reset("rst_n after set-up");
    read_status(level, reported, next);
    if (level != 0 || next != 0)
      fail($sformatf("STATUS after rst_n: level %0d, next %0d", level, next));
    check_register(AddressStage, 32'h0, '1, "staging word after rst_n");
    check_beam_table(1'b0, "beam table after rst_n");

    check_idcode("IDCODE after reset");
  endtask

  // runs
  task automatic run_workload();
    /*verilator no_inline_task*/
    int unsigned start_ns;

    start_ns = int'($realtime);
    stall_cycles = 0;
    worst_latency = 0;
    run_phase(1'b0, 1'b1, 0, "workload at the input rate");
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    if (stall_cycles != 0)
      fail($sformatf("%0d stall cycles at the input rate", stall_cycles));

    // The same occasions twice over, offered as fast as the partitions take them. A beam's ring then
    // fills, and the spacing of its symbols gives the time to correlate one symbol of every beam.
    worst_symbol_spacing = 0;
    repeats = 2;
    run_phase(1'b1, 1'b0, occasion_count, "workload saturated");
    repeats = 1;
    if (worst_symbol_spacing == 0)
      fail("too few symbols a beam to measure the symbol time");
    $display("FIGURE symbol_cycles %0d", worst_symbol_spacing);
    if (worst_symbol_spacing > SymbolCycles)
      fail($sformatf("a partition takes %0d cycles a symbol", worst_symbol_spacing));
  endtask

  // An occasion of zero samples leaves every profile at zero, so no lag is quiet and no zone may give a
  // candidate.
  task automatic run_quiet_occasion(input string what);
    /*verilator no_inline_task*/
    int          level;
    int          reported;
    int          next;
    int unsigned deadline;

    read_status(level, reported, next);
    if (level != 0)
      fail($sformatf("%s: schedule queue holds %0d occasions", what, level));
    write_register(AddressIrqStatus, 32'hF);
    write_register(AddressSchedule, 32'h0001_FFFF);
    direct_summary = {1'b1, 8'(next), 6'd0, 8'd0, 8'd0, 1'b0, 16'h0000, 16'hFFFF};
    direct_done = 1'b0;
    direct_mode = 1'b1;
    @(negedge clk);
    for (int stream = 0; stream < 4; stream++) begin
      quiet_index[stream] = 0;
      stream_mode[stream] = StreamQuiet;
    end
    deadline = cycle + 4 * SymbolCycles;
    while (!direct_done && cycle < deadline)
      @(posedge clk);
    if (!direct_done)
      fail($sformatf("%s: no summary within %0d cycles", what, 4 * SymbolCycles));
    for (int stream = 0; stream < 4; stream++)
      if (quiet_index[stream] != 4 * SymbolSamples)
        fail($sformatf("%s: stream %0d took %0d of %0d samples", what, stream, quiet_index[stream],
                       4 * SymbolSamples));
    core_cycles(200);
    direct_mode = 1'b0;
    stop_traffic();
    check_register(AddressStatus, {8'h0, 8'(next + 1), 8'(next), 8'h0}, 32'h00FF_FF07, {what, ", STATUS"});
    check_register(AddressIrqStatus, 32'h1, 32'hF, {what, ", IRQ_STATUS"});
  endtask

  // Samples outside any occasion on all four streams until the 16-bit count must have saturated
  task automatic flood_dropped(input string what);
    /*verilator no_inline_task*/
    int          dropped;
    int unsigned deadline;

    @(negedge clk);
    flood_accepted = 0;
    for (int stream = 0; stream < 4; stream++)
      stream_mode[stream] = StreamFlood;
    deadline = cycle + 40000;
    while (flood_accepted < 65536 + 100 && cycle < deadline)
      @(posedge clk);
    stop_traffic();
    core_cycles(20);
    if (flood_accepted < 65536 + 100)
      fail($sformatf("%s: %0d samples taken in 40000 cycles", what, flood_accepted));
    read_dropped(dropped);
    if (dropped != 16'hFFFF)
      fail($sformatf("%s: DROPPED reads %0d after %0d samples", what, dropped, flood_accepted));
    check_register(AddressIrqStatus, 32'h8, 32'h8, {what, ", IRQ_STATUS"});
  endtask

  // A flag is held until another beam's window frees the bank that its occasion needs, and the held cycles
  // must count for that window.
  task automatic run_held_case();
    /*verilator no_inline_task*/
    int base;
    base = occasion_count;
    case_name = "held";
    load_case();
    table_in_force = -1;
    run_phase(1'b0, 1'b0, base, "flag held until a window frees a bank");
  endtask

  // Occasion 0 of the partition, four symbols on all four beams, is still open when beams 0 and 1 flag
  // occasion 2, whose banks their searches of occasion 0 have just freed.
  task automatic run_overlap_part_case();
    /*verilator no_inline_task*/
    int base;
    base = number_base + occasion_count;
    case_name = "overlap_part";
    load_case();
    table_in_force = -1;
    run_phase(1'b0, 1'b1, base, "occasions overlapping in one partition");
  endtask

  // Each terminal of this case clears its threshold by less than one step of its beam's scale. A beam with
  // zone size 1 in each partition holds its search at each later candidate of a run of adjacent lags, and
  // five roots pass 139 in their increment where theta is close to 139.
  task automatic run_boundary_case();
    /*verilator no_inline_task*/
    int base;
    base = occasion_count;
    case_name = "boundary";
    load_case();
    table_in_force = -1;
    run_phase(1'b0, 1'b1, base, "terminals one scale step above their thresholds");
  endtask

  // Beams 4p and 4p + 1, and 4p + 2 and 4p + 3, give adjacent candidates, so they reach the resolver as one
  // pair. Pairs of one key, and pairs that meet a key of partition 0, sit on either side of 7/8 and 8/7. The
  // last occasion fills all 32 entries and updates the last one from the second candidate of a pair.
  task automatic run_pairs_case();
    /*verilator no_inline_task*/
    int level;
    int reported;
    int next;

    read_status(level, reported, next);
    case_name = "pairs";
    load_case();
    table_in_force = -1;
    run_phase(1'b0, 1'b1, next, "candidate pairs of one key and pairs meeting a kept key");
  endtask

  // Seven back-to-back copies of the case, fourteen occasions, give more reports than the queue holds while
  // rpt_ready stays low. The queue takes seven occasions of 33 reports, and four more may be sent unreported,
  // so the resolver, the schedule and at last the sample streams must wait.
  task automatic run_backpressure();
    /*verilator no_inline_task*/
    repeats = 7;
    pass_span = latest_sample_cycle + 1;
    closed_until = repeats * pass_span;
    pattern_ready = 1'b1;
    stall_cycles = 0;
    recommit = 1'b1;
    run_phase(1'b0, 1'b0, 0, "back-pressure");
    recommit = 1'b0;
    report_recommits();
    $display("samples held back for %0d cycles", stall_cycles);
    if (stall_cycles == 0)
      fail("the full report queue never held the samples back");
    pattern_ready = 1'b0;
    repeats = 1;
  endtask

  task automatic run_reset_core();
    /*verilator no_inline_task*/
    logic [31:0] value;
    bit          error;
    int          level;
    int          reported;
    int          next;
    int          dropped;
    int unsigned deadline;

    start_phase(1'b0, 1'b0, 0, occasion_count);
    core_cycles(latest_sample_cycle / 2);

    // a core-side read waiting in the crossing when rst_n asserts
    stop_feeding();
    bus_start(1'b0, AddressStatus, 32'h0, 3'd2);
    @(host_edge);
    if (host_ready !== 1'b0)
      fail("core-side read finished without a wait state");
    assert_core_reset();
    abandon_phase();
    stop_traffic();
    @(negedge clk);
    park_accepted = 0;
    for (int stream = 0; stream < 4; stream++)
      stream_mode[stream] = StreamPark;
    bus_finish(AddressStatus, value, error);
    if (!error)
      fail("core-side read in flight at rst_n ended with OKAY");

    wait_core_state(1'b1, "mid-traffic rst_n");
    expect_error(1'b0, AddressStatus, 32'h0, 3'd2, "core-side read in core reset");
    expect_error(1'b1, AddressControl, 32'h1, 3'd2, "core-side write in core reset");
    check_register(AddressId, IdValue, '1, "ID in core reset");
    core_cycles(20);
    if (park_accepted != 0)
      fail("a sample was taken in core reset");
    release_core_reset();

    // first core-side access in the hclk cycle after HSTATUS shows the core running
    wait_core_state(1'b0, "mid-traffic rst_n");
    read_status(level, reported, next);
    if (level != 0 || next != 0)
      fail($sformatf("STATUS after mid-traffic rst_n: level %0d, next %0d", level, next));
    check_register(AddressControl, 32'h0, 32'h1, "CTRL after mid-traffic rst_n");
    check_register(AddressIrqEnable, 32'h0, 32'hF, "IRQ_ENABLE after mid-traffic rst_n");

    // a sample waits on each stream, is taken in the first cycle of smpK_ready and is dropped
    deadline = cycle + 1000;
    while (park_accepted < 4 && cycle < deadline)
      @(posedge clk);
    if (park_accepted != 4)
      fail($sformatf("%0d of 4 waiting samples taken after rst_n", park_accepted));
    stop_traffic();
    core_cycles(20);
    read_dropped(dropped);
    if (dropped != 4)
      fail($sformatf("DROPPED reads %0d after four samples outside any occasion", dropped));
    check_register(AddressIrqStatus, 32'h8, 32'hF, "IRQ_STATUS after dropped samples");
    check_beam_table(1'b0, "beam table after mid-traffic rst_n");

    run_phase(1'b0, 1'b1, 0, "traffic after rst_n");

    flood_dropped("samples outside any occasion");
    check_reset_release(1'b0, "rst_n release");
    check_reset_release(1'b1, "rst_n release in test mode");
  endtask

  // rst_n is released on the second clk edge through its synchronizer, and test_mode passes it straight
  // through. smpK_ready is registered, so it rises one edge later.
  task automatic check_reset_release(input bit bypass, input string what);
    /*verilator no_inline_task*/
    int edges;
    int dropped;

    assert_core_reset();
    test_mode = bypass;
    core_cycles(4);
    release_core_reset();
    edges = 0;
    do begin
      @(negedge clk);
      edges++;
    end while (smp_ready !== 4'hF && edges < 8);
    if (bypass ? edges != 1 : edges < 3 || edges > 4)
      fail($sformatf("%s: smpK_ready rose %0d edges after rst_n was released", what, edges));
    core_cycles(4);
    test_mode = 1'b0;
    wait_core_state(1'b0, what);
    read_dropped(dropped);
    if (dropped != 0)
      fail($sformatf("%s: DROPPED reads %0d after rst_n", what, dropped));
  endtask

  task automatic pulse_host_reset();
    /*verilator no_inline_task*/
    hresetn <= 1'b0;
    bus_idle();
    host_cycles(6);
    if (irq !== 1'b0)
      fail("irq high in host reset");
    hresetn <= 1'b1;
    host_cycles(2);
  endtask

  task automatic run_reset_host();
    /*verilator no_inline_task*/
    int level;
    int reported;
    int next;
    int after;
    int dropped_before;
    int unsigned quarter;

    if (occasion_count < 2)
      fail($sformatf("case %s has one occasion, two are needed", case_name));
    quarter = int'(sample_words[last_words[0][31:30] * SampleDepth + int'(last_words[0][23:0])][63:40]) / 4;
    read_dropped(dropped_before);
    start_phase(1'b0, 1'b1, 0, occasion_count - 1);
    core_cycles(quarter);

    // hresetn between transfers
    stop_feeding();
    @(host_edge);
    pulse_host_reset();
    check_register(AddressId, IdValue, '1, "ID in the first cycle after hresetn");
    check_register(AddressIrqEnable, 32'hF, 32'hF, "IRQ_ENABLE across hresetn");

    // A one-cycle hresetn just after a beam-table read, which the core answers late, was passed to the
    // crossing. The next core-side read, issued as soon as the slave leaves reset, must wait for that
    // handshake and return its own data.
    host_cycles(8);
    bus_start(1'b0, AddressTable + 16'h0028, 32'h0, 3'd2);
    host_cycles(2);
    if (host_ready !== 1'b0)
      fail("core-side read finished within one wait state");
    hresetn <= 1'b0;
    bus_idle();
    @(host_edge);
    hresetn <= 1'b1;
    host_cycles(2);
    check_register(AddressControl, 32'h1, '1, "CTRL read first after a read cut by hresetn");
    check_register(AddressIrqEnable, 32'hF, '1, "IRQ_ENABLE after a read cut by hresetn");

    // hresetn while a SCHED waits for the core
    core_cycles(quarter);
    read_status(level, reported, next);
    if (level >= 4 || schedule_next != occasion_count - 1 || table_for(schedule_next) != table_in_force)
      fail($sformatf("no SCHED to cut: level %0d, %0d of %0d queued", level, schedule_next, occasion_count));
    bus_start(1'b1, AddressSchedule, schedule_words[schedule_next], 3'd2);
    @(host_edge);
    @(host_edge);
    if (host_ready !== 1'b0)
      fail("core-side write finished within two wait states");
    pulse_host_reset();
    check_register(AddressId, IdValue, '1, "ID in the first cycle after hresetn");
    read_status(level, reported, after);

    // a write already passed to the core completes there once, else it is written again
    if (after == (next + 1) % 256)
      schedule_next++;
    else if (after != next)
      fail($sformatf("SCHED cut by hresetn moved the next occasion from %0d to %0d", next, after));
    if (after == next)
      $display("SCHED cut by hresetn did not reach the core");
    else
      $display("SCHED cut by hresetn completed in the core");
    schedule_limit = occasion_count;
    feeding = 1'b1;

    wait_phase("traffic across hresetn");
    check_phase_end(dropped_before, "traffic across hresetn");
  endtask

  // The run bits take effect by the end of Update-DR, then cross from tck to clk and pass the port
  // registers. The ports must be held 40 cycles after Update-DR was entered.
  task automatic set_hold_expected();
    /*verilator no_inline_task*/
    while (cycle < update_cycle + 40)
      @(posedge clk);
    @(negedge clk);
    hold_expected = 1'b1;
  endtask

  task automatic check_hold_access(input string what);
    /*verilator no_inline_task*/
    check_register(AddressHostStatus, 32'h2, 32'h3, {what, ", HSTATUS"});
    expect_error(1'b0, AddressStatus, 32'h0, 3'd2, {what, ", core-side read"});
    expect_error(1'b1, AddressControl, 32'h0, 3'd2, {what, ", core-side write"});
    check_register(AddressId, IdValue, '1, {what, ", ID"});
  endtask

  task automatic leave_hold(input string what);
    /*verilator no_inline_task*/
    assert_core_reset();
    abandon_phase();
    @(negedge clk);
    hold_expected = 1'b0;
    for (int stream = 0; stream < 4; stream++)
      stream_mode[stream] = StreamIdle;
    core_cycles(8);
    wait_core_state(1'b1, what);
    release_core_reset();
    wait_core_state(1'b0, what);
    check_register(AddressHostStatus, 32'h0, 32'h3, {what, ", HSTATUS"});
  endtask

  // The group with the stuck bit may show fail before done, and fail never falls while run stays set.
  task automatic wait_bist_done(input int faulty, input string what);
    /*verilator no_inline_task*/
    logic [31:0] captured;
    logic [2:0]  status;
    logic [2:0]  expected;
    logic [4:0]  failed;
    int          polls;
    bit          done;

    failed = '0;
    polls = 0;
    do begin
      bist_scan(5'b11111, captured);
      done = 1'b1;
      for (int group = 0; group < 5; group++) begin
        status = group_status(captured, group);
        if (status !== 3'b001 && status !== 3'b011
            && !(group == faulty && (status === 3'b101 || status === 3'b111)))
          fail($sformatf("%s: memory test of the %s shows %b while running", what, group_name(group), status));
        if (failed[group] && status[2] !== 1'b1)
          fail($sformatf("%s: fail of the %s fell while run was set", what, group_name(group)));
        failed[group] = failed[group] | status[2] === 1'b1;
        if (status[1] !== 1'b1)
          done = 1'b0;
      end
      if (++polls > 400) begin
        fail($sformatf("%s: memory test not done after 400 polls", what));
        break;
      end
    end while (!done);

    for (int group = 0; group < 5; group++) begin
      expected = group == faulty ? 3'b111 : 3'b011;
      if (group_status(captured, group) !== expected)
        fail($sformatf("%s: memory test of the %s ended with %b, expected %b", what, group_name(group),
                       group_status(captured, group), expected));
    end
  endtask

  // polls the restarted tests until the faulty group shows its fault, before any group is done
  task automatic wait_bist_fail(input int faulty, input string what);
    /*verilator no_inline_task*/
    logic [31:0] captured;
    logic [2:0]  status;
    int          polls;

    polls = 0;
    do begin
      bist_scan(5'b11111, captured);
      for (int group = 0; group < 5; group++) begin
        status = group_status(captured, group);
        if (status !== 3'b001 && !(group == faulty && status === 3'b101))
          fail($sformatf("%s: memory test of the %s shows %b while running", what, group_name(group), status));
      end
      if (++polls > 4) begin
        fail($sformatf("%s: no fault found after 4 polls", what));
        break;
      end
    end while (group_status(captured, faulty) !== 3'b101);
  endtask

  // memory faults, injected by the symbol buffer model
  function automatic string ring_path(input int part, input int beam);
    return $sformatf("u_part%0d.u_symbol_writer.g_beam[%0d].u_ring.u_macro", part, beam);
  endfunction

  task automatic set_memory_fault(input string target, input bit port_b, input int bit_index, input bit value);
    /*verilator no_inline_task*/
    prach_sram_fault::target = target;
    prach_sram_fault::port_b = port_b;
    prach_sram_fault::bit_index = bit_index;
    prach_sram_fault::stuck_value = value;
    prach_sram_fault::hits = 0;
    prach_sram_fault::revision++;
    core_cycles(2);
    if (target.len() != 0 && prach_sram_fault::hits != 1)
      fail($sformatf("%0d memories match the fault path %s", prach_sram_fault::hits, target));
  endtask

  // Every run bit stays set, so each group restarts after rst_n and must show run alone. A capture at the
  // third tck edge after rst_n falls must already show the failed test cleared. Then rst_n is released at
  // each clk cycle of one tck period, from four tck edges down to one before the capture. Each of these
  // resets falls once the faulty group has found its fault again, so that a fail bit which outlived the
  // reset would show in the capture.
  task automatic check_status_after_core_reset(input int faulty, input string what);
    /*verilator no_inline_task*/
    logic [31:0] captured;
    bit          unused;

    @(negedge clk);
    hold_expected = 1'b0;
    for (int phase = 0; phase < 7; phase += 3) begin
      @(negedge tck);
      tms = 1'b1;
      tdi = 1'b0;
      repeat (phase + 1)
        @(negedge clk);
      rst_n = 1'b0;
      @(tap_edge);
      tap_data_selected(16, segment_value(5'b11111), captured);
      if (captured[0] !== 1'b1)
        fail("open SIB captured 0");
      check_bist_status(captured, 3'b001, $sformatf("%s, captured at the third tck edge, %0d clk cycles late",
                                                    what, phase));
      release_core_reset();
      wait_bist_done(faulty, $sformatf("%s, test run again", what));
    end

    for (int edges = 0; edges < 4; edges++)
      for (int phase = 0; phase < 15; phase++) begin
        if (edges + phase > 0)
          wait_bist_fail(faulty, $sformatf("%s, test run again", what));
        assert_core_reset();
        repeat (3)
          tap_step(1'b0, 1'b0, unused);
        fork
          begin
            repeat (edges)
              @(tap_edge);
            repeat (phase + 1)
              @(negedge clk);
            rst_n = 1'b1;
          end
        join_none
        tap_step(1'b0, 1'b0, unused);
        bist_scan(5'b11111, captured);
        check_bist_status(captured, 3'b001,
                          $sformatf("%s, released %0d tck edges and %0d clk cycles before the capture", what,
                                    4 - edges, phase));
      end
    wait_core_state(1'b0, what);
    host_cycles(8);
    check_hold_access({what, ", hold"});
    @(negedge clk);
    hold_expected = 1'b1;
  endtask

  // In test mode rst_n reaches every register directly, so a pulse between two clk edges must clear the
  // status without a clock. The first clk edge after the pulse comes before the Select-DR edge of tck and
  // the next one after it, so a fail bit that only a clock edge clears would be at the synchronizer then.
  task automatic check_status_after_reset_pulse(input int faulty, input string what);
    /*verilator no_inline_task*/
    logic [31:0] captured;
    realtime     reference;
    realtime     select_edge;
    realtime     last_rise;
    realtime     start;

    @(negedge clk);
    hold_expected = 1'b0;
    test_mode = 1'b1;

    // last clk edge before the Select-DR edge
    @(posedge clk);
    reference = $realtime;
    do begin
      @(tap_edge);
      select_edge = $realtime + 2.0 * TckHalf;
      last_rise = reference + clk_period * ($ceil((select_edge - reference) / clk_period) - 1.0);
    end while (last_rise <= $realtime);
    start = last_rise - clk_period > $realtime ? last_rise - clk_period : $realtime;

    fork
      begin
        @(negedge tck);
        tms = 1'b1;
        tdi = 1'b0;
      end
      begin
        #(start + (last_rise - start) / 4.0 - $realtime);
        rst_n = 1'b0;
        #((last_rise - start) / 2.0);
        rst_n = 1'b1;
      end
    join
    @(tap_edge);
    tap_data_selected(16, segment_value(5'b11111), captured);
    if (captured[0] !== 1'b1)
      fail("open SIB captured 0");
    check_bist_status(captured, 3'b001, {what, ", captured at the third tck edge"});
    wait_bist_done(faulty, {what, ", test run again"});

    @(negedge clk);
    test_mode = 1'b0;
    host_cycles(8);
    check_hold_access({what, ", hold"});
    @(negedge clk);
    hold_expected = 1'b1;
  endtask

  // A stuck read bit fails its own group alone. After rst_n and after trst_n the status shows no fail and no
  // done from the first capture on.
  task automatic check_memory_faults();
    /*verilator no_inline_task*/
    logic [31:0] captured;
    string       path;
    bit          unused;

    if (!$value$plusargs("fault_path=%s", path))
      path = ring_path(0, 1);
    set_memory_fault(path, 1'b1, 5, 1'b1);
    bist_scan(5'b11111, captured);
    wait_bist_done(0, "port B bit 5 of a symbol buffer stuck at 1");

    check_status_after_core_reset(0, "rst_n after a failed test");
    wait_bist_done(0, "port B fault after rst_n");
    check_status_after_reset_pulse(0, "rst_n pulse in test mode after a failed test");

    pulse_tap_reset();
    tap_step(1'b0, 1'b0, unused);
    open_sib();
    bist_scan(5'b00000, captured);
    check_bist_status(captured, 3'b000, "first capture after trst_n");
    check_hold_access("memory test hold after trst_n");

    // a read bit stuck at 0 shows only in the elements that read ones
    set_memory_fault(ring_path(3, 2), 1'b1, 30, 1'b0);
    bist_scan(5'b11111, captured);
    wait_bist_done(3, "port B bit 30 of a symbol buffer stuck at 0");
    bist_scan(5'b00000, captured);
    bist_scan(5'b00000, captured);
    check_bist_status(captured, 3'b000, "after run was cleared on a failed test");

    // Port A of a ring only writes in function, and the test reads every ring through port B, so a stuck
    // port A read bit must leave every group passing.
    set_memory_fault(ring_path(3, 2), 1'b0, 30, 1'b0);
    bist_scan(5'b11111, captured);
    wait_bist_done(-1, "port A bit 30 of a symbol buffer stuck at 0");
    bist_scan(5'b00000, captured);
    bist_scan(5'b00000, captured);
    check_bist_status(captured, 3'b000, "after run was cleared on a passed test");
    set_memory_fault("", 1'b1, 0, 1'b0);
  endtask

  task automatic run_mbist();
    /*verilator no_inline_task*/
    logic [3:0]  captured_instruction;
    logic [31:0] captured;
    int unsigned started;

    tap_instruction(InstructionBypass, captured_instruction);
    if (captured_instruction !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured_instruction));
    tap_data(8, 32'hA6, captured);
    if (captured[7:0] !== 8'h4C)
      fail($sformatf("BYPASS returned %02h for a6 shifted through", captured[7:0]));
    tap_instruction(InstructionIdcode, captured_instruction);
    check_idcode("IDCODE instruction");

    // One partition started in mid-traffic holds the block. Update-DR takes only the run bits, and
    // Test-Logic-Reset through tms stops the run but not the hold.
    start_phase(1'b0, 1'b0, 0, occasion_count);
    core_cycles(latest_sample_cycle / 2);
    stop_feeding();
    open_sib();
    bist_scan_value(segment_value(5'b00100) | 32'hDB6C, captured);
    check_bist_status(captured, 3'b000, "before the start");
    set_hold_expected();
    check_hold_access("memory test hold of one partition");
    bist_scan_value(segment_value(5'b00100) | 32'hDB6C, captured);
    for (int group = 0; group < 5; group++)
      if (group == 2 ? group_status(captured, group) !== 3'b001 && group_status(captured, group) !== 3'b011
                     : group_status(captured, group) !== 3'b000)
        fail($sformatf("one partition started: memory test of the %s shows %b", group_name(group),
                       group_status(captured, group)));
    tap_reset();
    open_sib();
    bist_scan(5'b00000, captured);
    check_bist_status(captured, 3'b000, "after Test-Logic-Reset");
    check_hold_access("memory test hold after Test-Logic-Reset");

    // every group
    bist_scan(5'b11111, captured);
    check_bist_status(captured, 3'b000, "before the start of every group");
    started = cycle;

    wait_bist_done(-1, "every group");
    $display("memory test done within %0d cycles", cycle - started);

    // rst_n with every run bit still set starts the groups again, and the hold with them
    assert_core_reset();
    abandon_phase();
    @(negedge clk);
    hold_expected = 1'b0;
    for (int stream = 0; stream < 4; stream++)
      stream_mode[stream] = StreamIdle;
    core_cycles(8);
    wait_core_state(1'b1, "rst_n with the run bits set");
    release_core_reset();
    wait_core_state(1'b0, "rst_n with the run bits set");
    host_cycles(8);
    check_hold_access("memory test hold after rst_n with the run bits set");
    @(negedge clk);
    hold_expected = 1'b1;
    wait_bist_done(-1, "every group after rst_n");

    // clearing run returns the memories and the status, then the SIB closes
    bist_scan(5'b00000, captured);
    bist_scan(5'b00000, captured);
    check_bist_status(captured, 3'b000, "after run was cleared");
    check_memory_faults();
    tap_data(16, 32'h0, captured);
    tap_data(1, 32'h0, captured);
    if (captured[0] !== 1'b0)
      fail("SIB still open after it was closed");
    check_hold_access("memory test hold after the test");

    // rst_n ends the hold, and the test leaves every word at zero
    leave_hold("rst_n after the memory test");
    table_in_force = 0;
    check_beam_table(1'b1, "beam table after the memory test");
    write_beam_table(0);
    check_beam_table(1'b0, "beam table written again");
    run_phase(1'b0, 1'b1, 0, "traffic after the memory test");
  endtask

  // Pause-IR and Pause-DR keep the shift registers. An unassigned code selects BYPASS, and a capture with
  // no shift loads the captured instruction.
  task automatic check_tap_pauses();
    /*verilator no_inline_task*/
    logic [3:0]  instruction;
    logic [3:0]  captured_instruction;
    logic [31:0] captured;
    bit          unused;

    instruction = 4'b0110;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, instruction[0], captured_instruction[0]);
    tap_step(1'b1, instruction[1], captured_instruction[1]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, instruction[2], captured_instruction[2]);
    tap_step(1'b1, instruction[3], captured_instruction[3]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured_instruction !== 4'b0001)
      fail($sformatf("paused instruction scan captured %b", captured_instruction));
    tap_data(8, 32'hA6, captured);
    if (captured[7:0] !== 8'h4C)
      fail($sformatf("instruction %b returned %02h for a6 shifted through", instruction, captured[7:0]));

    // Capture-IR straight to Update-IR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // IDCODE in two halves around Pause-DR
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int position = 0; position < 16; position++)
      tap_step(position == 15, 1'b0, captured[position]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int position = 16; position < 32; position++)
      tap_step(position == 31, 1'b0, captured[position]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== IdcodeValue)
      fail($sformatf("IDCODE across Pause-DR %08h, expected %08h", captured, IdcodeValue));

    // Capture-DR straight to Update-DR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    check_idcode("IDCODE after a capture without shift");
  endtask

  task automatic pulse_tap_reset();
    /*verilator no_inline_task*/
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    @(tap_edge);
    @(tap_edge);
  endtask

  task automatic run_reset_tap();
    /*verilator no_inline_task*/
    logic [31:0] captured;
    logic [3:0]  captured_instruction;
    int          dropped_before;
    bit          unused;

    check_tap_pauses();

    // trst_n in mid-traffic leaves the core alone
    read_dropped(dropped_before);
    start_phase(1'b0, 1'b1, 0, occasion_count);
    core_cycles(latest_sample_cycle / 3);
    tap_instruction(InstructionIjtag, captured_instruction);
    pulse_tap_reset();
    tap_step(1'b0, 1'b0, unused);
    check_idcode("IDCODE in the first cycle after trst_n");
    wait_phase("traffic across trst_n");
    check_phase_end(dropped_before, "traffic across trst_n");

    // trst_n ends a memory test run but not the hold
    bist_start_all();
    set_hold_expected();
    bist_scan(5'b11111, captured);
    check_bist_status(captured, 3'b001, "early in the run");
    pulse_tap_reset();
    tap_step(1'b0, 1'b0, unused);
    check_idcode("IDCODE in the first cycle after trst_n in a memory test");
    open_sib();
    bist_scan(5'b00000, captured);
    check_bist_status(captured, 3'b000, "after trst_n");
    tap_data(16, 32'h0, captured);
    check_hold_access("hold after trst_n");

    leave_hold("rst_n after trst_n");
    table_in_force = -1;
    run_phase(1'b0, 1'b1, 0, "traffic after trst_n");
  endtask

  // Reset arrival skew. In the simulation every asynchronous clear acts at the instant of its reset, so the
  // registers that take its effects all see them at the same edge. The cases below give those effects a
  // spread of arrival times, as the reset tree and the paths behind it do in silicon, and move the
  // assertion over the edges where that spread decides the outcome.
  localparam real HostPeriod = 10.0;

  realtime reset_fall_time;

  // The skew bench (tb/prach_skew_tb.sv), which wraps this one, delays the nets inside the design for
  // the cases below, and while watch_slave is set checks that the core's reset state reaches the slave
  // on hclk edges.
  bit watch_slave;

  // waits out a transfer, noting whether an ERROR had its first cycle
  task automatic bus_finish_error(input logic [15:0] address, output bit error, output bit first_cycle);
    /*verilator no_inline_task*/
    int waits;

    waits = 0;
    first_cycle = 1'b0;
    @(host_edge);
    while (host_ready !== 1'b1) begin
      first_cycle = host_error === 1'b1;
      if (++waits > 200) begin
        fail($sformatf("transfer to %04h never completed", address));
        break;
      end
      @(host_edge);
    end
    error = host_error === 1'b1;
  endtask

  // rst_n falls a fraction of a nanosecond before each hclk edge of a waiting STATUS read, from its address
  // phase on. The reset state takes two hclk edges to cross, so a read that the core has answered may still
  // end OKAY, with its own data, up to the third edge after the fall. Later it ends with the two-cycle ERROR,
  // and the HSTATUS read that follows at once ends OKAY.
  task automatic run_reset_core_skew();
    /*verilator no_inline_task*/
    logic [31:0] value;
    logic [31:0] captured;
    bit          error;
    bit          first_cycle;
    real         lead;
    string       what;

    watch_slave = 1'b1;
    for (int edges = 0; edges < 6; edges++)
      for (int step = 0; step < 3; step++) begin
        lead = 0.2 + 0.3 * step;
        what = $sformatf("rst_n %0.1f ns before hclk edge %0d of a STATUS read", lead, edges);
        reset_fall_time = 0;
        @(host_edge);
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= AddressStatus;
        hwrite <= 1'b0;
        hsize <= 3'd2;
        fork
          begin
            repeat (edges)
              @(host_edge);
            #(HostPeriod - lead);
            rst_n = 1'b0;
            reset_fall_time = $realtime;
          end
        join_none
        @(host_edge);
        if (host_ready !== 1'b1)
          fail({what, ": address phase not taken"});
        bus_idle();
        bus_finish_error(AddressStatus, error, first_cycle);
        if (reset_fall_time != 0 && !error && $realtime - reset_fall_time > 3 * HostPeriod)
          fail($sformatf("%s: the read ended OKAY %0.1f ns after rst_n fell", what, $realtime - reset_fall_time));
        else if (!error && (host_data & 32'h00FF_FF07) !== 32'h0000_FF00)
          fail($sformatf("%s: the read ended OKAY with %08h", what, host_data));
        else if (error && !first_cycle)
          fail({what, ": ERROR without its first cycle"});
        bus_access(1'b0, AddressHostStatus, 32'h0, 3'd2, value, error);
        if (error)
          fail({what, ": the HSTATUS read that followed gave ERROR"});
        wait (rst_n === 1'b0);
        core_cycles(8);
        wait_core_state(1'b1, what);
        release_core_reset();
        wait_core_state(1'b0, what);
      end

    // the rst_n pulse that ends the memory test hold drops core_hold and core_up together
    open_sib();
    for (int step = 0; step < 3; step++) begin
      lead = 0.2 + 0.3 * step;
      what = $sformatf("rst_n %0.1f ns before the address phase of a STATUS read under the memory test hold", lead);
      bist_scan(5'b11111, captured);
      while (cycle < update_cycle + 40)
        @(posedge clk);
      bist_scan(5'b00000, captured);
      check_register(AddressHostStatus, 32'h2, 32'h3, {what, ", HSTATUS"});
      @(host_edge);
      hsel <= 1'b1;
      htrans <= 2'b10;
      haddr <= AddressStatus;
      hwrite <= 1'b0;
      hsize <= 3'd2;
      #(HostPeriod - lead);
      rst_n = 1'b0;
      @(host_edge);
      bus_idle();
      bus_finish_error(AddressStatus, error, first_cycle);
      if (!error || !first_cycle)
        fail($sformatf("%s: %s", what, error ? "ERROR without its first cycle" : "the read ended OKAY"));
      bus_access(1'b0, AddressHostStatus, 32'h0, 3'd2, value, error);
      if (error)
        fail({what, ": the HSTATUS read that followed gave ERROR"});
      core_cycles(8);
      wait_core_state(1'b1, what);
      release_core_reset();
      wait_core_state(1'b0, what);
      check_register(AddressHostStatus, 32'h0, 32'h3, {what, ", HSTATUS after rst_n"});
    end
    tap_data(16, 32'h0, captured);
    watch_slave = 1'b0;
  endtask

  // hresetn falls a fraction of a nanosecond before the hclk edge at which the crossing takes a STAGE write
  // from the slave. The write completes once at its own address or not at all, and nothing else changes.
  // A STAGE write that loses address bit 7 becomes a COMMIT (0x0214) or a SCHED (0x0210) of its data.
  task automatic run_reset_host_capture();
    /*verilator no_inline_task*/
    localparam int Beam = 5;
    localparam logic [31:0] Written = 32'h0003_0005;
    logic [15:0] target;
    logic [31:0] value;
    logic [31:0] expected;
    logic [63:0] entry;
    int          level;
    int          reported;
    int          next;
    int          failures_before;
    real         lead;
    string       what;

    for (int kind = 0; kind < 2; kind++)
      for (int step = 0; step < 11; step++) begin
        target = kind == 0 ? 16'h0214 : 16'h0210;
        lead = 0.05 + 0.1 * step;
        what = $sformatf("hresetn %0.2f ns before the crossing takes a write of %04h", lead, target);
        failures_before = failures;
        for (int half = 0; half < 8; half++)
          write_register(AddressStage + 16'(4 * half), 32'h6B00_0000 + 32'(half));

        // address phase, then hresetn before the next edge
        @(host_edge);
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= target;
        hwrite <= 1'b1;
        hsize <= 3'd2;
        @(host_edge);
        if (host_ready !== 1'b1)
          fail({what, ": address phase not taken"});
        bus_idle();
        hwdata <= Written;
        #(HostPeriod - lead);
        hresetn = 1'b0;
        host_cycles(3);
        @(negedge hclk);
        hresetn = 1'b1;
        host_cycles(2);

        // the first read waits for the handshake
        for (int half = 0; half < 8; half++) begin
          read_register(AddressStage + 16'(4 * half), value);
          expected = 32'h6B00_0000 + 32'(half);
          if (AddressStage + 16'(4 * half) == target ? value !== expected && value !== Written : value !== expected)
            fail($sformatf("%s: STAGE %04h reads %08h", what, AddressStage + 16'(4 * half), value));
        end
        check_register(AddressControl, 32'h0, '1, {what, ", CTRL"});
        read_status(level, reported, next);
        if (level != 0 || next != 0)
          fail($sformatf("%s: STATUS level %0d, next %0d", what, level, next));
        for (int word = 0; word < 4; word++) begin
          read_register(AddressTable + 16'(32 * Beam + 8 * word), entry[31:0]);
          read_register(AddressTable + 16'(32 * Beam + 8 * word + 4), entry[63:32]);
          if (entry !== table_words[4 * Beam + word]) begin
            fail($sformatf("%s: beam %0d word %0d reads %016h, was %016h", what, Beam, word, entry,
                           table_words[4 * Beam + word]));
            break;
          end
        end

        // a wrong write is undone before the next step
        if (failures != failures_before) begin
          pulse_core_reset(what);
          for (int word = 0; word < 4; word++) begin
            write_register(AddressStage + 16'(8 * word), table_words[4 * Beam + word][31:0]);
            write_register(AddressStage + 16'(8 * word + 4), table_words[4 * Beam + word][63:32]);
          end
          write_register(AddressCommit, 32'(Beam));
        end
      end
  endtask

  // hresetn falls in a core-side write's data phase, fall ns after the edge that ends its address phase, and
  // the master, reset too, drives other data on hwdata from then on. The write completes with its own data
  // or not at all.
  task automatic cut_write(input logic [15:0] address, input logic [31:0] written, input logic [31:0] driven,
                           input real fall);
    /*verilator no_inline_task*/
    @(host_edge);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    @(host_edge);
    if (host_ready !== 1'b1)
      fail($sformatf("address phase of a write to %04h not taken", address));
    bus_idle();
    hwdata <= written;
    #(fall);
    hresetn = 1'b0;
    hwdata = driven;
    host_cycles(3);
    @(negedge hclk);
    hresetn = 1'b1;
    host_cycles(2);
  endtask

  task automatic run_reset_host_data();
    /*verilator no_inline_task*/
    localparam logic [15:0] StageHigh = AddressStage + 16'h001C;
    localparam logic [31:0] StageOld = 32'h6753_ADA7;
    localparam logic [31:0] StageWritten = 32'hCD10_5C4D;
    localparam logic [31:0] StageDriven = 32'hECC7_9CA2;
    localparam int Beam = 5;
    localparam int OtherBeam = 9;
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] staged [4];
    bit          as_before;
    bit          as_staged;
    int          beam;
    int          level;
    int          reported;
    int          next;
    int          after;
    real         fall;
    string       what;
    int          completed;

    // five points in the first cycle of the data phase, two in each of the next two
    completed = 0;
    for (int step = 0; step < 9; step++) begin
      fall = step < 5 ? 0.3 + 2.3 * step : HostPeriod * (step - 3) / 2 + 2.5;
      what = $sformatf("hresetn %0.1f ns into the data phase", fall);

      // STAGE word 3, high half
      write_register(StageHigh, StageOld);
      cut_write(StageHigh, StageWritten, StageDriven, fall);
      read_register(StageHigh, value);
      if (value !== StageOld && value !== StageWritten)
        fail($sformatf("%s of STAGE %04h: reads %08h, written %08h over %08h", what, StageHigh, value,
                       StageWritten, StageOld));
      completed += value === StageWritten;

      // IRQ_ENABLE and CTRL
      write_register(AddressIrqEnable, 32'h3);
      cut_write(AddressIrqEnable, 32'h5, 32'hA, fall);
      read_register(AddressIrqEnable, value);
      if (value[3:0] !== 4'h3 && value[3:0] !== 4'h5)
        fail($sformatf("%s of IRQ_ENABLE: reads %08h, written 5 over 3", what, value));
      write_register(AddressControl, 32'h0);
      cut_write(AddressControl, 32'h0, 32'h1, fall);
      check_register(AddressControl, 32'h0, 32'h1, {what, " of CTRL, written 0 over 0"});

      // COMMIT of one beam while the bus drives another beam's number
      for (int index = 0; index < 4; index++) begin
        staged[index] = ~table_words[64 * table_in_force + 4 * Beam + index] ^ 64'(step);
        write_register(AddressStage + 16'(8 * index), staged[index][31:0]);
        write_register(AddressStage + 16'(8 * index + 4), staged[index][63:32]);
      end
      cut_write(AddressCommit, 32'(Beam), 32'(OtherBeam), fall);
      as_before = 1'b1;
      as_staged = 1'b1;
      for (int index = 0; index < 4; index++) begin
        read_register(AddressTable + 16'(32 * Beam + 8 * index), word[31:0]);
        read_register(AddressTable + 16'(32 * Beam + 8 * index + 4), word[63:32]);
        as_before &= word === table_words[64 * table_in_force + 4 * Beam + index];
        as_staged &= word === staged[index];
        read_register(AddressTable + 16'(32 * OtherBeam + 8 * index), word[31:0]);
        read_register(AddressTable + 16'(32 * OtherBeam + 8 * index + 4), word[63:32]);
        if (word !== table_words[64 * table_in_force + 4 * OtherBeam + index])
          fail($sformatf("%s of a COMMIT of beam %0d: beam %0d word %0d reads %016h", what, Beam, OtherBeam,
                         index, word));
      end
      if (!as_before && !as_staged)
        fail($sformatf("%s of a COMMIT: beam %0d reads a mix of its old and staged words", what, Beam));
      completed += as_staged;
      for (int pass = 0; pass < 2; pass++) begin
        beam = pass == 0 ? Beam : OtherBeam;
        for (int index = 0; index < 4; index++) begin
          write_register(AddressStage + 16'(8 * index), table_words[64 * table_in_force + 4 * beam + index][31:0]);
          write_register(AddressStage + 16'(8 * index + 4), table_words[64 * table_in_force + 4 * beam + index][63:32]);
        end
        write_register(AddressCommit, 32'(beam));
      end

      // A SCHED of R = 13 never queues, so only the data driven in reset could queue one.
      read_status(level, reported, next);
      cut_write(AddressSchedule, 32'h000D_0001, 32'h0001_0001, fall);
      read_status(level, reported, after);
      if (after != next)
        fail($sformatf("%s of a SCHED of R = 13: the next occasion moved from %0d to %0d", what, next, after));
    end
    $display("%0d of 18 STAGE and COMMIT writes cut in their data phase completed", completed);
  endtask

  // rst_n falls a fraction of a nanosecond before each clk edge from 4 to 13 cycles after the address phase
  // of a COMMIT. Afterwards the beam reads entirely as before or entirely as staged (as staged if the COMMIT
  // ended OKAY), and no other row of the table has changed.
  task automatic run_commit_reset();
    /*verilator no_inline_task*/
    localparam int Beam = 9;
    logic [63:0] contents [64];
    logic [63:0] staged [4];
    logic [63:0] word;
    logic [31:0] unused;
    bit          error;
    bit          as_before;
    bit          as_staged;
    real         lead;
    string       what;

    for (int row = 0; row < 64; row++)
      contents[row] = table_words[row];
    for (int edges = 4; edges < 14; edges++)
      for (int step = 0; step < 2; step++) begin
        lead = 0.3 + 0.4 * step;
        what = $sformatf("rst_n %0.1f ns before clk edge %0d after a COMMIT", lead, edges);
        for (int index = 0; index < 4; index++) begin
          staged[index] = ~contents[4 * Beam + index];
          write_register(AddressStage + 16'(8 * index), staged[index][31:0]);
          write_register(AddressStage + 16'(8 * index + 4), staged[index][63:32]);
        end

        bus_start(1'b1, AddressCommit, 32'(Beam), 3'd2);
        fork
          begin
            repeat (edges)
              @(posedge clk);
            #(clk_period - lead);
            rst_n = 1'b0;
          end
        join_none
        bus_finish(AddressCommit, unused, error);
        wait (rst_n === 1'b0);
        core_cycles(8);
        wait_core_state(1'b1, what);
        release_core_reset();
        wait_core_state(1'b0, what);

        // the beam, then every other row
        as_before = 1'b1;
        as_staged = 1'b1;
        for (int index = 0; index < 4; index++) begin
          read_register(AddressTable + 16'(32 * Beam + 8 * index), word[31:0]);
          read_register(AddressTable + 16'(32 * Beam + 8 * index + 4), word[63:32]);
          as_before &= word === contents[4 * Beam + index];
          as_staged &= word === staged[index];
          contents[4 * Beam + index] = word;
        end
        if (!as_before && !as_staged)
          fail($sformatf("%s: beam %0d reads a mix of its old and staged words", what, Beam));
        else if (!error && !as_staged)
          fail($sformatf("%s: the COMMIT ended OKAY and beam %0d reads as before", what, Beam));
        for (int row = 0; row < 64; row++)
          if (row / 4 != Beam) begin
            read_register(AddressTable + 16'(8 * row), word[31:0]);
            read_register(AddressTable + 16'(8 * row + 4), word[63:32]);
            if (word !== contents[row])
              fail($sformatf("%s: beam %0d word %0d reads %016h, was %016h", what, row / 4, row % 4, word,
                             contents[row]));
            contents[row] = word;
          end
      end
  endtask

  // An occasion's reports wait with rpt_ready low when the start scan places the block in the memory test
  // hold. The waiting word stays offered, unchanged, until rpt_ready takes it, and no other word follows
  // under the hold.
  bit          watch_report;
  logic [63:0] report_waiting;
  int          reports_taken;

  // judged between edges, ahead of the protocol assertions
  always @(negedge clk)
    if (watch_report) begin
      if (rpt_valid !== 1'b1 || rpt_data !== report_waiting) begin
        fail($sformatf("rpt_valid %b, rpt_data %016h while %016h waited, %0d cycles after Update-DR", rpt_valid,
                       rpt_data, report_waiting, cycle - update_cycle));
        watch_report = 1'b0;
      end
    end

  always @(posedge clk)
    if (reports_unjudged && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      if (reports_taken == 0 && rpt_data !== report_waiting)
        fail($sformatf("%016h taken where %016h waited", rpt_data, report_waiting));
      reports_taken++;
      watch_report = 1'b0;
    end

  task automatic run_bist_report(input int base);
    /*verilator no_inline_task*/
    logic [31:0] captured;
    int unsigned deadline;

    sink_closed = 1'b1;
    start_phase(1'b0, 1'b0, base, occasion_count);
    deadline = cycle + phase_budget();
    while (rpt_valid !== 1'b1 && cycle < deadline)
      @(posedge clk);
    if (rpt_valid !== 1'b1) begin
      fail("no report waited");
      finish_run();
    end

    // the rest of the occasion queues behind the waiting word
    core_cycles(200);
    stop_feeding();
    @(negedge clk);
    report_waiting = rpt_data;
    watch_report = 1'b1;
    reports_unjudged = 1'b1;
    reports_taken = 0;
    bist_start_all();
    while (cycle < update_cycle + 40)
      @(posedge clk);
    check_register(AddressHostStatus, 32'h2, 32'h3, "memory test hold with a report waiting, HSTATUS");
    core_cycles(500);

    // rpt_ready opens and stays high under the hold
    @(negedge clk);
    sink_closed = 1'b0;
    core_cycles(2000);
    if (reports_taken != 1)
      fail($sformatf("%0d reports taken under the memory test hold, the waiting one alone expected", reports_taken));

    bist_scan(5'b00000, captured);
    leave_hold("rst_n after a report waited into the memory test");
    reports_unjudged = 1'b0;
  endtask

  // the cases of overlapping occasions, on one stream and in one partition
  task automatic run_overlap_cases();
    /*verilator no_inline_task*/
    int base;
    base = number_base + occasion_count;
    case_name = "overlap";
    load_case();
    table_in_force = -1;
    worst_latency = 0;
    stall_cycles = 0;
    ready_low_cycles = 0;
    run_phase(1'b0, 1'b1, base, "occasions of two beam groups overlapping");
    run_overlap_part_case();
    $display("FIGURE overlap_latency_cycles %0d", worst_latency);
    // every flag finds its occasion sent, so smpK_ready stays high at the input rate
    if (stall_cycles != 0 || ready_low_cycles != 0)
      fail($sformatf("overlap: smpK_ready low in %0d cycles at the input rate, %0d of them with a sample waiting",
                     ready_low_cycles, stall_cycles));
  endtask

  // four beam groups back to back, six occasion parts holding candidates at once, and five occasions in one
  // partition
  task automatic run_group_cases();
    /*verilator no_inline_task*/
    int base;
    base = number_base + occasion_count;
    case_name = "groups";
    load_case();
    table_in_force = -1;
    worst_latency = 0;
    stall_cycles = 0;
    ready_low_cycles = 0;
    run_phase(1'b0, 1'b1, base, "back-to-back occasions of four beam groups");
    $display("FIGURE groups_latency_cycles %0d", worst_latency);
    // four groups stay within the slots, so every flag finds its occasion sent
    if (stall_cycles != 0 || ready_low_cycles != 0)
      fail($sformatf("groups: smpK_ready low in %0d cycles at the input rate, %0d of them with a sample waiting",
                     ready_low_cycles, stall_cycles));
    base = number_base + occasion_count;
    case_name = "regions";
    load_case();
    table_in_force = -1;
    run_phase(1'b0, 1'b1, base, "six occasion parts holding candidates at once");
    base = number_base + occasion_count;
    case_name = "part_slots";
    load_case();
    table_in_force = -1;
    run_phase(1'b0, 1'b1, base, "a fifth occasion waiting for a place in its partition");
  endtask

  // each beam's flags join occasions that alternate between its two banks
  task automatic run_bank_slots_case();
    /*verilator no_inline_task*/
    int base;
    base = number_base + occasion_count;
    case_name = "bank_slots";
    load_case();
    table_in_force = -1;
    stall_cycles = 0;
    ready_low_cycles = 0;
    run_phase(1'b0, 1'b1, base, "flags while the other bank holds a joined occasion");
    // every occasion is sent before its first flag, so smpK_ready stays high at the input rate
    if (stall_cycles != 0 || ready_low_cycles != 0)
      fail($sformatf("bank_slots: smpK_ready low in %0d cycles at the input rate, %0d of them with a sample waiting",
                     ready_low_cycles, stall_cycles));
  endtask

  // Occasion 1 of R = 12 ends once fifteen occasions opened after it have been reported. It must be reported
  // with its own number and reports, within the latency, and nothing may follow it.
  task automatic run_overtaken_case();
    /*verilator no_inline_task*/
    int level;
    int reported;
    int next;

    read_status(level, reported, next);
    case_name = "overtaken";
    load_case();
    table_in_force = -1;
    stall_cycles = 0;
    ready_low_cycles = 0;
    run_phase(1'b0, 1'b1, next, "a long occasion ending after fifteen later ones");
    if (stall_cycles != 0 || ready_low_cycles != 0)
      fail($sformatf("overtaken: smpK_ready low in %0d cycles at the input rate, %0d of them with a sample waiting",
                     ready_low_cycles, stall_cycles));
    core_cycles(SymbolCycles);
  endtask

  // The report queue stays closed while occasion 8's beams wait on stream 0 behind a flag that waits for a
  // slot, and only the reports free one. Occasion 8 must still be reported complete once the reports drain,
  // and no sample may be dropped.
  localparam int ReportStallOpen = 235000;

  task automatic run_report_stall_case();
    /*verilator no_inline_task*/
    int level;
    int reported;
    int next;
    int dropped_before;
    int dropped;

    read_status(level, reported, next);
    case_name = "report_stall";
    load_case();
    table_in_force = -1;
    read_dropped(dropped_before);
    stall_cycles = 0;
    sink_closed = 1'b1;
    start_phase(1'b0, 1'b0, next, occasion_count);
    while (traffic_cycle() < ReportStallOpen)
      @(posedge clk);
    @(negedge clk);
    sink_closed = 1'b0;
    $display("samples held back for %0d cycles while rpt_ready was low", stall_cycles);
    if (stall_cycles == 0)
      fail("report_stall: no flag waited while the reports were held back");
    wait_phase("a long occasion behind a flag held by the reports");
    check_phase_end(dropped_before, "a long occasion behind a flag held by the reports");
    read_dropped(dropped);
    if (dropped != dropped_before)
      fail($sformatf("report_stall: %0d samples dropped", dropped - dropped_before));
  endtask

  // Occasions 1 and 2 end in the same cycles, each partition with 64 candidates of each, and both must be
  // reported within the latency.
  task automatic run_end_together_case();
    /*verilator no_inline_task*/
    int level;
    int reported;
    int next;

    read_status(level, reported, next);
    case_name = "end_together";
    load_case();
    table_in_force = -1;
    worst_latency = 0;
    run_phase(1'b0, 1'b1, next, "two occasions ending together with full candidate loads");
    $display("FIGURE end_together_latency_cycles %0d", worst_latency);
  endtask

  // Four occasions end within a few cycles of each other, each with 64 candidates from each of two
  // partitions, so their eight parts take every region. Each must be reported within the latency. Occasions
  // 5 to 9 repeat the traffic with the last heavy occasion's beams at a high threshold, so three end together.
  localparam int EndFourGroup = 5;

  task automatic run_end_four_case();
    /*verilator no_inline_task*/
    int          level;
    int          reported;
    int          next;
    int unsigned worst [2];

    read_status(level, reported, next);
    case_name = "end_four";
    load_case();
    table_in_force = -1;
    worst_latency = 0;
    stall_cycles = 0;
    ready_low_cycles = 0;
    show_latency = 1'b1;
    run_phase(1'b0, 1'b1, next, "four occasions ending together with full candidate loads");
    show_latency = 1'b0;
    // every occasion is sent before its first flag, so no sample waits and the latency counts from the input
    if (stall_cycles != 0 || ready_low_cycles != 0)
      fail($sformatf("end_four: smpK_ready low in %0d cycles at the input rate, %0d of them with a sample waiting",
                     ready_low_cycles, stall_cycles));
    worst = '{0, 0};
    for (int occasion = 0; occasion < occasion_count; occasion++)
      if (occasion_latency[occasion] > worst[occasion / EndFourGroup])
        worst[occasion / EndFourGroup] = occasion_latency[occasion];
    $display("FIGURE end_four_latency_cycles %0d", worst[0]);
    $display("FIGURE end_three_latency_cycles %0d", worst[1]);
  endtask

  // Pairs of one key at words 2k and 2k + 1 of a region that find no resolver entry. The candidates of each
  // occasion come from one partition in a fixed order, so the summary's resolver_overflow is exact and
  // must count both candidates of every such pair.
  task automatic run_pair_overflow_case();
    /*verilator no_inline_task*/
    int level;
    int reported;
    int next;

    read_status(level, reported, next);
    case_name = "pair_overflow";
    load_case();
    table_in_force = -1;
    run_phase(1'b0, 1'b1, next, "pairs of one key without a resolver entry");
  endtask

  function automatic string case_of(input string name);
    case (name)
      "backpressure": return "overflow";
      "reset_core": return "detect";
      "reset_host": return "workload";
      "reset_tap": return "detect";
      "mbist": return "detect";
      "reset_core_skew": return "detect";
      "reset_host_capture": return "detect";
      "commit_reset": return "detect";
      default: return name;
    endcase
  endfunction

  initial begin : main
    bit unused;

    failures = 0;
    judge_core = 1'b0;
    judge_host = 1'b0;
    hold_expected = 1'b0;
    cycle = 0;
    traffic_start = 0;
    saturate = 1'b0;
    pattern_ready = 1'b0;
    closed_until = 0;
    sink_closed = 1'b0;
    reports_unjudged = 1'b0;
    watch_slave = 1'b0;
    watch_report = 1'b0;
    reports_taken = 0;
    repeats = 1;
    pass_span = 0;
    checking = 1'b0;
    judge_latency = 1'b0;
    count_stalls = 1'b0;
    stall_cycles = 0;
    ready_low_cycles = 0;
    worst_latency = 0;
    show_latency = 1'b0;
    worst_symbol_spacing = 0;
    number_base = 0;
    reported_count = 0;
    oldest_open = 0;
    last_reported = 8'hFF;
    park_accepted = 0;
    flood_accepted = 0;
    direct_mode = 1'b0;
    direct_done = 1'b0;
    direct_summary = '0;
    schedule_next = 0;
    schedule_limit = 0;
    recommit = 1'b0;
    recommit_beam = 0;
    recommits = 0;
    update_cycle = 0;
    table_in_force = -1;
    for (int stream = 0; stream < 4; stream++) begin
      stream_mode[stream] = StreamIdle;
      presented[stream] = StreamIdle;
      sample_index[stream] = 0;
      stream_length[stream] = 1;
      quiet_index[stream] = 0;
    end
    clear_symbol_timing();

    // Each reset falls shortly after time zero, so that its asynchronous
    // clear acts before the first clock edge from any start state. A
    // simulated clear acts on the falling edge alone, and a synchronizer that
    // starts at 0 passes no edge on to the partitions, so test_mode holds the
    // synchronizers' bypass until the resets have fallen.
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #0.2;
    test_mode = 1'b0;
    smp_valid = 4'b0;
    smp_first = 4'b0;
    for (int stream = 0; stream < 4; stream++) begin
      smp_i[stream] = 16'h0;
      smp_q[stream] = 16'h0;
      smp_beam[stream] = 2'd0;
    end
    rpt_ready = 1'b0;
    hsel = 1'b0;
    haddr = 16'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = 32'h0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'h0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      case_name = case_of(test_name);
    $display("test %s on case %s, clk period %0.3f ns", test_name, case_name, clk_period);
    load_case();
    if (test_name == "params")
      alias_table(2);

    // outputs are judged once each reset has acted
    core_cycles(4);
    judge_core = 1'b1;
    host_cycles(4);
    judge_host = 1'b1;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    release_core_reset();
    tap_reset();
    bring_up();

    case (test_name)
      "workload": run_workload();
      // offered as fast as the partitions take them, which shortens the twelve symbols to about half
      "reps12": begin
        run_phase(1'b1, 1'b0, 0, test_name);
        run_overtaken_case();
      end
      "detect", "params": begin
        recommit = test_name == "params";
        run_phase(1'b0, 1'b1, 0, test_name);
        recommit = 1'b0;
        if (test_name == "params")
          report_recommits();
        else begin
          run_boundary_case();
          run_pairs_case();
          run_pair_overflow_case();
        end
        // no flag of these cases waits for an occasion, so smpK_ready stays high at the input rate
        if (stall_cycles != 0 || ready_low_cycles != 0)
          fail($sformatf("smpK_ready low in %0d cycles at the input rate, %0d of them with a sample waiting",
                         ready_low_cycles, stall_cycles));
      end
      "flags": begin
        run_phase(1'b0, 1'b1, 0, test_name);
        run_held_case();
        run_overlap_cases();
        run_bank_slots_case();
      end
      "overflow": begin
        worst_latency = 0;
        run_phase(1'b0, 1'b1, 0, test_name);
        $display("FIGURE latency_cycles %0d", worst_latency);
        run_quiet_occasion("occasion of zero samples");
        run_end_together_case();
        run_end_four_case();
      end
      "end_four": run_end_four_case();
      "pair_overflow": run_pair_overflow_case();
      "bursty": begin
        run_phase(1'b0, 1'b0, 0, test_name);
        run_group_cases();
      end
      "backpressure": begin
        run_backpressure();
        run_report_stall_case();
      end
      "reset_core": run_reset_core();
      "reset_host": begin
        run_reset_host();
        run_reset_host_data();
      end
      "reset_tap": run_reset_tap();
      "mbist": begin
        run_mbist();
        run_bist_report(number_base + occasion_count);
      end
      "reset_core_skew": run_reset_core_skew();
      "reset_host_capture": run_reset_host_capture();
      "commit_reset": run_commit_reset();
      default: fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

endmodule
