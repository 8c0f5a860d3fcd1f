`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 6.51;
  localparam real HOST_PERIOD = 10.0;
  localparam real TAP_PERIOD = 100.0;
  localparam int RESET_NS = 500;
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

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

  // outputs by name
  // The partitions' outputs are read at their instances, since no top port
  // shows most of them. A data bus counts only while its valid is high, and
  // hrdata and the scan outputs carry nothing in this run.
  typedef struct {
    string name;
    logic [63:0] value;
    int width;
    logic valid;
  } probe_t;

  function automatic void probes(output probe_t list[$]);
    list = {};
    list.push_back('{"smp0_ready", 64'(smp0_ready), 1, 1'b1});
    list.push_back('{"smp1_ready", 64'(smp1_ready), 1, 1'b1});
    list.push_back('{"smp2_ready", 64'(smp2_ready), 1, 1'b1});
    list.push_back('{"smp3_ready", 64'(smp3_ready), 1, 1'b1});
    list.push_back('{"rpt_valid", 64'(rpt_valid), 1, 1'b1});
    list.push_back('{"rpt_data", rpt_data, 64, rpt_valid});
    list.push_back('{"hreadyout", 64'(hreadyout), 1, 1'b1});
    list.push_back('{"hresp", 64'(hresp), 1, 1'b1});
    list.push_back('{"irq", 64'(irq), 1, 1'b1});
    list.push_back('{"tdo", 64'(tdo), 1, 1'b1});
    `define PARTITION(index) \
      list.push_back('{`"u_part``index.cand_valid`", 64'(dut.u_part``index.cand_valid), 1, 1'b1}); \
      list.push_back('{`"u_part``index.cand_end`", 64'(dut.u_part``index.cand_end), 1, 1'b1}); \
      list.push_back('{`"u_part``index.cand_data`", 64'(dut.u_part``index.cand_data), 48, dut.u_part``index.cand_valid}); \
      list.push_back('{`"u_part``index.smp_ready`", 64'(dut.u_part``index.smp_ready), 1, 1'b1}); \
      list.push_back('{`"u_part``index.smp_dropped`", 64'(dut.u_part``index.smp_dropped), 1, 1'b1}); \
      list.push_back('{`"u_part``index.occ_opened`", 64'(dut.u_part``index.occ_opened), 8, 1'b1}); \
      list.push_back('{`"u_part``index.occ_freed`", 64'(dut.u_part``index.occ_freed), 8, 1'b1}); \
      list.push_back('{`"u_part``index.mbist_done`", 64'(dut.u_part``index.mbist_done), 1, 1'b1}); \
      list.push_back('{`"u_part``index.mbist_fail`", 64'(dut.u_part``index.mbist_fail), 1, 1'b1});

    `PARTITION(0)
    `PARTITION(1)
    `PARTITION(2)
    `PARTITION(3)
    `undef PARTITION
  endfunction

  int unknown [string];
  int first_cycle [string];
  int samples;
  int outputs;

  task automatic check_outputs(input int cycle);
    probe_t list[$];
    probes(list);
    outputs = list.size();
    samples++;
    foreach (list[index]) begin
      logic [63:0] mask;
      mask = (64'(1) << list[index].width) - 1;
      if (list[index].width == 64)
        mask = '1;
      if (list[index].valid === 1'b0)
        continue;
      if ($isunknown(list[index].value & mask) || $isunknown(list[index].valid)) begin
        if (!unknown.exists(list[index].name)) begin
          unknown[list[index].name] = 0;
          first_cycle[list[index].name] = cycle;
        end
        unknown[list[index].name]++;
      end
    end
  endtask

  initial begin
    int failed;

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

    // the three resets together, then released one after another
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #(RESET_NS);
    repeat (SETTLE_CYCLES) begin
      @(negedge clk);
      check_outputs(-1);
    end
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    // outputs must be known in every cycle once the synchronizers have let go
    repeat (SETTLE_CYCLES)
      @(negedge clk);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
    end

    failed = 0;
    foreach (unknown[name]) begin
      $display("%s unknown in %0d of %0d samples, first at cycle %0d", name, unknown[name], samples,
               first_cycle[name]);
      failed++;
    end
    if (failed != 0)
      $error("XPROP FAIL: %0d outputs unknown after reset", failed);
    else
      $display("XPROP PASS: %0d outputs known in %0d samples, during and after the three resets", outputs,
               samples);
    $finish;
  end

endmodule
