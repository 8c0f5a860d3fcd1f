module prach_host_crossing (
  input  logic        hclk,
  input  logic        host_cross_rst_n,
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
  logic        core_take;
  logic        core_error;
  logic [31:0] core_rdata;

  // hclk half
  // hresetn does not clear this half. A request already raised runs to its
  // acknowledge, so a write is never cut off in the synchronizer or repeated
  always_ff @(posedge hclk or negedge host_cross_rst_n) begin
    if (!host_cross_rst_n) begin
      host_request <= 1'b0;
      held_write   <= 1'b0;
    end else if (host_start) begin
      host_request <= 1'b1;
      held_write   <= host_write;
    end else if (host_ack) begin
      host_request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (host_start) begin
      held_addr  <= host_addr;
      held_wdata <= host_wdata;
    end
  end

  prach_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (host_cross_rst_n),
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

  assign core_take = core_request & ~core_ack & ~core_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy     <= 1'b0;
      core_ack      <= 1'b0;
      core_error    <= 1'b0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_valid <= core_take;
      if (core_take) begin
        request_write <= held_write;
      end
      if (response_valid) begin
        core_busy  <= 1'b0;
        core_ack   <= 1'b1;
        core_error <= response_error;
      end else if (core_take) begin
        core_busy <= 1'b1;
      end else if (!core_request) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_take) begin
      request_addr  <= held_addr;
      request_wdata <= held_wdata;
    end
    if (response_valid) begin
      core_rdata <= response_rdata;
    end
  end

endmodule
