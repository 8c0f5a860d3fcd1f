module prach_resolver (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 occasion_ready,
  input  logic                 occasion_bank,
  input  logic [7:0]           occasion_number,
  input  logic [15:0]          occasion_active,
  input  logic [15:0]          occasion_incomplete,
  input  logic [7:0]           occasion_overflow,
  input  logic [3:0][6:0]      occasion_count,
  output logic                 occasion_done,

  output logic                 read_en,
  output logic [7:0]           read_addr,
  input  logic [1:0][46:0]     read_data,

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
  logic                        drained;

  logic                        cand_valid;
  logic [46:0]                 cand_word;
  logic [13:0]                 cand_key;
  logic [20:0]                 cand_power;
  logic [3:0]                  cand_beam;
  logic [7:0]                  cand_timing;

  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0][13:0]    entry_key;
  logic [ENTRIES-1:0][20:0]    entry_power;
  logic [ENTRIES-1:0][20:0]    entry_second;
  logic [ENTRIES-1:0][3:0]     entry_beam;
  logic [ENTRIES-1:0][7:0]     entry_timing;
  logic [ENTRIES:0]            free_slot;
  logic [5:0]                  used;
  logic [7:0]                  overflow;

  logic [ENTRIES-1:0]          match;
  logic [ENTRIES-1:0]          stronger;
  logic [ENTRIES-1:0]          above_second;
  logic                        hit;
  logic                        allocate;

  logic [5:0]                  report_index;
  logic                        select_next;
  logic                        select_load;
  logic                        select_valid;
  logic                        select_summary;
  logic [13:0]                 select_key;
  logic [20:0]                 select_power;
  logic [20:0]                 select_second;
  logic [3:0]                  select_beam;
  logic [7:0]                  select_timing;
  logic                        report_load;
  logic                        report_summary;
  logic                        near_tie;
  logic                        summary_written;

  assign start = (state == IDLE) & occasion_ready;

  // read sequence, partition by partition
  assign part_count = occasion_count[read_part];
  assign part_empty = part_count == 7'd0;
  assign part_last = (read_index + 7'd1) == part_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_part <= '0;
      read_index <= '0;
      read_en <= 1'b0;
      fetch_valid <= 1'b0;
      loaded_valid <= 1'b0;
      cand_valid <= 1'b0;
      report_index <= '0;
    end else begin
      read_en <= (state == READ) & ~part_empty;
      fetch_valid <= read_en;
      loaded_valid <= fetch_valid;
      cand_valid <= loaded_valid;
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
          if (select_next) begin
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
  always_ff @(posedge clk) begin
    cand_word <= read_data[occasion_bank];
  end

  assign cand_power = cand_word[20:0];
  assign cand_timing = cand_word[28:21];
  assign cand_key = cand_word[42:29];
  assign cand_beam = cand_word[46:43];

  // compare and update
  // each entry compares and updates itself, which keeps a multiplexer over
  // the 32 entries out of the one-cycle loop
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_valid[e] & (entry_key[e] == cand_key);
      stronger[e] = {cand_power, ~cand_beam} > {entry_power[e], ~entry_beam[e]};
      above_second[e] = cand_power > entry_second[e];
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
        entry_second[e] <= '0;
      end else if (cand_valid & match[e] & stronger[e]) begin
        entry_power[e] <= cand_power;
        entry_beam[e] <= cand_beam;
        entry_timing[e] <= cand_timing;
        entry_second[e] <= entry_power[e];
      end else if (cand_valid & match[e] & above_second[e]) begin
        entry_second[e] <= cand_power;
      end
    end
  end

  // reports: select an entry, then format it
  assign drained = ~read_en & ~fetch_valid & ~loaded_valid & ~cand_valid;
  assign report_load = ~report_valid | report_ready;
  assign select_load = ~select_valid | report_load;
  assign select_next = select_load & drained & (state == REPORT);
  assign summary_written = report_valid & report_ready & report_summary;
  assign occasion_done = summary_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_summary <= 1'b0;
      report_valid <= 1'b0;
      report_summary <= 1'b0;
    end else begin
      if (select_load) begin
        select_valid <= select_next;
        select_summary <= report_index == used;
      end
      if (report_load) begin
        report_valid <= select_valid;
        report_summary <= select_summary;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      select_key <= entry_key[report_index[4:0]];
      select_power <= entry_power[report_index[4:0]];
      select_second <= entry_second[report_index[4:0]];
      select_beam <= entry_beam[report_index[4:0]];
      select_timing <= entry_timing[report_index[4:0]];
    end
  end

  assign near_tie = {select_second, 3'b000} >= ({select_power, 3'b000} - {3'b000, select_power});

  always_ff @(posedge clk) begin
    if (report_load) begin
      if (select_summary) begin
        report_data <= {1'b1, occasion_number, used, overflow, occasion_overflow, 1'b0,
                        occasion_incomplete, occasion_active};
      end else begin
        report_data <= {1'b0, occasion_number, select_key, select_timing, select_beam, near_tie,
                        7'd0, select_power};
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
