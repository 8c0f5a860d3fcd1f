module prach_param_bank (
  input  logic                  clk,
  input  logic                  rst_n,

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

  always_ff @(posedge clk) begin
    if (valid_r) begin
      unique case (word_r)
        2'd0: begin
          doppler[bank_r][beam_r]      <= data_r[23:0];
          doppler_rate[bank_r][beam_r] <= data_r[47:32];
        end
        2'd1: begin
          delay[bank_r][beam_r] <= data_r[7:0];
          cell_id[bank_r][beam_r]  <= data_r[15:8];
          scale[bank_r][beam_r] <= data_r[23:16];
          zone[bank_r][beam_r]  <= data_r[31:24];
        end
        2'd2: begin
          root0[bank_r][beam_r]     <= data_r[7:0];
          root1[bank_r][beam_r]     <= data_r[15:8];
          preamble0[bank_r][beam_r] <= data_r[21:16];
          preamble1[bank_r][beam_r] <= data_r[29:24];
        end
        default: begin
          noise_scale[bank_r][beam_r] <= data_r[7:0];
        end
      endcase
    end
  end

endmodule
