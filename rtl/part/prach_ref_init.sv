module prach_ref_init (
  input  logic       clk,

  input  logic       init,
  input  logic [7:0] init_root,
  input  logic       step,
  input  logic [7:0] root,

  output logic [7:0] theta,
  output logic [7:0] increment
);

  logic [7:0] previous;
  logic [7:0] theta_back;
  logic [7:0] previous_back;

  function automatic logic [7:0] sub139(input logic [7:0] minuend, input logic [7:0] subtrahend);
    logic [8:0] difference;
    difference = {1'b0, minuend} - {1'b0, subtrahend};
    sub139 = difference[8] ? difference[7:0] + 8'd139 : difference[7:0];
  endfunction

  // one step back, theta(m-1) = theta(m) - s(m-1) and s(m-2) = s(m-1) - u
  assign theta_back    = sub139(theta, previous);
  assign previous_back = sub139(previous, root);

  // at m = 0 theta is 0, s(0) = u and s(-1) = s(138) = 0
  always_ff @(posedge clk) begin
    if (init) begin
      theta     <= '0;
      increment <= init_root;
      previous  <= '0;
    end else if (step) begin
      theta     <= theta_back;
      increment <= previous;
      previous  <= previous_back;
    end
  end

endmodule
