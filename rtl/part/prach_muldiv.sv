module prach_muldiv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        round_up,
  input  logic [28:0] multiplicand,
  input  logic [7:0]  multiplier,
  input  logic [11:0] divisor,

  output logic        busy,
  output logic [21:0] quotient
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    ROUND,
    CHECK,
    DIVIDE
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic        multiplying;
  logic        saturated;
  logic [36:0] value;

  logic [36:0] augend;
  logic [36:0] addend;
  logic [36:0] sum;
  logic [14:0] shifted;
  logic        fits;
  logic [14:0] remainder;

  assign busy        = (state != IDLE);
  assign multiplying = (state == MULTIPLY);
  assign quotient    = saturated ? '1 : value[21:0];

  // one adder shifts and adds while multiplying, from the top multiplier bit
  // down, and adds divisor - 1 to round up; the caller holds multiplier and
  // round_up while busy, since neither is captured
  assign augend = multiplying ? {value[35:0], 1'b0} : value;
  assign addend = multiplying ? (multiplier[count[2:0]] ? 37'(multiplicand) : '0) : 37'(divisor - 12'd1);
  assign sum    = augend + addend;

  // restoring division, remainder in the upper bits and quotient shifting in below
  assign shifted   = {value[35:22], value[21]};
  assign fits      = (shifted >= 15'(divisor));
  assign remainder = fits ? shifted - 15'(divisor) : shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      count     <= '0;
      saturated <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= MULTIPLY;
            count     <= 5'd7;
            saturated <= 1'b0;
          end
        end
        MULTIPLY: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= round_up ? ROUND : CHECK;
          end
        end
        ROUND: begin
          state <= CHECK;
        end
        CHECK: begin
          count <= 5'd21;
          if (value[36:22] >= 15'(divisor)) begin
            saturated <= 1'b1;
            state     <= IDLE;
          end else begin
            state <= DIVIDE;
          end
        end
        default: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the quotient holds on a gated clock
  logic load;
  logic gclk;

  assign load = (start && state == IDLE) || multiplying || state == ROUND || state == DIVIDE;

  prach_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      value <= '0;
    end else if (state == DIVIDE) begin
      value <= {remainder, value[20:0], fits};
    end else begin
      value <= sum;
    end
  end

endmodule
