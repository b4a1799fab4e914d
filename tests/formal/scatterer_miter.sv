// Miter of the scatterer against a mutated copy, for the proofs of make
// prove-mutants; it is not part of the design or of its testbench.
//
// Both copies are written by scatterer_mutants.py from rtl/geneva_scatterer.sv
// with output ports added that show their stage 1 to 3 registers; the mutant
// differs only in the lines of its mutation. The clock, the reset and every
// input are free, except that the reset is held until the first advancing
// edge has passed. From then on the proof requires every stage 1 to 3 register to agree
// between the copies (the mutant's own shadow_loaded aside), which holds the
// outputs equal, since stages 4 to 6 are the same logic in both and read only
// phase, gain_active, enable_active and strobe_s4. Two lemmas of the original
// make the property inductive.
module scatterer_miter (
  input logic        clk_advance,
  input logic        rst_core_n,
  input logic        strobe,
  input logic        load_select,
  input logic [62:0] load_word
);
  logic [13:0] tone_i_a, tone_q_a, tone_i_b, tone_q_b;
  logic [31:0] phase_a, phase_b, increment_a, increment_b, frequency_a, frequency_b;
  logic [31:0] shadow_frequency_a, shadow_frequency_b;
  logic [15:0] shadow_step_a, shadow_step_b;
  logic [13:0] gain_a, gain_b, shadow_gain_a, shadow_gain_b;
  logic        enable_a, enable_b, shadow_enable_a, shadow_enable_b;
  logic        loaded_a, loaded_b, strobe_s3_a, strobe_s3_b, strobe_s4_a, strobe_s4_b;

  scatterer_original u_a (
    .clk_advance, .rst_core_n, .scan_en(1'b0), .strobe, .load_select, .load_word,
    .tone_i(tone_i_a), .tone_q(tone_q_a),
    .observed_phase(phase_a), .observed_increment_prepared(increment_a),
    .observed_frequency_active(frequency_a), .observed_gain_active(gain_a),
    .observed_enable_active(enable_a), .observed_shadow_frequency(shadow_frequency_a),
    .observed_shadow_step(shadow_step_a), .observed_shadow_gain(shadow_gain_a),
    .observed_shadow_enable(shadow_enable_a), .observed_shadow_loaded(loaded_a),
    .observed_strobe_s3(strobe_s3_a), .observed_strobe_s4(strobe_s4_a)
  );

  scatterer_mutant u_b (
    .clk_advance, .rst_core_n, .scan_en(1'b0), .strobe, .load_select, .load_word,
    .tone_i(tone_i_b), .tone_q(tone_q_b),
    .observed_phase(phase_b), .observed_increment_prepared(increment_b),
    .observed_frequency_active(frequency_b), .observed_gain_active(gain_b),
    .observed_enable_active(enable_b), .observed_shadow_frequency(shadow_frequency_b),
    .observed_shadow_step(shadow_step_b), .observed_shadow_gain(shadow_gain_b),
    .observed_shadow_enable(shadow_enable_b), .observed_shadow_loaded(loaded_b),
    .observed_strobe_s3(strobe_s3_b), .observed_strobe_s4(strobe_s4_b)
  );

  // advancing edges seen in reset, from the start; the tile's root gate is
  // open in reset and the top releases the reset two edges after its port,
  // so every start of the block has at least one
  logic [2:0] reset_edges = 3'd0;
  always_ff @(posedge clk_advance) begin
    if (!rst_core_n && reset_edges != 3'd7) reset_edges <= reset_edges + 3'd1;
  end

  logic started;
  assign started = reset_edges >= 3'd1;

  always_comb begin
    if (!started) assume (!rst_core_n);

    // a boundary is reached after the reset, so the proof is not vacuous
    cover (started && rst_core_n && strobe_s4_a && phase_a != 32'd0 && enable_a);

    if (started) begin
      assert (phase_a == phase_b);
      assert (increment_a == increment_b);
      assert (frequency_a == frequency_b);
      assert (gain_a == gain_b && enable_a == enable_b);
      assert (shadow_frequency_a == shadow_frequency_b && shadow_step_a == shadow_step_b);
      assert (shadow_gain_a == shadow_gain_b && shadow_enable_a == shadow_enable_b);
      assert (strobe_s3_a == strobe_s3_b && strobe_s4_a == strobe_s4_b);
      // lemmas of the original: the mutant's load flag is set wherever the
      // original's is, and without a load on the last advancing edge the
      // prepared increment is that of the shadows
      assert (!loaded_a || loaded_b);
      assert (loaded_a || increment_a == shadow_frequency_a + {shadow_step_a, 16'd0});
    end
  end
endmodule
