module geneva_scatterer
  import geneva_pkg::*;
(
  input  logic                    clk_advance,
  input  logic                    rst_core_n,
  input  logic                    scan_en,

  input  logic                    strobe,

  input  logic                    load_select,
  input  logic [ENTRY_WIDTH-1:0]  load_word,

  output logic [SAMPLE_WIDTH-1:0] tone_i,
  output logic [SAMPLE_WIDTH-1:0] tone_q
);

  localparam int FINE_WIDTH = 10;
  localparam int FRACTION_WIDTH = 4;
  localparam int VALUE_WIDTH = 13;
  localparam int SLOPE_WIDTH = 8;
  localparam int CORRECTION_WIDTH = VALUE_WIDTH + FRACTION_WIDTH;
  localparam int AMPLITUDE_WIDTH = 14;
  localparam int PRODUCT_WIDTH = AMPLITUDE_WIDTH + GAIN_WIDTH;
  localparam int TONE_WIDTH = SAMPLE_WIDTH;

  // every gate with a reset group behind it also opens in reset, so that the
  // group takes its reset on a clock edge and not only on a reset edge
  logic in_reset;

  assign in_reset = ~rst_core_n;

  // shadow registers
  logic                   clk_shadow;
  logic [PHASE_WIDTH-1:0] shadow_frequency;
  logic [GAIN_WIDTH-1:0]  shadow_gain;
  logic [STEP_WIDTH-1:0]  shadow_step;
  logic                   shadow_enable;

  geneva_clock_gate u_gate_shadow (
    .clk(clk_advance),
    .enable(load_select | in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_shadow)
  );

  always_ff @(posedge clk_shadow or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_frequency <= '0;
      shadow_gain <= '0;
      shadow_step <= '0;
      shadow_enable <= 1'b0;
    end else begin
      shadow_frequency <= load_word[31:0];
      shadow_gain <= load_word[45:32];
      shadow_step <= load_word[61:46];
      shadow_enable <= load_word[62];
    end
  end

  // prepared boundary increment
  // the shadows change only on a load, so the sum is taken once, on the
  // advancing edge after each load, and holds until the next
  logic                   clk_prepared;
  logic [PHASE_WIDTH-1:0] increment_prepared;
  logic                   shadow_loaded;

  geneva_clock_gate u_gate_prepared (
    .clk(clk_advance),
    .enable(shadow_loaded | in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_prepared)
  );

  always_ff @(posedge clk_prepared or negedge rst_core_n) begin
    if (!rst_core_n) begin
      increment_prepared <= '0;
    end else begin
      increment_prepared <= shadow_frequency + {shadow_step, 16'd0};
    end
  end

  // stage 3 frequency word and accumulator
  logic                   clk_frequency;
  logic [PHASE_WIDTH-1:0] frequency_active;

  geneva_clock_gate u_gate_frequency (
    .clk(clk_advance),
    .enable(strobe | in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_frequency)
  );

  always_ff @(posedge clk_frequency or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frequency_active <= '0;
    end else begin
      frequency_active <= shadow_frequency;
    end
  end

  logic [PHASE_WIDTH-1:0] phase_increment;
  logic [PHASE_WIDTH-1:0] phase;
  logic                   strobe_s3;
  logic                   strobe_s4;

  assign phase_increment = strobe ? increment_prepared : frequency_active;

  always_ff @(posedge clk_advance or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= '0;
      strobe_s3 <= 1'b0;
      strobe_s4 <= 1'b0;
      shadow_loaded <= 1'b0;
    end else begin
      phase <= phase + phase_increment;
      strobe_s3 <= strobe;
      strobe_s4 <= strobe_s3;
      shadow_loaded <= load_select;
    end
  end

  // gain and enable of the ramp that stage 6 works on
  logic                  clk_gain;
  logic [GAIN_WIDTH-1:0] gain_active;
  logic                  enable_active;

  // stage 4 quarter-wave lookup
  logic [1:0]                quadrant;
  logic [FINE_WIDTH-1:0]     fine;
  logic [5:0]                index_complement;
  logic [VALUE_WIDTH-1:0]    value_a;
  logic [SLOPE_WIDTH-1:0]    slope_a;
  logic [VALUE_WIDTH-1:0]    value_n;
  logic [SLOPE_WIDTH-1:0]    slope_n;

  assign quadrant = phase[31:30];
  assign fine = phase[29:20];
  assign index_complement = ~fine[9:4];

  geneva_quarter_wave u_table_a (
    .index(fine[9:4]),
    .value(value_a),
    .slope(slope_a)
  );

  geneva_quarter_wave u_table_n (
    .index(index_complement),
    .value(value_n),
    .slope(slope_n)
  );

  logic [VALUE_WIDTH-1:0]    value_a_s4;
  logic [SLOPE_WIDTH-1:0]    slope_a_s4;
  logic [FRACTION_WIDTH-1:0] fraction_a_s4;
  logic [VALUE_WIDTH-1:0]    value_n_s4;
  logic [SLOPE_WIDTH-1:0]    slope_n_s4;
  logic [1:0]                quadrant_s4;

  always_ff @(posedge clk_advance) begin
    value_a_s4 <= value_a;
    slope_a_s4 <= slope_a;
    fraction_a_s4 <= fine[3:0];
    value_n_s4 <= value_n;
    slope_n_s4 <= slope_n;
    quadrant_s4 <= quadrant;
  end

  // stage 5 linear correction and folding
  logic [CORRECTION_WIDTH-1:0] correction_a;
  logic [CORRECTION_WIDTH-1:0] correction_n;
  logic [VALUE_WIDTH-1:0]      magnitude_a;
  logic [VALUE_WIDTH-1:0]      magnitude_n;
  logic [AMPLITUDE_WIDTH-1:0]  sine_magnitude;
  logic [AMPLITUDE_WIDTH-1:0]  cosine_magnitude;
  logic                        sine_negative;
  logic                        cosine_negative;
  logic [AMPLITUDE_WIDTH-1:0]  sine_next;
  logic [AMPLITUDE_WIDTH-1:0]  cosine_next;

  logic [FRACTION_WIDTH-1:0] fraction_n_s5;

  assign fraction_n_s5 = ~fraction_a_s4;
  assign correction_a = {value_a_s4, 4'd0} + slope_a_s4 * fraction_a_s4 + CORRECTION_WIDTH'(8);
  assign correction_n = {value_n_s4, 4'd0} + slope_n_s4 * fraction_n_s5 + CORRECTION_WIDTH'(8);
  assign magnitude_a = VALUE_WIDTH'(correction_a >> FRACTION_WIDTH);
  assign magnitude_n = VALUE_WIDTH'(correction_n >> FRACTION_WIDTH);

  // quadrant table: odd quadrants swap the magnitudes, sine is negative in
  // quadrants 2 and 3, cosine in quadrants 1 and 2
  assign sine_magnitude = quadrant_s4[0] ? {1'b0, magnitude_n} : {1'b0, magnitude_a};
  assign cosine_magnitude = quadrant_s4[0] ? {1'b0, magnitude_a} : {1'b0, magnitude_n};
  assign sine_negative = quadrant_s4[1];
  assign cosine_negative = quadrant_s4[1] ^ quadrant_s4[0];
  assign sine_next = sine_negative ? -sine_magnitude : sine_magnitude;
  assign cosine_next = cosine_negative ? -cosine_magnitude : cosine_magnitude;

  logic [AMPLITUDE_WIDTH-1:0]  sine_s5;
  logic [AMPLITUDE_WIDTH-1:0]  cosine_s5;

  always_ff @(posedge clk_advance) begin
    sine_s5 <= sine_next;
    cosine_s5 <= cosine_next;
  end

  // the boundary sample enters stage 5 on this edge, so its stage 6 product
  // is the first to use the new gain and enable
  geneva_clock_gate u_gate_gain (
    .clk(clk_advance),
    .enable(strobe_s4 | in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_gain)
  );

  always_ff @(posedge clk_gain or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gain_active <= '0;
      enable_active <= 1'b0;
    end else begin
      gain_active <= shadow_gain;
      enable_active <= shadow_enable;
    end
  end

  // stage 6 gain products
  logic [GAIN_WIDTH-1:0]             gain_effective;
  logic signed [GAIN_WIDTH:0]        gain_signed;
  logic signed [PRODUCT_WIDTH-1:0]   product_i;
  logic signed [PRODUCT_WIDTH-1:0]   product_q;
  logic [TONE_WIDTH-1:0]             tone_i_next;
  logic [TONE_WIDTH-1:0]             tone_q_next;

  assign gain_effective = enable_active ? gain_active : '0;
  assign gain_signed = signed'({1'b0, gain_effective});
  assign product_i = signed'(cosine_s5) * gain_signed;
  assign product_q = signed'(sine_s5) * gain_signed;
  assign tone_i_next = TONE_WIDTH'(product_i >>> GAIN_WIDTH);
  assign tone_q_next = TONE_WIDTH'(product_q >>> GAIN_WIDTH);

  always_ff @(posedge clk_advance) begin
    tone_i <= tone_i_next;
    tone_q <= tone_q_next;
  end

endmodule
