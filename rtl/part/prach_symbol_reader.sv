module prach_symbol_reader (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  input  logic [1:0]               start_beam,
  input  logic [7:0]               start_addr,
  output logic                     active,
  output logic [1:0]               beam,
  output logic                     last,

  output logic [3:0]               ring_rd_en,
  output logic [7:0]               ring_rd_addr,
  input  logic [3:0][31:0]         ring_rd_data,

  output logic                     fetch_first,
  output logic                     unpack_valid,
  output logic                     unpack_first,
  output logic                     sample_valid,
  output logic                     sample_first,
  output logic                     sample_last,
  output logic signed [11:0]       sample_i,
  output logic signed [11:0]       sample_q,
  output logic signed [13:0]       sample3_i,
  output logic signed [13:0]       sample3_q
);

  localparam logic [7:0] LAST_SAMPLE = 8'd138;

  logic [7:0]  count;
  logic        next_reads;

  logic        fetch_valid;
  logic        fetch_last;
  logic [1:0]  fetch_phase;
  logic [1:0]  fetch_beam;

  logic        unpack_last;
  logic [1:0]  unpack_phase;
  logic [1:0]  unpack_beam;

  logic [31:0] word;
  logic [23:0] upper;
  logic [23:0] unpacked;
  logic signed [11:0] value_i;
  logic signed [11:0] value_q;

  assign last = active & (count == LAST_SAMPLE);

  // sample 4g+3 takes no new word
  assign next_reads = (count[1:0] != 2'd2);

  // read sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      count        <= '0;
      beam         <= '0;
      ring_rd_en   <= '0;
      ring_rd_addr <= '0;
    end else if (start) begin
      active       <= 1'b1;
      count        <= '0;
      beam         <= start_beam;
      ring_rd_en   <= 4'b0001 << start_beam;
      ring_rd_addr <= start_addr;
    end else if (active && !last) begin
      count      <= count + 8'd1;
      ring_rd_en <= next_reads ? (4'b0001 << beam) : 4'b0000;
      if (next_reads) begin
        ring_rd_addr <= ring_rd_addr + 8'd1;
      end
    end else begin
      active     <= 1'b0;
      ring_rd_en <= '0;
    end
  end

  // data arrives two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      fetch_first  <= 1'b0;
      fetch_last   <= 1'b0;
      fetch_phase  <= '0;
      fetch_beam   <= '0;
      unpack_valid <= 1'b0;
      unpack_first <= 1'b0;
      unpack_last  <= 1'b0;
      unpack_phase <= '0;
      unpack_beam  <= '0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      fetch_valid  <= active;
      fetch_first  <= active & (count == 8'd0);
      fetch_last   <= last;
      fetch_phase  <= count[1:0];
      fetch_beam   <= beam;
      unpack_valid <= fetch_valid;
      unpack_first <= fetch_first;
      unpack_last  <= fetch_last;
      unpack_phase <= fetch_phase;
      unpack_beam  <= fetch_beam;
      sample_valid <= unpack_valid;
      sample_first <= unpack_first;
      sample_last  <= unpack_last;
    end
  end

  // unpack three words into four samples
  assign word = ring_rd_data[unpack_beam];

  always_comb begin
    case (unpack_phase)
      2'd0:    unpacked = word[23:0];
      2'd1:    unpacked = {word[15:0], upper[23:16]};
      2'd2:    unpacked = {word[7:0], upper[23:8]};
      default: unpacked = upper;
    endcase
  end

  always_ff @(posedge clk) begin
    if (unpack_phase != 2'd3) begin
      upper <= word[31:8];
    end
  end

  // broadcast to the lanes with the triples precomputed
  assign value_i = unpacked[11:0];
  assign value_q = unpacked[23:12];

  always_ff @(posedge clk) begin
    sample_i  <= value_i;
    sample_q  <= value_q;
    sample3_i <= 14'(value_i) + (14'(value_i) <<< 1);
    sample3_q <= 14'(value_q) + (14'(value_q) <<< 1);
  end

endmodule
