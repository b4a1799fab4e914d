module geneva_tile
  import geneva_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  input  logic                       advance,
  input  logic                       strobe,
  input  logic [SAMPLE_WIDTH-1:0]    sample_i,
  input  logic [SAMPLE_WIDTH-1:0]    sample_q,

  input  logic                       load_valid,
  input  logic [INDEX_WIDTH-1:0]     load_index,
  input  logic [ENTRY_WIDTH-1:0]     load_word,

  output logic [TILE_OUT_WIDTH-1:0]  out_i,
  output logic [TILE_OUT_WIDTH-1:0]  out_q
);

  // scan chains are inserted and stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // root clock gate
  // every register of the tile loads only in an advancing cycle, or in reset,
  // so one gate at the clock pin stops the whole tree in the other cycles
  logic clk_advance;

  geneva_clock_gate u_gate_root (
    .clk(clk_core),
    .enable(advance | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(clk_advance)
  );

  // load register
  localparam int WORD_LOW_WIDTH = 32;

  logic                                clk_load_a;
  logic                                clk_load_b;
  logic                                load_valid_r;
  logic [INDEX_WIDTH-1:0]              load_index_r;
  logic [WORD_LOW_WIDTH-1:0]           load_word_low_r;
  logic [ENTRY_WIDTH-WORD_LOW_WIDTH-1:0] load_word_high_r;
  logic [ENTRY_WIDTH-1:0]              load_word_r;

  always_ff @(posedge clk_advance or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load_valid_r <= 1'b0;
    end else begin
      load_valid_r <= load_valid;
    end
  end

  // index and word are read only behind load_valid_r, so they load only with it
  geneva_clock_gate u_gate_load_a (
    .clk(clk_advance),
    .enable(load_valid),
    .test_enable(scan_en),
    .gated_clk(clk_load_a)
  );

  geneva_clock_gate u_gate_load_b (
    .clk(clk_advance),
    .enable(load_valid),
    .test_enable(scan_en),
    .gated_clk(clk_load_b)
  );

  always_ff @(posedge clk_load_a) begin
    load_index_r <= load_index;
    load_word_low_r <= load_word[WORD_LOW_WIDTH-1:0];
  end

  always_ff @(posedge clk_load_b) begin
    load_word_high_r <= load_word[ENTRY_WIDTH-1:WORD_LOW_WIDTH];
  end

  assign load_word_r = {load_word_high_r, load_word_low_r};

  // scatterers
  logic [SCATTERERS_PER_TILE-1:0]                   load_select;
  logic [SCATTERERS_PER_TILE-1:0][SAMPLE_WIDTH-1:0] tone_i;
  logic [SCATTERERS_PER_TILE-1:0][SAMPLE_WIDTH-1:0] tone_q;

  for (genvar s = 0; s < SCATTERERS_PER_TILE; s++) begin : g_scatterer

    assign load_select[s] = load_valid_r & (load_index_r == INDEX_WIDTH'(s));

    geneva_scatterer u_scatterer (
      .clk_advance(clk_advance),
      .rst_core_n(rst_core_n),
      .scan_en(scan_en),
      .strobe(strobe),
      .load_select(load_select[s]),
      .load_word(load_word_r),
      .tone_i(tone_i[s]),
      .tone_q(tone_q[s])
    );

  end

  // tone sums and mixer
  geneva_mixer u_mixer (
    .clk_advance(clk_advance),
    .tone_i(tone_i),
    .tone_q(tone_q),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .out_i(out_i),
    .out_q(out_q)
  );

endmodule
