module prach_host_crossing (
  input  logic        hclk,
  input  logic        core_up,
  input  logic        host_load,
  input  logic        host_start,
  input  logic        host_write,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_idle,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [8:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic        host_request;
  logic        host_ack;
  logic        held_write;
  logic [8:0]  held_addr;
  logic [31:0] held_wdata;

  logic        core_request;
  logic        core_ack;
  logic        core_busy;
  logic        core_armed;
  logic        core_take;
  logic        core_error;
  logic [31:0] core_rdata;

  // hclk half
  // No reset reaches this half. hresetn leaves a raised request to run to its
  // acknowledge, and a core reset drops it through core_up at the same edge at
  // which the slave ends the transfer with ERROR
  always_ff @(posedge hclk) begin
    if (!core_up) begin
      host_request <= 1'b0;
    end else if (host_start) begin
      host_request <= 1'b1;
    end else if (host_ack) begin
      host_request <= 1'b0;
    end
  end

  // loaded only while idle, so never while the clk half may take them
  always_ff @(posedge hclk) begin
    if (host_load) begin
      held_write <= host_write;
      held_addr  <= host_addr;
      held_wdata <= host_wdata;
    end
  end

  prach_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (host_ack)
  );

  // the response is held in the clk half until the request falls
  assign host_idle  = ~host_request & ~host_ack;
  assign host_done  = host_request & host_ack;
  assign host_error = core_error;
  assign host_rdata = core_rdata;

  // clk half
  prach_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_request),
    .q     (core_request)
  );

  // A request still high when the core leaves reset was raised before the
  // reset and has already ended with ERROR, so the half arms only once it has
  // seen the request low. A response counts only for a request it took
  assign core_take = core_request & core_armed & ~core_ack & ~core_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy     <= 1'b0;
      core_ack      <= 1'b0;
      core_armed    <= 1'b0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_valid <= core_take;
      if (!core_request) begin
        core_armed <= 1'b1;
      end
      if (core_take) begin
        request_write <= held_write;
      end
      if (response_valid && core_busy) begin
        core_busy <= 1'b0;
        core_ack  <= 1'b1;
      end else if (core_take) begin
        core_busy <= 1'b1;
      end else if (!core_request) begin
        core_ack <= 1'b0;
      end
    end
  end

  // the response is not reset, because the hclk half may be reading it when
  // rst_n asserts
  always_ff @(posedge clk) begin
    if (core_take) begin
      request_addr  <= held_addr;
      request_wdata <= held_wdata;
    end
    if (response_valid && core_busy) begin
      core_error <= response_error;
      core_rdata <= response_rdata;
    end
  end

endmodule
