module prach_ijtag (
  input  logic       tck,
  input  logic       rst_n,
  input  logic       test_logic_reset,
  input  logic       select,
  input  logic       capture_dr,
  input  logic       shift_dr,
  input  logic       update_dr,
  input  logic       tdi,
  output logic       tdo,
  output logic [4:0] run,
  input  logic [4:0] group_done,
  input  logic [4:0] group_fail
);

  logic [4:0]  done;
  logic [4:0]  fail;
  logic        sib_shift;
  logic        sib_open;
  logic        segment_select;
  logic [14:0] segment;

  // group status from clk, with fail settled before done rises
  prach_sync #(
    .WIDTH (10)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({group_fail, group_done}),
    .q     ({fail, done})
  );

  assign segment_select = select & sib_open;

  // instrument registers, group 4 (top) next to tdi and group 0 next to the sib
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      segment <= 15'd0;
    end else if (segment_select & capture_dr) begin
      for (int g = 0; g < 5; g++) begin
        segment[3*g +: 3] <= {fail[g], done[g], run[g]};
      end
    end else if (segment_select & shift_dr) begin
      segment <= {tdi, segment[14:1]};
    end
  end

  // segment insertion bit
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      sib_shift <= 1'b0;
    end else if (select & capture_dr) begin
      sib_shift <= sib_open;
    end else if (select & shift_dr) begin
      sib_shift <= sib_open ? segment[0] : tdi;
    end
  end

  assign tdo = sib_shift;

  // update stage, also cleared in Test-Logic-Reset
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      sib_open <= 1'b0;
      run <= 5'b00000;
    end else if (test_logic_reset) begin
      sib_open <= 1'b0;
      run <= 5'b00000;
    end else if (select & update_dr) begin
      sib_open <= sib_shift;
      if (sib_open) begin
        for (int g = 0; g < 5; g++) begin
          run[g] <= segment[3*g];
        end
      end
    end
  end

endmodule
