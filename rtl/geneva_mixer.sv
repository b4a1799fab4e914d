module geneva_mixer
  import geneva_pkg::*;
(
  input  logic                                         clk_advance,

  input  logic [SCATTERERS_PER_TILE-1:0][SAMPLE_WIDTH-1:0] tone_i,
  input  logic [SCATTERERS_PER_TILE-1:0][SAMPLE_WIDTH-1:0] tone_q,
  input  logic [SAMPLE_WIDTH-1:0]                      sample_i,
  input  logic [SAMPLE_WIDTH-1:0]                      sample_q,

  output logic [TILE_OUT_WIDTH-1:0]                    out_i,
  output logic [TILE_OUT_WIDTH-1:0]                    out_q
);

  // products and sums are one bit narrower than the operands allow, because a
  // tone sum never exceeds 5 x 8191 in magnitude
  localparam int PRODUCT_WIDTH = 30;
  localparam int MIX_WIDTH = 31;
  localparam int OUT_SHIFT = 6;

  // stage 7 tone sums and sample copy
  logic signed [TONE_SUM_WIDTH-1:0] tone_sum_i_next;
  logic signed [TONE_SUM_WIDTH-1:0] tone_sum_q_next;

  always_comb begin
    tone_sum_i_next = '0;
    tone_sum_q_next = '0;
    for (int s = 0; s < SCATTERERS_PER_TILE; s++) begin
      tone_sum_i_next = tone_sum_i_next + TONE_SUM_WIDTH'(signed'(tone_i[s]));
      tone_sum_q_next = tone_sum_q_next + TONE_SUM_WIDTH'(signed'(tone_q[s]));
    end
  end

  logic signed [TONE_SUM_WIDTH-1:0] tone_sum_i;
  logic signed [TONE_SUM_WIDTH-1:0] tone_sum_q;

  always_ff @(posedge clk_advance) begin
    tone_sum_i <= tone_sum_i_next;
    tone_sum_q <= tone_sum_q_next;
  end

  logic signed [SAMPLE_WIDTH-1:0] sample_i_s7;
  logic signed [SAMPLE_WIDTH-1:0] sample_q_s7;

  always_ff @(posedge clk_advance) begin
    sample_i_s7 <= sample_i;
    sample_q_s7 <= sample_q;
  end

  // stage 8 mixer products
  logic signed [PRODUCT_WIDTH-1:0] product_ii_next;
  logic signed [PRODUCT_WIDTH-1:0] product_qq_next;
  logic signed [PRODUCT_WIDTH-1:0] product_iq_next;
  logic signed [PRODUCT_WIDTH-1:0] product_qi_next;

  assign product_ii_next = tone_sum_i * sample_i_s7;
  assign product_qq_next = tone_sum_q * sample_q_s7;
  assign product_iq_next = tone_sum_i * sample_q_s7;
  assign product_qi_next = tone_sum_q * sample_i_s7;

  logic signed [PRODUCT_WIDTH-1:0] product_ii;
  logic signed [PRODUCT_WIDTH-1:0] product_qq;
  logic signed [PRODUCT_WIDTH-1:0] product_iq;
  logic signed [PRODUCT_WIDTH-1:0] product_qi;

  always_ff @(posedge clk_advance) begin
    product_ii <= product_ii_next;
    product_qq <= product_qq_next;
    product_iq <= product_iq_next;
    product_qi <= product_qi_next;
  end

  // stage 9 mixer sums and output
  logic signed [MIX_WIDTH-1:0] mix_i;
  logic signed [MIX_WIDTH-1:0] mix_q;

  assign mix_i = MIX_WIDTH'(product_ii) - MIX_WIDTH'(product_qq);
  assign mix_q = MIX_WIDTH'(product_iq) + MIX_WIDTH'(product_qi);

  always_ff @(posedge clk_advance) begin
    out_i <= TILE_OUT_WIDTH'(mix_i >>> OUT_SHIFT);
    out_q <= TILE_OUT_WIDTH'(mix_q >>> OUT_SHIFT);
  end

endmodule
