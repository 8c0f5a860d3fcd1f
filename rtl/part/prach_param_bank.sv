module prach_param_bank (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cfg_valid,
  input  logic                  cfg_bank,
  input  logic [1:0]            cfg_beam,
  input  logic [1:0]            cfg_word,
  input  logic [63:0]           cfg_data,

  output logic [1:0][3:0][23:0] doppler,
  output logic [1:0][3:0][15:0] doppler_rate,
  output logic [1:0][3:0][7:0]  delay,
  output logic [1:0][3:0][7:0]  cell_id,
  output logic [1:0][3:0][7:0]  scale,
  output logic [1:0][3:0][7:0]  zone,
  output logic [1:0][3:0][7:0]  root0,
  output logic [1:0][3:0][7:0]  root1,
  output logic [1:0][3:0][5:0]  preamble0,
  output logic [1:0][3:0][5:0]  preamble1,
  output logic [1:0][3:0][7:0]  noise_scale
);

  logic        valid_r;
  logic        bank_r;
  logic [1:0]  beam_r;
  logic [1:0]  word_r;
  logic [47:0] data_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_r <= 1'b0;
    end else begin
      valid_r <= cfg_valid;
    end
  end

  // bits 63:48 of every beam-table word are unused here
  always_ff @(posedge clk) begin
    bank_r <= cfg_bank;
    beam_r <= cfg_beam;
    word_r <= cfg_word;
    data_r <= cfg_data[47:0];
  end

  // words 0 to 2 of each bank and beam load on their own gated clock; word 3
  // is too small a group for a clock of its own and keeps an enable
  for (genvar k = 0; k < 2; k++) begin : gen_bank
    for (genvar b = 0; b < 4; b++) begin : gen_beam
      logic [3:0] load;
      logic [2:0] word_clk;

      for (genvar w = 0; w < 4; w++) begin : gen_load
        assign load[w] = valid_r && bank_r == 1'(k) && beam_r == 2'(b) && word_r == 2'(w);
      end

      for (genvar w = 0; w < 3; w++) begin : gen_gate
        prach_clock_gate u_gate (
          .clk         (clk),
          .enable      (load[w]),
          .test_enable (scan_en),
          .gclk        (word_clk[w])
        );
      end

      always_ff @(posedge word_clk[0]) begin
        doppler[k][b]      <= data_r[23:0];
        doppler_rate[k][b] <= data_r[47:32];
      end

      always_ff @(posedge word_clk[1]) begin
        delay[k][b]   <= data_r[7:0];
        cell_id[k][b] <= data_r[15:8];
        scale[k][b]   <= data_r[23:16];
        zone[k][b]    <= data_r[31:24];
      end

      always_ff @(posedge word_clk[2]) begin
        root0[k][b]     <= data_r[7:0];
        root1[k][b]     <= data_r[15:8];
        preamble0[k][b] <= data_r[21:16];
        preamble1[k][b] <= data_r[29:24];
      end

      always_ff @(posedge clk) begin
        if (load[3]) begin
          noise_scale[k][b] <= data_r[7:0];
        end
      end
    end
  end

endmodule
