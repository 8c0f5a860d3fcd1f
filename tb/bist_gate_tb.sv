`timescale 1ns/1ps

module bist_gate_tb;

  localparam real CORE_PERIOD = 6.51;
  localparam real HOST_PERIOD = 10.0;
  localparam real TAP_PERIOD = 100.0;
  localparam logic [31:0] IDCODE = 32'h0F05_A001;
  localparam logic [3:0] INSTRUCTION_IJTAG = 4'b1000;
  localparam int GROUPS = 5;
  localparam int POLLS = 100;

  logic        smp0_valid, smp1_valid, smp2_valid, smp3_valid;
  logic        smp0_ready, smp1_ready, smp2_ready, smp3_ready;
  logic [15:0] smp0_i, smp1_i, smp2_i, smp3_i;
  logic [15:0] smp0_q, smp1_q, smp2_q, smp3_q;
  logic [1:0]  smp0_beam, smp1_beam, smp2_beam, smp3_beam;
  logic        smp0_first, smp1_first, smp2_first, smp3_first;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [63:0] rpt_data;
  logic        clk = 1'b0;
  logic        rst_n;
  logic        hclk = 1'b0;
  logic        hresetn;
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
  logic        tck = 1'b0;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  prach_top dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(HOST_PERIOD / 2) hclk = ~hclk;
  always #(TAP_PERIOD / 2) tck = ~tck;

  int errors;

  // TAP master
  // tms and tdi change on the falling edge, and tdo is taken at the rising
  // edge, before the TAP's own registers move.
  logic sampled;
  event sampled_edge;
  always @(posedge tck) begin
    sampled = tdo;
    -> sampled_edge;
  end

  task automatic step(input bit mode, input bit data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(sampled_edge);
    data_out = sampled;
  endtask

  task automatic shift_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int position = 0; position < 4; position++)
      step(position == 3, instruction[position], captured[position]);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_data(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int position = 0; position < length; position++)
      step(position == length - 1, value[position], captured[position]);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  function automatic void error(input string message);
    $display("%s", message);
    errors++;
  endfunction

  // The open network holds the SIB, then for partitions 0 to 3 and the top
  // {fail, done, run}, run first after the SIB.
  function automatic logic [2:0] status_of(input logic [31:0] captured, input int group);
    return captured[3 * group + 1 +: 3];
  endfunction

  initial begin
    logic [3:0]  captured_instruction;
    logic [31:0] captured;
    logic [31:0] start;
    int          polls;
    int          done;
    real         started;

    {smp0_valid, smp1_valid, smp2_valid, smp3_valid} = '0;
    {smp0_i, smp1_i, smp2_i, smp3_i, smp0_q, smp1_q, smp2_q, smp3_q} = '0;
    {smp0_beam, smp1_beam, smp2_beam, smp3_beam} = '0;
    {smp0_first, smp1_first, smp2_first, smp3_first} = '0;
    rpt_ready = 1'b1;
    {hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hwdata} = '0;
    hready = 1'b1;
    {tms, tdi} = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // resets
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #500;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (4)
      @(negedge tck);

    // IDCODE is selected after reset
    shift_data(32, 32'h0, captured);
    if (captured !== IDCODE)
      error($sformatf("IDCODE %08h, expected %08h", captured, IDCODE));

    // access instruction, SIB open
    shift_instruction(INSTRUCTION_IJTAG, captured_instruction);
    if (captured_instruction !== 4'b0001)
      error($sformatf("instruction register captured %b", captured_instruction));
    shift_data(1, 32'h1, captured);
    if (captured[0] !== 1'b0)
      error("closed SIB captured 1");

    // start every group
    start = 32'h1;
    for (int group = 0; group < GROUPS; group++)
      start[3 * group + 1] = 1'b1;
    shift_data(16, start, captured);
    if (captured[0] !== 1'b1)
      error("open SIB captured 0");
    for (int group = 0; group < GROUPS; group++)
      if (status_of(captured, group) !== 3'b000)
        error($sformatf("group %0d shows %b before the start", group, status_of(captured, group)));
    started = $realtime;

    // poll until every group is done
    polls = 0;
    do begin
      shift_data(16, start, captured);
      done = 0;
      for (int group = 0; group < GROUPS; group++) begin
        if (status_of(captured, group) === 3'b011)
          done++;
        else if (status_of(captured, group) !== 3'b001) begin
          error($sformatf("group %0d shows %b after %0d polls", group, status_of(captured, group), polls));
          done = -GROUPS;
        end
      end
      polls++;
    end while (done >= 0 && done < GROUPS && polls < POLLS);

    if (done != GROUPS)
      error($sformatf("%0d of %0d groups done after %0d polls", done < 0 ? 0 : done, GROUPS, polls));
    if (errors != 0)
      $error("MBIST FAIL: %0d errors", errors);
    else
      $display("MBIST PASS: IDCODE %08h, %0d groups done without fail within %0.0f core cycles", IDCODE, GROUPS,
               ($realtime - started) / CORE_PERIOD);
    $finish;
  end

endmodule
