`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int PATTERN = 256;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 40.0;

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
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  prach_top dut (.*);

  // every chain shifts at the shift rate from its own clock
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    string path;
    int file;
    int index;
    int count;
    int flip;
    int longest;
    int total;
    int failed;

    {smp0_valid, smp1_valid, smp2_valid, smp3_valid} = '0;
    {smp0_i, smp1_i, smp2_i, smp3_i, smp0_q, smp1_q, smp2_q, smp3_q} = '0;
    {smp0_beam, smp1_beam, smp2_beam, smp3_beam} = '0;
    {smp0_first, smp1_first, smp2_first, smp3_first} = '0;
    rpt_ready = 1'b0;
    {hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hwdata} = '0;
    hready = 1'b1;
    {tck, tms, tdi} = '0;

    // test mode, resets inactive, TAP held in reset
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // chain list
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain list given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open the chain list %s", path);
    foreach (length[k])
      length[k] = -1;
    while ($fscanf(file, "%d %d %d", index, count, flip) == 3) begin
      if (index < 0 || index >= CHAINS || count <= 0 || count > MAX_LENGTH)
        $fatal(1, "chain list line out of range: %0d %0d %0d", index, count, flip);
      length[index] = count;
      inverted[index] = flip[0];
    end
    $fclose(file);
    longest = 0;
    foreach (length[k]) begin
      if (length[k] < 0)
        $fatal(1, "chain %0d is missing from the chain list", k);
      longest = (length[k] > longest) ? length[k] : longest;
    end

    // random pattern, long enough to pass every register of the longest chain
    foreach (pattern[k]) begin
      pattern[k] = new[longest + PATTERN + 1];
      for (int position = 0; position < pattern[k].size(); position++)
        pattern[k][position] = $urandom_range(1);
    end

    // shift
    for (int edges = 0; edges <= longest + PATTERN; edges++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edges >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (pattern[k][edges - length[k]] ^ inverted[k])) begin
            if (mismatches[k] == 0)
              $display("chain %0d: scan_out %b after %0d shifts, %b expected", k, scan_out[k], edges,
                       pattern[k][edges - length[k]] ^ inverted[k]);
            mismatches[k]++;
          end
        end
      end
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern[k][edges];
    end

    total = 0;
    failed = 0;
    foreach (length[k]) begin
      total += length[k];
      if (mismatches[k] != 0) begin
        $display("chain %0d: %0d of %0d bits wrong (%0d registers)", k, mismatches[k], compared[k], length[k]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d registers, %0d bits through each", CHAINS, total, PATTERN);
    end
    $finish;
  end

endmodule
