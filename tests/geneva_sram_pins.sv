// Check of the table SRAMs' write pins, bound into every geneva_sram by
// make check-sram-pins; it is not part of the design or of its testbench.
// Each SRAM's write data and mask pins must be 0 in every cycle in which
// that SRAM is not written. A write masks exactly one half, and the data
// pins of the other half stay 0 (specification, Commands to the core).
module geneva_sram_pins (
  input logic        clk,
  input logic        write_enable,
  input logic [63:0] write_data,
  input logic [63:0] bit_mask
);
  int unsigned cycles = 0;
  int unsigned writes = 0;
  int unsigned misses = 0;

  // The clocked reset clears the sequencer only at the third edge of a
  // power-up, and until then the write enable and the pins are unknown. The
  // check starts at the first edge that finds the enable known.
  bit started = 1'b0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!$isunknown(write_enable)) begin
      started = 1'b1;
    end
    if (!started) begin
      // start state
    end else if (write_enable === 1'b1) begin
      writes <= writes + 1;
      if (bit_mask !== {32'h0, 32'hffffffff} && bit_mask !== {32'hffffffff, 32'h0}) begin
        misses <= misses + 1;
        $error("SRAM PINS FAIL %m: mask %h of a write is not one half", bit_mask);
      end else if ((write_data & ~bit_mask) !== '0) begin
        misses <= misses + 1;
        $error("SRAM PINS FAIL %m: data %h outside the mask %h of a write", write_data, bit_mask);
      end
    end else if (write_data !== '0 || bit_mask !== '0) begin
      misses <= misses + 1;
      $error("SRAM PINS FAIL %m: data %h mask %h without a write", write_data, bit_mask);
    end
  end

  final begin
    $display("sram pins: %m: %0d cycles, %0d writes, %0d misses", cycles, writes, misses);
    if (cycles == 0) $error("SRAM PINS FAIL %m: no clock edge seen");
  end
endmodule

bind geneva_sram geneva_sram_pins u_sram_pins (.*);
