module prach_resolver (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 occasion_ready,
  input  logic [7:0]           occasion_number,
  input  logic [15:0]          occasion_active,
  input  logic [15:0]          occasion_incomplete,
  input  logic [7:0]           occasion_overflow,
  input  logic [3:0][6:0]      occasion_count,
  output logic                 occasion_done,

  output logic                 read_next,
  output logic [1:0]           read_next_part,
  output logic                 read_en,
  output logic [7:0]           read_addr,
  input  logic [1:0][46:0]     read_data,
  input  logic                 read_select,

  output logic                 report_valid,
  output logic [63:0]          report_data,
  input  logic                 report_ready,

  output logic                 done_valid,
  output logic [7:0]           done_number,
  output logic                 done_incomplete,
  output logic                 done_overflow
);

  localparam int ENTRIES = 32;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    REPORT,
    FINISH
  } state_t;

  state_t                      state;
  logic                        start;

  logic [1:0]                  read_part;
  logic [6:0]                  read_index;
  logic [6:0]                  part_count;
  logic                        part_empty;
  logic                        part_last;
  logic                        fetch_valid;
  logic                        loaded_valid;
  logic                        staged_valid;
  logic                        drained;

  logic                        cand_valid;
  logic [46:0]                 cand_word;
  logic [20:0]                 loaded_power;
  logic [46:0]                 staged_word;
  logic [20:0]                 staged_power;
  logic [20:0]                 cand_low;
  logic [11:0]                 staged_low;
  logic [21:0]                 cand_high;
  logic [13:0]                 cand_key;
  logic [20:0]                 cand_power;
  logic [3:0]                  cand_beam;
  logic [7:0]                  cand_timing;

  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0][13:0]    entry_key;
  logic [ENTRIES-1:0][20:0]    entry_power;
  logic [ENTRIES-1:0]          entry_near;
  logic [ENTRIES-1:0][3:0]     entry_beam;
  logic [ENTRIES-1:0][7:0]     entry_timing;
  logic [ENTRIES:0]            free_slot;
  logic [5:0]                  used;
  logic [7:0]                  overflow;

  logic [ENTRIES-1:0]          match;
  logic [ENTRIES-1:0]          stronger;
  logic [ENTRIES-1:0]          near_low;
  logic [ENTRIES-1:0]          near_high;
  logic                        hit;
  logic                        allocate;

  logic [5:0]                  report_index;
  logic                        report_next;
  logic                        report_load;
  logic                        report_summary;
  logic [4:0]                  report_entry;
  logic                        summary_written;

  assign start = (state == IDLE) & occasion_ready;

  // read sequence, partition by partition
  assign part_count = occasion_count[read_part];
  assign part_empty = part_count == 7'd0;
  assign part_last = (read_index + 7'd1) == part_count;
  assign read_next = (state == READ) & ~part_empty;
  assign read_next_part = read_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_part <= '0;
      read_index <= '0;
      read_en <= 1'b0;
      fetch_valid <= 1'b0;
      loaded_valid <= 1'b0;
      staged_valid <= 1'b0;
      cand_valid <= 1'b0;
      report_index <= '0;
    end else begin
      read_en <= read_next;
      fetch_valid <= read_en;
      loaded_valid <= fetch_valid;
      staged_valid <= loaded_valid;
      cand_valid <= staged_valid;
      case (state)
        IDLE: begin
          if (occasion_ready) begin
            read_part <= '0;
            read_index <= '0;
            report_index <= '0;
            state <= READ;
          end
        end
        READ: begin
          if (part_empty | part_last) begin
            read_index <= '0;
            read_part <= read_part + 2'd1;
            if (read_part == 2'd3) begin
              state <= REPORT;
            end
          end else begin
            read_index <= read_index + 7'd1;
          end
        end
        REPORT: begin
          if (report_next) begin
            if (report_index == used) begin
              state <= FINISH;
            end else begin
              report_index <= report_index + 6'd1;
            end
          end
        end
        FINISH: begin
          if (summary_written) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= {read_part, read_index[5:0]};
  end

  // candidate register
  // The near-tie limits are formed here, once per candidate and over two stages,
  // so that each entry keeps a flag instead of the second power. floor(8c / 7) is
  // taken as (c * 0x124924A) >> 24, which is exact for every 21-bit c, and
  // c - floor(c / 8) is split at bit 11 to keep each stage's carry chain short.
  assign loaded_power = read_data[read_select][20:0];
  assign staged_power = staged_word[20:0];

  always_ff @(posedge clk) begin
    staged_word <= read_data[read_select];
    staged_low <= {1'b0, loaded_power[10:0]} + {1'b0, ~loaded_power[13:3]} + 12'd1;
    cand_word <= staged_word;
    cand_low <= {staged_power[20:11] + {3'b111, ~staged_power[20:14]} + {9'd0, staged_low[11]},
                 staged_low[10:0]};
    cand_high <= 22'((46'(staged_power) * 46'h124924A) >> 24);
  end

  assign cand_power = cand_word[20:0];
  assign cand_timing = cand_word[28:21];
  assign cand_key = cand_word[42:29];
  assign cand_beam = cand_word[46:43];

  // compare and update
  // each entry compares and updates itself, which keeps a multiplexer over
  // the 32 entries out of the one-cycle loop
  // The flag holds 8 * second >= 7 * power. A stronger candidate c makes the old
  // power the second, so the flag becomes power >= c - floor(c / 8). Any other
  // candidate can only raise the second, so the flag also sets when
  // power <= c + floor(c / 7).
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_valid[e] & (entry_key[e] == cand_key);
      stronger[e] = {cand_power, ~cand_beam} > {entry_power[e], ~entry_beam[e]};
      near_low[e] = entry_power[e] >= cand_low;
      near_high[e] = {1'b0, entry_power[e]} <= cand_high;
    end
    hit = |match;
    allocate = cand_valid & ~hit & ~free_slot[ENTRIES];
  end

  // the overflow count needs no saturation because 256 candidates and 32
  // entries leave at most 224 overflows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      free_slot <= {{ENTRIES{1'b0}}, 1'b1};
      used <= '0;
      overflow <= '0;
    end else if (start) begin
      entry_valid <= '0;
      free_slot <= {{ENTRIES{1'b0}}, 1'b1};
      used <= '0;
      overflow <= '0;
    end else if (allocate) begin
      entry_valid <= entry_valid | free_slot[ENTRIES-1:0];
      free_slot <= free_slot << 1;
      used <= used + 6'd1;
    end else if (cand_valid & ~hit) begin
      overflow <= overflow + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate & free_slot[e]) begin
        entry_key[e] <= cand_key;
        entry_power[e] <= cand_power;
        entry_beam[e] <= cand_beam;
        entry_timing[e] <= cand_timing;
        entry_near[e] <= cand_power == 21'd0;
      end else if (cand_valid & match[e] & stronger[e]) begin
        entry_power[e] <= cand_power;
        entry_beam[e] <= cand_beam;
        entry_timing[e] <= cand_timing;
        entry_near[e] <= near_low[e];
      end else if (cand_valid & match[e] & near_high[e]) begin
        entry_near[e] <= 1'b1;
      end
    end
  end

  // reports
  assign drained = ~read_en & ~fetch_valid & ~loaded_valid & ~staged_valid & ~cand_valid;
  assign report_load = ~report_valid | report_ready;
  assign report_next = report_load & drained & (state == REPORT);
  assign report_entry = report_index[4:0];
  assign summary_written = report_valid & report_ready & report_summary;
  assign occasion_done = summary_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_summary <= 1'b0;
    end else if (report_load) begin
      report_valid <= report_next;
      report_summary <= report_index == used;
    end
  end

  always_ff @(posedge clk) begin
    if (report_next) begin
      if (report_index == used) begin
        report_data <= {1'b1, occasion_number, used, overflow, occasion_overflow, 1'b0,
                        occasion_incomplete, occasion_active};
      end else begin
        report_data <= {1'b0, occasion_number, entry_key[report_entry], entry_timing[report_entry],
                        entry_beam[report_entry], entry_near[report_entry], 7'd0,
                        entry_power[report_entry]};
      end
    end
  end

  // occasion done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_number <= '0;
      done_incomplete <= 1'b0;
      done_overflow <= 1'b0;
    end else begin
      done_valid <= summary_written;
      if (summary_written) begin
        done_number <= occasion_number;
        done_incomplete <= |occasion_incomplete;
        done_overflow <= (overflow != 8'd0) | (occasion_overflow != 8'd0);
      end
    end
  end

endmodule
