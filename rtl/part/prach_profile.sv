module prach_profile #(
  parameter int N_LANES = 20
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  drain_start,
  input  logic [1:0]            start_beam,
  input  logic                  start_slot,
  input  logic                  start_first_pass,
  input  logic                  start_last_pass,
  input  logic                  start_first_symbol,
  output logic                  busy,
  output logic [1:0]            beam,
  output logic                  chain_shift,
  output logic                  quadrature,
  input  logic [16:0]           power,

  input  logic [1:0]            search_req,
  input  logic [1:0][7:0]       search_addr,
  output logic [1:0]            search_grant,
  output logic [1:0]            search_valid,
  output logic [1:0][62:0]      search_data,

  input  logic                  bist_en,
  input  logic [1:0]            bist_men,
  input  logic [1:0]            bist_we,
  input  logic [1:0][7:0]       bist_addr,
  input  logic [1:0][63:0]      bist_din,
  output logic [1:0][63:0]      bist_dout
);

  localparam int   PASSES     = (139 + N_LANES - 1) / N_LANES;
  localparam int   LAST_LANES = 139 - (PASSES - 1) * N_LANES;
  localparam logic [7:0] LAST_COUNT = 8'(2 * N_LANES + 3);

  logic [7:0]  count;
  logic [6:0]  pair;
  logic [6:0]  read_lag;
  logic        slot;
  logic        last_pass;
  logic        first_symbol;

  logic [7:0]  lag_addr;
  logic [1:0]  lag_field;
  logic        lag_valid;
  logic        lag_step;

  logic        ahead_valid;
  logic [7:0]  write_addr;
  logic [1:0]  write_field;
  logic        write_valid;

  logic        drain_read;
  logic        drain_write;
  logic [1:0]  drain_use;

  logic [20:0] stored;
  logic [21:0] added;
  logic [20:0] updated;

  logic [1:0]       mem_en;
  logic [1:0]       mem_we;
  logic [1:0][7:0]  mem_addr;
  logic [20:0]      mem_value;
  logic [2:0]       mem_field;
  logic [63:0]      mem_din;
  logic [63:0]      mem_mask;
  logic [1:0][63:0] mem_dout;
  logic [1:0][63:0] dout;

  logic [1:0] tag_request;
  logic [1:0] tag_access;

  // lag k sits at the chain end in cycles 2k+2 and 2k+3 (lag 0 from cycle 0), is read at 2k+2
  // and written at 2k+5, so reads and writes take alternate cycles
  assign pair        = count[7:1];
  assign read_lag    = pair - 7'd1;
  assign quadrature  = count[0];
  assign chain_shift = busy && count[0] && (pair != 7'd0) && (pair < 7'(N_LANES));
  assign lag_step    = busy && !count[0] && (pair != 7'd0) && (pair <= 7'(N_LANES));
  assign lag_valid   = !last_pass || (read_lag < 7'(LAST_LANES));

  assign drain_read  = lag_step && lag_valid && !first_symbol;
  assign drain_write = busy && count[0] && write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      count        <= '0;
      beam         <= '0;
      slot         <= 1'b0;
      last_pass    <= 1'b0;
      first_symbol <= 1'b0;
      lag_addr     <= '0;
      lag_field    <= '0;
      write_addr   <= '0;
      write_field  <= '0;
      ahead_valid  <= 1'b0;
      write_valid  <= 1'b0;
    end else if (drain_start) begin
      busy         <= 1'b1;
      count        <= '0;
      beam         <= start_beam;
      slot         <= start_slot;
      last_pass    <= start_last_pass;
      first_symbol <= start_first_symbol;
      ahead_valid  <= 1'b0;
      write_valid  <= 1'b0;
      if (start_first_pass) begin
        lag_addr    <= 8'(start_beam) * 8'd47;
        lag_field   <= '0;
        write_addr  <= 8'(start_beam) * 8'd47;
        write_field <= '0;
      end
    end else if (busy) begin
      count <= count + 8'd1;
      if (count == LAST_COUNT) begin
        busy <= 1'b0;
      end
      if (!count[0]) begin
        ahead_valid <= lag_step && lag_valid;
        write_valid <= ahead_valid;
      end
      if (lag_step) begin
        lag_field <= (lag_field == 2'd2) ? 2'd0 : lag_field + 2'd1;
        if (lag_field == 2'd2) begin
          lag_addr <= lag_addr + 8'd1;
        end
      end
      // writes take the lags in the order of the reads, so their pointer meets the read pointer at the end
      if (drain_write) begin
        write_field <= (write_field == 2'd2) ? 2'd0 : write_field + 2'd1;
        if (write_field == 2'd2) begin
          write_addr <= write_addr + 8'd1;
        end
      end
    end
  end

  // first symbol writes, later ones add with saturation
  always_comb begin
    case (write_field)
      2'd0:    stored = mem_dout[slot][20:0];
      2'd1:    stored = mem_dout[slot][41:21];
      default: stored = mem_dout[slot][62:42];
    endcase
  end

  assign added   = {1'b0, stored} + {5'b0, power};
  assign updated = first_symbol ? {4'b0, power} : (added[21] ? '1 : added[20:0]);

  // the drain owns its port cycles and the search takes the rest
  assign drain_use[0] = (drain_read || drain_write) && !slot;
  assign drain_use[1] = (drain_read || drain_write) && slot;
  assign search_grant = search_req & ~drain_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en       <= '0;
      mem_we       <= '0;
      tag_request  <= '0;
      tag_access   <= '0;
      search_valid <= '0;
    end else begin
      mem_en       <= drain_use | search_grant;
      mem_we       <= {drain_write && slot, drain_write && !slot};
      tag_request  <= search_grant;
      tag_access   <= tag_request;
      search_valid <= tag_access;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (drain_use[s]) begin
        mem_addr[s] <= drain_write ? write_addr : lag_addr;
      end else begin
        mem_addr[s] <= search_addr[s];
      end
    end
    mem_value <= updated;
    mem_field <= 3'b001 << write_field;
  end

  // bit 63 is written as zero with field 2
  assign mem_din  = {1'b0, mem_value, mem_value, mem_value};
  assign mem_mask = {{22{mem_field[2]}}, {21{mem_field[1]}}, {21{mem_field[0]}}};

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    prach_sram_1p_256x64 u_sram (
      .clk       (clk),
      .en        (mem_en[s]),
      .we        (mem_we[s]),
      .addr      (mem_addr[s]),
      .din       (mem_din),
      .mask      (mem_mask),
      .dout      (dout[s]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[s]),
      .bist_we   (bist_we[s]),
      .bist_addr (bist_addr[s]),
      .bist_din  (bist_din[s])
    );

    always_ff @(posedge clk) begin
      mem_dout[s] <= dout[s];
    end

    assign search_data[s] = mem_dout[s][62:0];
  end

  assign bist_dout = mem_dout;

endmodule
