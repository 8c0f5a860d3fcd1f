module prach_corr_control #(
  parameter int N_LANES = 20
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           desc_valid,
  input  logic [3:0]           desc_close,
  input  logic [3:0]           desc_first,
  input  logic [3:0]           desc_bank,
  input  logic [3:0][7:0]      desc_start,
  output logic [3:0]           symbol_pop,

  input  logic [1:0][3:0][7:0] par_root0,
  input  logic [1:0][3:0][7:0] par_root1,

  output logic                 reader_start,
  output logic [1:0]           reader_beam,
  output logic [7:0]           reader_addr,
  input  logic                 reader_active,
  input  logic [1:0]           reader_current_beam,
  input  logic                 reader_last,
  input  logic                 fetch_first,
  input  logic                 unpack_valid,
  input  logic                 unpack_first,
  input  logic                 sample_valid,
  input  logic                 sample_first,
  input  logic                 sample_last,

  output logic                 init,
  output logic [7:0]           init_root,
  output logic                 shadow_enable,
  output logic                 fill_first,
  output logic [7:0]           root,

  output logic                 compute_enable,
  output logic                 acc_valid,
  output logic                 lane_load,
  output logic                 acc_last,
  output logic [7:0]           lane_root,

  output logic                 drain_start,
  output logic [1:0]           drain_beam,
  output logic                 drain_slot,
  output logic                 drain_first_pass,
  output logic                 drain_last_pass,
  output logic                 drain_first_symbol,
  input  logic                 drain_busy,
  input  logic [1:0]           drain_busy_beam,
  output logic [3:0]           inflight
);

  localparam int PASSES = (139 + N_LANES - 1) / N_LANES;
  localparam logic [3:0] LAST_PASS = 4'(PASSES - 1);
  localparam logic [4:0] LAST_FILL = 5'(N_LANES - 1);

  typedef enum logic [2:0] {
    EMPTY,
    PREPARE,
    FILL,
    FULL,
    TAKEN
  } shadow_t;

  shadow_t     shadow;
  logic [4:0]  fill_count;

  logic        job_valid;
  logic [1:0]  job_beam;
  logic        job_bank;
  logic        job_first;
  logic [7:0]  job_start;
  logic        job_slot;
  logic [3:0]  job_pass;
  logic        job_more;

  logic [3:0]  taken;
  logic [1:0]  last_beam;
  logic [3:0]  eligible;
  logic        found;
  logic [1:0]  pick;
  logic        found_q;
  logic [1:0]  pick_q;
  logic [7:0]  raw_root;

  logic        read_slot;
  logic [3:0]  read_pass;
  logic        read_first;

  logic        acc_first;
  logic        lane_valid;
  logic [1:0]  lane_beam;
  logic        lane_slot;
  logic [3:0]  lane_pass;
  logic        lane_first;

  // round robin over beams with a symbol that is not already in progress
  assign eligible = desc_valid & ~desc_close & ~taken;

  always_comb begin
    found = 1'b0;
    pick  = '0;
    for (int i = 1; i <= 4; i++) begin
      if (!found && eligible[last_beam + 2'(i)]) begin
        found = 1'b1;
        pick  = last_beam + 2'(i);
      end
    end
  end

  // the pick is registered, and a beam taken since is passed over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q <= 1'b0;
      pick_q  <= '0;
    end else begin
      found_q <= found;
      pick_q  <= pick;
    end
  end

  assign job_more = job_valid && !(job_slot && job_pass == LAST_PASS);

  // roots are taken modulo 139, and the bank holds them for the whole job
  assign raw_root  = job_slot ? par_root1[job_bank][job_beam] : par_root0[job_bank][job_beam];
  assign init_root = (raw_root >= 8'd139) ? raw_root - 8'd139 : raw_root;
  assign root      = init_root;

  assign init          = (shadow == PREPARE);
  assign shadow_enable = (shadow == FILL);
  assign fill_first    = (shadow == FILL) && (fill_count == 5'd0);

  // the generator fills the shadow chain one pass ahead of the reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow     <= EMPTY;
      fill_count <= '0;
      job_valid  <= 1'b0;
      job_beam   <= '0;
      job_bank   <= 1'b0;
      job_first  <= 1'b0;
      job_start  <= '0;
      job_slot   <= 1'b0;
      job_pass   <= '0;
      taken      <= '0;
      last_beam  <= 2'd3;
    end else begin
      taken <= taken & ~symbol_pop;
      case (shadow)
        EMPTY: begin
          fill_count <= '0;
          if (job_more) begin
            if (job_pass == LAST_PASS) begin
              shadow   <= PREPARE;
              job_slot <= 1'b1;
              job_pass <= '0;
            end else begin
              shadow   <= FILL;
              job_pass <= job_pass + 4'd1;
            end
          end else if (found_q && !taken[pick_q]) begin
            shadow        <= PREPARE;
            job_valid     <= 1'b1;
            job_beam      <= pick_q;
            job_bank      <= desc_bank[pick_q];
            job_first     <= desc_first[pick_q];
            job_start     <= desc_start[pick_q];
            job_slot      <= 1'b0;
            job_pass      <= '0;
            last_beam     <= pick_q;
            taken[pick_q] <= 1'b1;
          end else begin
            job_valid <= 1'b0;
          end
        end
        PREPARE: begin
          shadow <= FILL;
        end
        FILL: begin
          fill_count <= fill_count + 5'd1;
          if (fill_count == LAST_FILL) begin
            shadow <= FULL;
          end
        end
        FULL: begin
          if (reader_start) begin
            shadow <= TAKEN;
          end
        end
        default: begin
          if (lane_load) begin
            shadow <= EMPTY;
          end
        end
      endcase
    end
  end

  // passes run back to back
  assign reader_start = (shadow == FULL) && (!reader_active || reader_last);
  assign reader_beam  = job_beam;
  assign reader_addr  = job_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot  <= 1'b0;
      read_pass  <= '0;
      read_first <= 1'b0;
      symbol_pop <= '0;
    end else begin
      if (reader_start) begin
        read_slot  <= job_slot;
        read_pass  <= job_pass;
        read_first <= job_first;
      end
      // the last word of the symbol is read at the end of this cycle
      symbol_pop <= '0;
      if (reader_last && read_slot && read_pass == LAST_PASS) begin
        symbol_pop[reader_current_beam] <= 1'b1;
      end
    end
  end

  // lane controls
  assign lane_load      = unpack_valid && unpack_first;
  assign compute_enable = fetch_first || unpack_valid || sample_valid;

  // the lanes accumulate the sample on the broadcast, and load the chain one cycle after the last
  assign acc_valid = sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_first <= 1'b0;
      acc_last  <= 1'b0;
      lane_root <= '0;
    end else begin
      acc_first <= sample_valid && sample_first;
      acc_last  <= sample_valid && sample_last;
      if (fetch_first) begin
        lane_root <= root;
      end
    end
  end

  // pass records for the drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_beam  <= '0;
      lane_slot  <= 1'b0;
      lane_pass  <= '0;
      lane_first <= 1'b0;
    end else if (acc_first) begin
      lane_valid <= 1'b1;
      lane_beam  <= reader_current_beam;
      lane_slot  <= read_slot;
      lane_pass  <= read_pass;
      lane_first <= read_first;
    end else if (acc_last) begin
      lane_valid <= 1'b0;
    end
  end

  assign drain_start        = acc_last;
  assign drain_beam         = lane_beam;
  assign drain_slot         = lane_slot;
  assign drain_first_pass   = (lane_pass == 4'd0);
  assign drain_last_pass    = (lane_pass == LAST_PASS);
  assign drain_first_symbol = lane_first;

  // beams whose profile writes are still on their way
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      inflight[b] = (reader_active && reader_current_beam == 2'(b))
                 || (lane_valid && lane_beam == 2'(b))
                 || (drain_busy && drain_busy_beam == 2'(b));
    end
  end

endmodule
