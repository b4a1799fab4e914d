module geneva_table_pair
  import geneva_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic                           advance,
  input  logic                           functional_idle,

  input  logic                           read_pending,
  input  logic                           read_bank,
  input  logic [7:0]                     read_address,
  input  logic [INDEX_WIDTH-1:0]         read_index,

  input  logic                           write_valid,
  input  logic [1:0]                     write_tile,
  input  logic                           write_bank,
  input  logic [7:0]                     write_address,
  input  logic [31:0]                    write_data,
  input  logic                           write_high,

  input  logic [SCATTERERS_PER_TILE-1:0] mute,

  input  logic                           bist_enable,
  input  logic [1:0]                     bist_memory_enable,
  input  logic                           bist_write_enable,
  input  logic                           bist_read_enable,
  input  logic [7:0]                     bist_address,
  input  logic [63:0]                    bist_write_data,
  input  logic [63:0]                    bist_bit_mask,
  input  logic                           bist_capture,
  input  logic                           bist_bank,

  output logic                           load_valid,
  output logic [INDEX_WIDTH-1:0]         load_index,
  output logic [ENTRY_WIDTH-1:0]         load_word,
  output logic [63:0]                    pair_data
);

  // functional port requests
  logic read_now;
  logic write_now;
  logic [1:0] bank_read;
  logic [1:0] bank_write;

  assign read_now = read_pending & advance & ~functional_idle;
  assign write_now = write_valid & ~functional_idle & (write_tile == 2'(TILE));

  assign bank_read[0] = read_now & ~read_bank;
  assign bank_read[1] = read_now & read_bank;
  assign bank_write[0] = write_now & ~write_bank;
  assign bank_write[1] = write_now & write_bank;

  logic [31:0] high_data;
  logic [31:0] low_data;

  assign high_data = write_high ? write_data : '0;
  assign low_data = write_high ? '0 : write_data;

  // bank a and bank b
  // the data and mask pins of each sram stay low unless it is written, so
  // that a ring write toggles only the half of the one sram that it writes
  logic [63:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        memory_enable;
    logic [7:0]  address;
    logic [63:0] bank_write_data;
    logic [63:0] bank_write_mask;

    assign memory_enable = (bank_read[b] | bank_write[b]) & ~scan_mode;
    assign address = bank_write[b] ? write_address : read_address;
    assign bank_write_data = bank_write[b] ? {high_data, low_data} : '0;
    assign bank_write_mask = bank_write[b] ? {{32{write_high}}, {32{~write_high}}} : '0;

    geneva_sram u_sram (
      .clk                (clk),
      .memory_enable      (memory_enable),
      .write_enable       (bank_write[b]),
      .read_enable        (bank_read[b] & ~bank_write[b]),
      .address            (address),
      .write_data         (bank_write_data),
      .bit_mask           (bank_write_mask),
      .read_data          (bank_data[b]),
      .bist_enable        (bist_enable),
      .bist_memory_enable (bist_memory_enable[b] & ~scan_mode),
      .bist_write_enable  (bist_write_enable),
      .bist_read_enable   (bist_read_enable),
      .bist_address       (bist_address),
      .bist_write_data    (bist_write_data),
      .bist_bit_mask      (bist_bit_mask)
    );
  end

  // read in flight
  logic                   read_valid;
  logic                   read_valid_bank;
  logic [INDEX_WIDTH-1:0] read_valid_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_valid_bank <= 1'b0;
      read_valid_index <= '0;
    end else if (functional_idle) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= read_now;
      read_valid_bank <= read_bank;
      read_valid_index <= read_index;
    end
  end

  // pair read register, for the load path and bist alike
  logic capture_load;
  logic capture_bank;
  logic capture_clk;

  assign capture_load = advance & read_valid;
  assign capture_bank = bist_capture ? bist_bank : read_valid_bank;

  geneva_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load | bist_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    pair_data <= bank_data[capture_bank];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_index <= '0;
    end else if (functional_idle) begin
      load_valid <= 1'b0;
    end else if (advance) begin
      load_valid <= read_valid;
      load_index <= read_valid_index;
    end
  end

  // load word, enable masked by the mute bit of its scatterer
  logic muted;

  always_comb begin
    muted = 1'b0;
    for (int s = 0; s < SCATTERERS_PER_TILE; s++) begin
      if (load_index == INDEX_WIDTH'(s)) begin
        muted = mute[s];
      end
    end
  end

  assign load_word = {pair_data[62] & ~muted, pair_data[61:0]};

  // a refused write never reaches the bank being loaded
  for (genvar b = 0; b < 2; b++) begin : g_port_check
    assert property (@(posedge clk) (bank_write[b] === 1'b1) |-> !bank_read[b]);
  end

endmodule
