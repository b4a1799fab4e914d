module geneva_feeder
  import geneva_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,  // the clocked table reset, a synchronous clear
  input  logic                    scan_en,

  input  logic [SAMPLE_WIDTH-1:0] adc_i,
  input  logic [SAMPLE_WIDTH-1:0] adc_q,
  input  logic                    adc_valid,
  input  logic                    adc_ramp_start,

  input  logic                    load_ready,

  output logic [TILES-1:0]        tile_advance,
  output logic [TILES-1:0]        tile_strobe,
  output logic                    sequencer_advance,
  output logic                    sequencer_boundary,
  output logic                    combiner_advance,

  output logic [SAMPLE_WIDTH-1:0] sample_i,
  output logic [SAMPLE_WIDTH-1:0] sample_q
);

  // stage 1
  // valid and ramp start are captured once for each side of the tile block,
  // so that each strobe gate sits beside the copies it feeds
  logic                    capture_valid_west;
  logic                    capture_ramp_start_west;
  logic                    capture_valid;
  logic                    capture_ramp_start;
  logic [SAMPLE_WIDTH-1:0] capture_i;
  logic [SAMPLE_WIDTH-1:0] capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_west <= 1'b0;
      capture_ramp_start_west <= 1'b0;
      capture_valid <= 1'b0;
      capture_ramp_start <= 1'b0;
    end else begin
      capture_valid_west <= adc_valid;
      capture_ramp_start_west <= adc_ramp_start;
      capture_valid <= adc_valid;
      capture_ramp_start <= adc_ramp_start;
    end
  end

  // the sample is taken only with valid, since no later stage reads it otherwise
  logic capture_clk;

  geneva_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (adc_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_i <= adc_i;
    capture_q <= adc_q;
  end

  logic capture_boundary_west;
  logic capture_boundary;

  assign capture_boundary_west = capture_valid_west & capture_ramp_start_west;
  assign capture_boundary = capture_valid & capture_ramp_start;

  // stage 2 copies, one register each; tiles 0 and 2 face the west strip
  for (genvar t = 0; t < TILES; t++) begin : g_tile_copy
    logic side_valid;
    logic side_boundary;

    assign side_valid = (t % 2 == 0) ? capture_valid_west : capture_valid;
    assign side_boundary = (t % 2 == 0) ? capture_boundary_west : capture_boundary;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_advance[t] <= 1'b0;
        tile_strobe[t] <= 1'b0;
      end else begin
        tile_advance[t] <= side_valid;
        tile_strobe[t] <= side_boundary & load_ready;
      end
    end
  end

  logic delay_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencer_advance <= 1'b0;
      sequencer_boundary <= 1'b0;
      combiner_advance <= 1'b0;
      delay_advance <= 1'b0;
    end else begin
      sequencer_advance <= capture_valid;
      sequencer_boundary <= capture_boundary;
      combiner_advance <= capture_valid;
      delay_advance <= capture_valid;
    end
  end

  // delay line head
  logic [SAMPLE_WIDTH-1:0] head_i;
  logic [SAMPLE_WIDTH-1:0] head_q;

  logic head_clk;

  geneva_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_i <= capture_i;
    head_q <= capture_q;
  end

  // stages 3 and 4
  logic                    early_clk;
  logic [SAMPLE_WIDTH-1:0] stage3_i;
  logic [SAMPLE_WIDTH-1:0] stage3_q;
  logic [SAMPLE_WIDTH-1:0] stage4_i;
  logic [SAMPLE_WIDTH-1:0] stage4_q;

  geneva_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (delay_advance),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    stage3_i <= head_i;
    stage3_q <= head_q;
    stage4_i <= stage3_i;
    stage4_q <= stage3_q;
  end

  // stages 5 and 6
  logic                    late_clk;
  logic [SAMPLE_WIDTH-1:0] stage5_i;
  logic [SAMPLE_WIDTH-1:0] stage5_q;
  logic [SAMPLE_WIDTH-1:0] stage6_i;
  logic [SAMPLE_WIDTH-1:0] stage6_q;

  geneva_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (delay_advance),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    stage5_i <= stage4_i;
    stage5_q <= stage4_q;
    stage6_i <= stage5_i;
    stage6_q <= stage5_q;
  end

  assign sample_i = stage6_i;
  assign sample_q = stage6_q;

endmodule
