module prach_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [8:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,

  output logic        enable,
  output logic        irq_pending,

  output logic        sched_push,
  output logic [15:0] sched_active,
  output logic [3:0]  sched_reps,
  input  logic        sched_full,
  input  logic [2:0]  sched_level,
  input  logic [7:0]  next_number,

  output logic        stage_write,
  output logic [2:0]  stage_select,
  output logic [31:0] stage_wdata,
  input  logic [31:0] stage_rdata,
  output logic        commit_valid,
  output logic [3:0]  commit_beam,
  input  logic        commit_done,
  output logic        table_read_valid,
  output logic [6:0]  table_read_select,
  input  logic        table_read_done,
  input  logic [31:0] table_read_data,

  input  logic        done_valid,
  input  logic [7:0]  done_number,
  input  logic        done_incomplete,
  input  logic        done_overflow,
  input  logic [3:0]  part_dropped
);

  localparam logic [2:0] REG_CTRL       = 3'd0;
  localparam logic [2:0] REG_STATUS     = 3'd1;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd2;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] REG_SCHED      = 3'd4;
  localparam logic [2:0] REG_COMMIT     = 3'd5;

  logic        select_table;
  logic        select_stage;
  logic        select_register;
  logic [2:0]  index;
  logic        reps_ok;
  logic        sched_request;
  logic        sched_error;

  logic [3:0]  dropped;
  logic [2:0]  dropped_count;
  logic [16:0] dropped_sum;
  logic [15:0] dropped_total;
  logic [7:0]  last_number;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_events;
  logic [31:0] register_value;

  assign select_table    = request_addr[8];
  assign select_stage    = ~request_addr[8] & request_addr[7];
  assign select_register = ~request_addr[8] & ~request_addr[7];
  assign index           = request_addr[2:0];

  // requests
  // the slave refuses a read of a write-only register and a write of a
  // read-only one, so those decodes leave out the direction
  assign reps_ok       = (request_wdata[19:16] != 4'd0) & (request_wdata[19:16] <= 4'd12);
  assign sched_request = request_valid & ~hold & select_register & (index == REG_SCHED);
  assign sched_error   = ~reps_ok | sched_full;
  assign sched_push    = sched_request & ~sched_error;
  assign sched_active  = request_wdata[15:0];
  assign sched_reps    = request_wdata[19:16];

  assign stage_write  = request_valid & ~hold & select_stage & request_write;
  assign stage_select = request_addr[2:0];
  assign stage_wdata  = request_wdata;

  assign commit_valid = request_valid & ~hold & select_register & (index == REG_COMMIT);
  assign commit_beam  = request_wdata[3:0];

  assign table_read_valid  = request_valid & ~hold & select_table;
  assign table_read_select = request_addr[6:0];

  always_comb begin
    case (index)
      REG_CTRL:       register_value = {31'd0, enable};
      REG_STATUS:     register_value = {8'd0, next_number, last_number, 5'd0, sched_level};
      REG_IRQ_STATUS: register_value = {28'd0, irq_status};
      REG_IRQ_ENABLE: register_value = {28'd0, irq_enable};
      default:        register_value = {16'd0, dropped_total};
    endcase
  end

  // responses
  // commit and table reads answer when the beam table has finished them
  always_comb begin
    response_valid = commit_done | table_read_done;
    response_error = 1'b0;
    response_rdata = table_read_data;
    if (request_valid) begin
      response_valid = ~(commit_valid | table_read_valid);
      response_error = hold | (sched_request & sched_error);
      response_rdata = select_stage ? stage_rdata : register_value;
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      irq_enable <= 4'd0;
    end else if (request_valid && !hold && select_register && request_write) begin
      if (index == REG_CTRL) begin
        enable <= request_wdata[0];
      end
      if (index == REG_IRQ_ENABLE) begin
        irq_enable <= request_wdata[3:0];
      end
    end
  end

  // interrupt status
  // a new event wins over a clear in the same cycle, so no event is lost
  assign irq_events = {|dropped, done_valid & done_overflow, done_valid & done_incomplete, done_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status  <= 4'd0;
      irq_pending <= 1'b0;
    end else begin
      if (request_valid && !hold && select_register && request_write && index == REG_IRQ_STATUS) begin
        irq_status <= (irq_status & ~request_wdata[3:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // last reported occasion
  // starts at 255, the number before the first occasion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_number <= 8'hff;
    end else if (done_valid) begin
      last_number <= done_number;
    end
  end

  // dropped samples
  assign dropped_count = 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
  assign dropped_sum   = {1'b0, dropped_total} + 17'(dropped_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped       <= 4'd0;
      dropped_total <= 16'd0;
    end else begin
      dropped <= part_dropped;
      if (dropped_sum[16]) begin
        dropped_total <= 16'hffff;
      end else begin
        dropped_total <= dropped_sum[15:0];
      end
    end
  end

endmodule
