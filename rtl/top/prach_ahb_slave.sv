module prach_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        host_up,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        core_up,
  input  logic        core_hold,

  output logic        cross_load,
  output logic        cross_start,
  output logic        cross_write,
  output logic [8:0]  cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_idle,
  input  logic        cross_done,
  input  logic        cross_error,
  input  logic [31:0] cross_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4650_5243;

  logic        address_valid;
  logic        size_ok;
  logic        select_id;
  logic        select_hstatus;
  logic        select_register;
  logic        select_stage;
  logic        select_table;
  logic        core_readable;
  logic        core_writable;
  logic        host_access;
  logic        core_access;
  logic [31:0] host_value;
  logic        core_fail;
  logic        core_end;
  logic        core_begin;
  logic        refuse;

  logic        error_second;
  logic        core_wait;
  logic        core_issued;
  logic [1:0]  core_age;
  logic        core_write;
  logic [8:0]  core_addr;

  // address decode
  assign address_valid   = hsel & hready & htrans[1];
  assign size_ok         = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign select_id       = (haddr[15:2] == 14'h0000);
  assign select_hstatus  = (haddr[15:2] == 14'h0001);
  assign select_register = (haddr[15:5] == 11'h008) & (haddr[4:2] != 3'd7);
  assign select_stage    = (haddr[15:5] == 11'h010);
  assign select_table    = (haddr[15:9] == 7'h08);

  // core register access rights
  always_comb begin
    core_readable = select_stage | select_table;
    core_writable = select_stage;
    if (select_register) begin
      case (haddr[4:2])
        3'd0, 3'd2, 3'd3: begin
          core_readable = 1'b1;
          core_writable = 1'b1;
        end
        3'd1, 3'd6: begin
          core_readable = 1'b1;
        end
        default: begin
          core_writable = 1'b1;
        end
      endcase
    end
  end

  assign host_access = size_ok & ~hwrite & (select_id | select_hstatus);
  assign core_access = size_ok & (hwrite ? core_writable : core_readable);
  assign host_value  = select_id ? ID_VALUE : {30'd0, core_hold, ~core_up};

  // A write's data is loaded into the crossing three edges before its request
  // rises, and the request rises only if host_up saw hresetn high at the edge
  // after the load, because the master drives other data once it is in reset
  assign cross_load  = core_wait & ~core_issued & (core_age == 2'd0) & cross_idle;
  assign cross_start = core_wait & ~core_issued & core_up & ~core_hold & cross_idle
                       & (~core_write | (host_up & (core_age == 2'd3)));
  assign cross_write = core_write;
  assign cross_addr  = core_addr;
  assign cross_wdata = hwdata;

  // transfer sequence
  assign core_fail  = core_wait & (~core_up | (core_hold & ~core_issued) | (core_issued & cross_done & cross_error));
  assign core_end   = core_wait & ~core_fail & core_issued & cross_done;
  assign core_begin = address_valid & ~host_access & core_access & core_up & ~core_hold;
  assign refuse     = address_valid & ~host_access & ~(core_access & core_up & ~core_hold);

  // The crossing's unreset half reads this state at the edge that raises a
  // request, so hresetn reaches it only through host_up, two edges late. The
  // bus outputs take hresetn at once so that hreadyout is high in reset
  always_ff @(posedge hclk) begin
    if (!host_up) begin
      error_second <= 1'b0;
      core_wait    <= 1'b0;
      core_issued  <= 1'b0;
      core_age     <= 2'd0;
    end else if (error_second) begin
      error_second <= 1'b0;
    end else if (core_wait) begin
      if (core_fail) begin
        error_second <= 1'b1;
        core_wait    <= 1'b0;
        core_issued  <= 1'b0;
        core_age     <= 2'd0;
      end else if (core_end) begin
        core_wait   <= 1'b0;
        core_issued <= 1'b0;
        core_age    <= 2'd0;
      end else begin
        if (cross_start) begin
          core_issued <= 1'b1;
        end
        if (cross_load || (core_age != 2'd0 && core_age != 2'd3)) begin
          core_age <= core_age + 2'd1;
        end
      end
    end else if (core_begin) begin
      core_wait <= 1'b1;
    end else if (refuse) begin
      error_second <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!error_second && !core_wait && core_begin) begin
      core_write <= hwrite;
      core_addr  <= {select_table, select_stage, haddr[8:2]};
    end
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= 32'd0;
    end else if (!host_up) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else if (error_second) begin
      hreadyout <= 1'b1;
    end else if (core_wait) begin
      if (core_fail) begin
        hresp <= 1'b1;
      end else if (core_end) begin
        hreadyout <= 1'b1;
        hrdata    <= cross_rdata;
      end
    end else begin
      hreadyout <= ~(core_begin | refuse);
      hresp     <= refuse;
      if (address_valid && host_access) begin
        hrdata <= host_value;
      end
    end
  end

endmodule
