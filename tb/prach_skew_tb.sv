module prach_skew_tb;

  // The runs that spread an asynchronous reset's effects over several edges
  // need the design's internal nets, so they wrap the top-level bench.
  prach_tb bench ();

  localparam real HostPeriod = 10.0;
  localparam real StartDelay = 1.0;
  localparam real WriteDelay = 0.95;
  localparam real AddressDelay [9] = '{0.4, 0.5, 0.3, 0.6, 0.7, 0.8, 0.9, 0.1, 0.2};
  localparam real EnableDelay = 0.9;

  // core reset state at the slave
  // The slave's registers take core_up, core_hold and the crossing's idle and done over paths of different
  // delay. A change between hclk edges can reach some of them one edge later than others, so every change
  // must come with an hclk edge.
  realtime    host_edge_time;
  logic [3:0] slave_inputs;

  always @(posedge bench.hclk)
    host_edge_time = $realtime;

  always @(bench.dut.u_ahb_slave.core_up or bench.dut.u_ahb_slave.core_hold or bench.dut.u_ahb_slave.cross_idle
           or bench.dut.u_ahb_slave.cross_done) begin
    logic [3:0] now;
    string      names;
    now = {bench.dut.u_ahb_slave.cross_done, bench.dut.u_ahb_slave.cross_idle, bench.dut.u_ahb_slave.core_hold,
           bench.dut.u_ahb_slave.core_up};
    if (bench.watch_slave && bench.hresetn === 1'b1 && $realtime - host_edge_time > 0.001) begin
      names = "";
      for (int index = 0; index < 4; index++)
        if (now[index] !== slave_inputs[index])
          names = {names, index == 0 ? "core_up " : index == 1 ? "core_hold " : index == 2 ? "cross_idle " : "cross_done "};
      bench.fail($sformatf("%schanged at the AHB-Lite slave %0.3f ns before an hclk edge, not on one", names,
                     host_edge_time + HostPeriod - $realtime));
    end
    slave_inputs = now;
  end

  // slave to crossing
  // bench.hresetn clears the slave's registers through a reset tree, and their outputs reach the crossing's
  // capture flops over paths of their own, so each net gets its own delay, all below one nanosecond.
  logic       crossing_start;
  logic       crossing_write;
  logic [8:0] crossing_addr;

  always @(bench.dut.u_ahb_slave.cross_start)
    crossing_start <= #(StartDelay) bench.dut.u_ahb_slave.cross_start;

  always @(bench.dut.u_ahb_slave.cross_write)
    crossing_write <= #(WriteDelay) bench.dut.u_ahb_slave.cross_write;

  for (genvar index = 0; index < 9; index++) begin : g_crossing_addr
    always @(bench.dut.u_ahb_slave.cross_addr[index])
      crossing_addr[index] <= #(AddressDelay[index]) bench.dut.u_ahb_slave.cross_addr[index];
  end

  // a force with a variable on its right is taken again at every change, which the simulator needs
  bit crossing_skewed;

  always @(crossing_start or crossing_write or crossing_addr or crossing_skewed)
    if (crossing_skewed) begin
      force bench.dut.u_host_crossing.host_start = crossing_start;
      force bench.dut.u_host_crossing.host_write = crossing_write;
      force bench.dut.u_host_crossing.host_addr = crossing_addr;
    end

  // Each case keeps its skew for the whole run. The delays stay within a
  // nanosecond, so that they change nothing but the edge at which a reset's
  // effects arrive.
  string test_name;
  bit    crossing_wanted;
  bit    table_wanted;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    #1;
    crossing_wanted = test_name == "reset_host_capture";
    table_wanted = test_name == "commit_reset";
  end

  always @(crossing_wanted)
    if (crossing_wanted) begin
      crossing_start = bench.dut.u_ahb_slave.cross_start;
      crossing_write = bench.dut.u_ahb_slave.cross_write;
      crossing_addr = bench.dut.u_ahb_slave.cross_addr;
      crossing_skewed = 1'b1;
    end else begin
      crossing_skewed = 1'b0;
      release bench.dut.u_host_crossing.host_start;
      release bench.dut.u_host_crossing.host_write;
      release bench.dut.u_host_crossing.host_addr;
    end

  // beam table macro pins
  // rst_n reaches the port sequencer and the staging words through a reset tree, and their paths to the
  // macro differ. Each pin gets its own delay within the macro's 1 ns setup window, with the enables last.
  logic        macro_enable;
  logic        macro_write;
  logic [5:0]  macro_addr;
  logic [63:0] macro_din;

  always @(bench.dut.u_beam_table.u_sram.en)
    macro_enable <= #(EnableDelay) bench.dut.u_beam_table.u_sram.en;

  always @(bench.dut.u_beam_table.u_sram.we)
    macro_write <= #(EnableDelay) bench.dut.u_beam_table.u_sram.we;

  for (genvar index = 0; index < 6; index++) begin : g_macro_addr
    always @(bench.dut.u_beam_table.u_sram.addr[index])
      macro_addr[index] <= #(0.1 + 0.1 * index) bench.dut.u_beam_table.u_sram.addr[index];
  end

  for (genvar index = 0; index < 64; index++) begin : g_macro_din
    always @(bench.dut.u_beam_table.u_sram.din[index])
      macro_din[index] <= #(0.05 + 0.01 * index) bench.dut.u_beam_table.u_sram.din[index];
  end

  bit table_macro_skewed;

  always @(macro_enable or macro_write or macro_addr or macro_din or table_macro_skewed)
    if (table_macro_skewed) begin
      force bench.dut.u_beam_table.u_sram.u_macro.A_MEN = macro_enable;
      force bench.dut.u_beam_table.u_sram.u_macro.A_WEN = macro_write;
      force bench.dut.u_beam_table.u_sram.u_macro.A_REN = macro_enable & ~macro_write;
      force bench.dut.u_beam_table.u_sram.u_macro.A_ADDR = macro_addr;
      force bench.dut.u_beam_table.u_sram.u_macro.A_DIN = macro_din;
    end

  always @(table_wanted)
    if (table_wanted) begin
      macro_enable = bench.dut.u_beam_table.u_sram.en;
      macro_write = bench.dut.u_beam_table.u_sram.we;
      macro_addr = bench.dut.u_beam_table.u_sram.addr;
      macro_din = bench.dut.u_beam_table.u_sram.din;
      table_macro_skewed = 1'b1;
    end else begin
      table_macro_skewed = 1'b0;
      release bench.dut.u_beam_table.u_sram.u_macro.A_MEN;
      release bench.dut.u_beam_table.u_sram.u_macro.A_WEN;
      release bench.dut.u_beam_table.u_sram.u_macro.A_REN;
      release bench.dut.u_beam_table.u_sram.u_macro.A_ADDR;
      release bench.dut.u_beam_table.u_sram.u_macro.A_DIN;
    end

endmodule
