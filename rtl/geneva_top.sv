module geneva_top
  import geneva_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_ring,
  input  logic                      rst_ring_n,

  input  logic [SAMPLE_WIDTH-1:0]   adc_i,
  input  logic [SAMPLE_WIDTH-1:0]   adc_q,
  input  logic                      adc_valid,
  input  logic                      adc_ramp_start,

  output logic [SAMPLE_WIDTH-1:0]   dac_i,
  output logic [SAMPLE_WIDTH-1:0]   dac_q,
  output logic                      dac_valid,

  input  logic [CAPTURE_WIDTH-1:0]  cap_in,
  output logic [CAPTURE_WIDTH-1:0]  cap_out,

  input  logic                      ring_in_valid,
  input  logic [RING_WIDTH-1:0]     ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_WIDTH-1:0]     ring_out_data,

  input  logic                      bist_en,
  input  logic [2:0]                bist_select,
  input  logic [7:0]                bist_address,
  input  logic                      bist_write,
  input  logic                      bist_read,
  input  logic [63:0]               bist_wdata,
  input  logic [63:0]               bist_mask,
  output logic [63:0]               bist_rdata,

  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int CORE_SCAN_FIRST = TILES * TILE_SCAN_CHAINS;
  localparam int FLOW_SCAN_CHAINS = CORE_SCAN_CHAINS + RING_SCAN_CHAINS;

  // reset synchronizers
  logic core_rst_n;
  logic ring_rst_n;

  // The feeder, the sequencer, the BIST port and the core port drive the SRAM
  // pins or the registers that do. They take a copy of the core reset whose
  // assertion is clocked as well, as a synchronous clear, so that a core reset
  // reaches the SRAM pins only through their registers' data inputs, as a
  // timed path. Each unit has a copy of its own, so that each clear net
  // starts beside its unit.
  logic feeder_rst_n;
  logic bist_rst_n;
  logic port_rst_n;
  logic sequencer_rst_n;

  geneva_reset_sync #(
    .CLOCKED_ASSERT (1'b1),
    .CLOCKED_COPIES (4)
  ) u_core_reset_sync (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_mode     (scan_mode),
    .rst_n_sync    (core_rst_n),
    .rst_n_clocked ({sequencer_rst_n, port_rst_n, bist_rst_n, feeder_rst_n})
  );

  // one release register per tile, placed at its pins, so that the reset tree
  // of each tile starts there; every tile still leaves reset on the same edge
  logic [TILES-1:0] tile_rst_q;
  logic [TILES-1:0] tile_rst_n;

  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tile_rst_q[t] <= 1'b0;
      end else begin
        tile_rst_q[t] <= 1'b1;
      end
    end

    assign tile_rst_n[t] = scan_mode ? rst_core_n : tile_rst_q[t];
  end

  geneva_reset_sync u_ring_reset_sync (
    .clk           (clk_ring),
    .rst_n         (rst_ring_n),
    .scan_mode     (scan_mode),
    .rst_n_sync    (ring_rst_n),
    .rst_n_clocked ()
  );

  // feeder
  logic [TILES-1:0]        tile_advance;
  logic [TILES-1:0]        tile_strobe;
  logic                    sequencer_advance;
  logic                    sequencer_boundary;
  logic                    combiner_advance;
  logic [SAMPLE_WIDTH-1:0] sample_i;
  logic [SAMPLE_WIDTH-1:0] sample_q;
  logic                    load_ready;

  geneva_feeder u_feeder (
    .clk                (clk_core),
    .rst_n              (feeder_rst_n),
    .scan_en            (scan_en),
    .adc_i              (adc_i),
    .adc_q              (adc_q),
    .adc_valid          (adc_valid),
    .adc_ramp_start     (adc_ramp_start),
    .load_ready         (load_ready),
    .tile_advance       (tile_advance),
    .tile_strobe        (tile_strobe),
    .sequencer_advance  (sequencer_advance),
    .sequencer_boundary (sequencer_boundary),
    .combiner_advance   (combiner_advance),
    .sample_i           (sample_i),
    .sample_q           (sample_q)
  );

  // bist port
  logic                   bist_enable_first;
  logic                   bist_enable_second;
  logic                   functional_idle;
  logic [2*TILES-1:0]     bist_memory_enable;
  logic                   bist_write_enable;
  logic                   bist_read_enable;
  logic [7:0]             bist_pin_address;
  logic [63:0]            bist_pin_data;
  logic [63:0]            bist_pin_mask;
  logic [TILES-1:0]       bist_capture;
  logic                   bist_capture_bank;
  logic [63:0]            pair_data [TILES];

  geneva_bist u_bist (
    .clk             (clk_core),
    .rst_n           (bist_rst_n),
    .scan_en         (scan_en),
    .bist_en         (bist_en),
    .bist_select     (bist_select),
    .bist_address    (bist_address),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_wdata      (bist_wdata),
    .bist_mask       (bist_mask),
    .bist_rdata      (bist_rdata),
    .enable_first    (bist_enable_first),
    .enable_second   (bist_enable_second),
    .functional_idle (functional_idle),
    .memory_enable   (bist_memory_enable),
    .write_enable    (bist_write_enable),
    .read_enable     (bist_read_enable),
    .address         (bist_pin_address),
    .write_data      (bist_pin_data),
    .bit_mask        (bist_pin_mask),
    .capture         (bist_capture),
    .capture_bank    (bist_capture_bank),
    .pair_data       (pair_data)
  );

  // ring node and crossings
  logic                  request_toggle;
  logic [RING_WIDTH-4:0] held_command;
  logic                  status_toggle;
  logic [23:0]           status_held;
  logic                  command_valid;
  logic [RING_WIDTH-4:0] command_word;
  logic                  ring_in_reset;
  logic                  status_take;
  logic [23:0]           status_snapshot;

  geneva_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .rst_core_n     (rst_core_n),
    .scan_mode      (scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request_toggle (request_toggle),
    .held_command   (held_command),
    .status_toggle  (status_toggle),
    .status_held    (status_held)
  );

  geneva_core_port u_core_port (
    .clk             (clk_core),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .rst_ring_n      (rst_ring_n),
    .scan_mode       (scan_mode),
    .request_toggle  (request_toggle),
    .held_command    (held_command),
    .command_valid   (command_valid),
    .command_word    (command_word),
    .ring_in_reset   (ring_in_reset),
    .status_take     (status_take),
    .status_snapshot (status_snapshot),
    .status_toggle   (status_toggle),
    .status_held     (status_held)
  );

  // table sequencer
  logic                   read_pending;
  logic                   read_bank;
  logic [7:0]             read_address;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   write_valid;
  logic [1:0]             write_tile;
  logic                   write_bank;
  logic [7:0]             write_address;
  logic [31:0]            write_data;
  logic                   write_high;
  logic [SCATTERERS-1:0]  mute;

  geneva_sequencer u_sequencer (
    .clk             (clk_core),
    .rst_n           (sequencer_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .advance         (sequencer_advance),
    .boundary        (sequencer_boundary),
    .bist_enabled    (bist_enable_first),
    .functional_idle (functional_idle),
    .ring_in_reset   (ring_in_reset),
    .command_valid   (command_valid),
    .command_word    (command_word),
    .load_ready      (load_ready),
    .read_pending    (read_pending),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_index      (read_index),
    .write_valid     (write_valid),
    .write_tile      (write_tile),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_high      (write_high),
    .mute            (mute),
    .status_take     (status_take),
    .status_snapshot (status_snapshot)
  );

  // table pairs and tiles
  logic                      load_valid [TILES];
  logic [INDEX_WIDTH-1:0]    load_index [TILES];
  logic [ENTRY_WIDTH-1:0]    load_word [TILES];
  logic [TILE_OUT_WIDTH-1:0] tile_out_i [TILES];
  logic [TILE_OUT_WIDTH-1:0] tile_out_q [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_pair
    geneva_table_pair #(
      .TILE (t)
    ) u_table_pair (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .scan_mode          (scan_mode),
      .advance            (sequencer_advance),
      .functional_idle    (functional_idle),
      .read_pending       (read_pending),
      .read_bank          (read_bank),
      .read_address       (read_address),
      .read_index         (read_index),
      .write_valid        (write_valid),
      .write_tile         (write_tile),
      .write_bank         (write_bank),
      .write_address      (write_address),
      .write_data         (write_data),
      .write_high         (write_high),
      .mute               (mute[t*SCATTERERS_PER_TILE +: SCATTERERS_PER_TILE]),
      .bist_enable        (bist_enable_second),
      .bist_memory_enable (bist_memory_enable[2*t +: 2]),
      .bist_write_enable  (bist_write_enable),
      .bist_read_enable   (bist_read_enable),
      .bist_address       (bist_pin_address),
      .bist_write_data    (bist_pin_data),
      .bist_bit_mask      (bist_pin_mask),
      .bist_capture       (bist_capture[t]),
      .bist_bank          (bist_capture_bank),
      .load_valid         (load_valid[t]),
      .load_index         (load_index[t]),
      .load_word          (load_word[t]),
      .pair_data          (pair_data[t])
    );
  end

  geneva_tile u_tile0 (
    .clk_core   (clk_core),
    .rst_core_n (tile_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out   (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .advance    (tile_advance[0]),
    .strobe     (tile_strobe[0]),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .load_valid (load_valid[0]),
    .load_index (load_index[0]),
    .load_word  (load_word[0]),
    .out_i      (tile_out_i[0]),
    .out_q      (tile_out_q[0])
  );

  geneva_tile u_tile1 (
    .clk_core   (clk_core),
    .rst_core_n (tile_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out   (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .advance    (tile_advance[1]),
    .strobe     (tile_strobe[1]),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .load_valid (load_valid[1]),
    .load_index (load_index[1]),
    .load_word  (load_word[1]),
    .out_i      (tile_out_i[1]),
    .out_q      (tile_out_q[1])
  );

  geneva_tile u_tile2 (
    .clk_core   (clk_core),
    .rst_core_n (tile_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out   (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .advance    (tile_advance[2]),
    .strobe     (tile_strobe[2]),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .load_valid (load_valid[2]),
    .load_index (load_index[2]),
    .load_word  (load_word[2]),
    .out_i      (tile_out_i[2]),
    .out_q      (tile_out_q[2])
  );

  geneva_tile u_tile3 (
    .clk_core   (clk_core),
    .rst_core_n (tile_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out   (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .advance    (tile_advance[3]),
    .strobe     (tile_strobe[3]),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .load_valid (load_valid[3]),
    .load_index (load_index[3]),
    .load_word  (load_word[3]),
    .out_i      (tile_out_i[3]),
    .out_q      (tile_out_q[3])
  );

  // output combiner
  geneva_combiner u_combiner (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .advance    (combiner_advance),
    .tile_out_i (tile_out_i),
    .tile_out_q (tile_out_q),
    .dac_i      (dac_i),
    .dac_q      (dac_q),
    .dac_valid  (dac_valid)
  );

  // capture monitor
  geneva_capture_pipe u_capture_pipe (
    .clk     (clk_core),
    .cap_in  (cap_in),
    .cap_out (cap_out)
  );

  // core and ring chains are stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[CORE_SCAN_FIRST +: FLOW_SCAN_CHAINS];
  assign scan_out[CORE_SCAN_FIRST +: FLOW_SCAN_CHAINS] = '0;

endmodule
