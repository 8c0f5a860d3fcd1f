module prach_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tap_rst_n,
  output logic test_logic_reset,
  output logic ijtag_select,
  output logic capture_dr,
  output logic shift_dr,
  output logic update_dr,
  input  logic ijtag_tdo
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] IJTAG = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h0F05_A001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic        idcode_select;
  logic [31:0] idcode_shift;
  logic        bypass;
  logic        dr_tdo;

  prach_reset_sync u_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (1'b0),
    .rst_n_out (tap_rst_n)
  );

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  assign test_logic_reset = state == TEST_LOGIC_RESET;
  assign capture_dr = state == CAPTURE_DR;
  assign shift_dr = state == SHIFT_DR;
  assign update_dr = state == UPDATE_DR;

  // instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= 4'b0000;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (test_logic_reset) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  assign idcode_select = instruction == IDCODE;
  assign ijtag_select = instruction == IJTAG;

  // identification and bypass registers
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      idcode_shift <= 32'h0000_0000;
      bypass <= 1'b0;
    end else begin
      if (idcode_select & capture_dr) begin
        idcode_shift <= IDCODE_VALUE;
      end else if (idcode_select & shift_dr) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end

      if (capture_dr) begin
        bypass <= 1'b0;
      end else if (shift_dr) begin
        bypass <= tdi;
      end
    end
  end

  // serial output, launched on the falling edge
  always_comb begin
    if (idcode_select) begin
      dr_tdo = idcode_shift[0];
    end else if (ijtag_select) begin
      dr_tdo = ijtag_tdo;
    end else begin
      dr_tdo = bypass;
    end
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (shift_dr) begin
      tdo <= dr_tdo;
    end
  end

endmodule
