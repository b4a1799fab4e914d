module geneva_bist
  import geneva_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,  // the clocked table reset, a synchronous clear
  input  logic                 scan_en,

  input  logic                 bist_en,
  input  logic [2:0]           bist_select,
  input  logic [7:0]           bist_address,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [63:0]          bist_wdata,
  input  logic [63:0]          bist_mask,
  output logic [63:0]          bist_rdata,

  output logic                 enable_first,
  output logic                 enable_second,
  output logic                 functional_idle,

  output logic [2*TILES-1:0]   memory_enable,
  output logic                 write_enable,
  output logic                 read_enable,
  output logic [7:0]           address,
  output logic [63:0]          write_data,
  output logic [63:0]          bit_mask,

  output logic [TILES-1:0]     capture,
  output logic                 capture_bank,
  input  logic [63:0]          pair_data [TILES]
);

  localparam int PAIR_WIDTH = 2;

  // enable, registered twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_first <= 1'b0;
      enable_second <= 1'b0;
    end else begin
      enable_first <= bist_en;
      enable_second <= enable_first;
    end
  end

  // functional ports stay off until a_bist_en has settled both ways
  assign functional_idle = enable_first | enable_second;

  // port registers, which drive the sram bist pins
  logic [2:0] select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= '0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      select <= '0;
    end else begin
      for (int m = 0; m < 2 * TILES; m++) begin
        memory_enable[m] <= (bist_write | bist_read) & (bist_select == 3'(m));
      end
      write_enable <= bist_write;
      read_enable <= bist_read;
      select <= bist_select;
    end
  end

  always_ff @(posedge clk) begin
    address <= bist_address;
  end

  // the sram samples these on the edge after the one that loads them, and uses
  // them only while a_bist_en is high there, which enable_first gives a cycle
  // ahead, so they hold while the port is off
  logic data_clk;
  logic mask_clk;

  geneva_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (enable_first),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  geneva_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (enable_first),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= bist_wdata;
  end

  always_ff @(posedge mask_clk) begin
    bit_mask <= bist_mask;
  end

  // read return: sram at c+1, pair register at c+2, bist_rdata at c+3
  logic [PAIR_WIDTH-1:0] capture_pair;
  logic                  return_valid;
  logic [PAIR_WIDTH-1:0] return_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= '0;
      capture_bank <= 1'b0;
      capture_pair <= '0;
      return_valid <= 1'b0;
      return_pair <= '0;
    end else begin
      for (int p = 0; p < TILES; p++) begin
        capture[p] <= read_enable & (select[2:1] == 2'(p));
      end
      capture_bank <= select[0];
      capture_pair <= select[2:1];
      return_valid <= |capture;
      return_pair <= capture_pair;
    end
  end

  logic return_clk;

  geneva_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (!rst_n) begin
      bist_rdata <= '0;
    end else begin
      bist_rdata <= pair_data[return_pair];
    end
  end

endmodule
