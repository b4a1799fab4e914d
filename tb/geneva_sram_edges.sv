module geneva_sram_edges (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [7:0]  A_ADDR,
  input logic [63:0] A_DIN,
  input logic        A_DLY,
  input logic [63:0] A_BM,
  input logic        A_BIST_EN,
  input logic        A_BIST_MEN,
  input logic        A_BIST_WEN,
  input logic        A_BIST_REN,
  input logic [7:0]  A_BIST_ADDR,
  input logic [63:0] A_BIST_DIN,
  input logic [63:0] A_BIST_BM
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PINS = 14;
  localparam int REPORTS = 10;

  string where;
  int unsigned edges = 0;
  int unsigned changes = 0;
  int unsigned misses = 0;
  realtime rise_time = -1.0;
  realtime change_time = -1.0;
  bit [PINS-1:0] moved = '0;
  string names [PINS];
  logic [63:0] values [PINS];
  string pins = "";
  string since = "";
  event opened;

  initial where = $sformatf("%m");

  always @(posedge A_CLK) begin
    if (A_CLK === 1'b1) begin
      edges++;
      rise_time = $realtime;
    end
  end

  // The pins settle from the start state, random or unknown, until A_CLK first rises, and no access is under way
  // before that edge. A simulator may apply a random start to a reset register only at its first event.
  function automatic void changed(int pin, string name, logic [63:0] value);
    if (edges == 0) return;
    changes++;
    names[pin] = name;
    values[pin] = value;
    if ($realtime == rise_time) return;
    if (moved == '0) begin
      change_time = $realtime;
      -> opened;
    end
    moved[pin] = 1'b1;
  endfunction

  always @(A_MEN) changed(0, "A_MEN", 64'(A_MEN));
  always @(A_WEN) changed(1, "A_WEN", 64'(A_WEN));
  always @(A_REN) changed(2, "A_REN", 64'(A_REN));
  always @(A_ADDR) changed(3, "A_ADDR", 64'(A_ADDR));
  always @(A_DIN) changed(4, "A_DIN", A_DIN);
  always @(A_DLY) changed(5, "A_DLY", 64'(A_DLY));
  always @(A_BM) changed(6, "A_BM", A_BM);
  always @(A_BIST_EN) changed(7, "A_BIST_EN", 64'(A_BIST_EN));
  always @(A_BIST_MEN) changed(8, "A_BIST_MEN", 64'(A_BIST_MEN));
  always @(A_BIST_WEN) changed(9, "A_BIST_WEN", 64'(A_BIST_WEN));
  always @(A_BIST_REN) changed(10, "A_BIST_REN", 64'(A_BIST_REN));
  always @(A_BIST_ADDR) changed(11, "A_BIST_ADDR", 64'(A_BIST_ADDR));
  always @(A_BIST_DIN) changed(12, "A_BIST_DIN", A_BIST_DIN);
  always @(A_BIST_BM) changed(13, "A_BIST_BM", A_BIST_BM);

  // A pin can move in the time step of an A_CLK rise but ahead of it, where
  // the clock reaches the macro through more buffers than the register that
  // drives the pin. Each change is therefore judged a picosecond later.
  always @(opened) begin
    #1ps;
    if (rise_time != change_time) begin
      misses++;
      pins = "";
      for (int pin = 0; pin < PINS; pin++)
        if (moved[pin]) pins = {pins, $sformatf(" %s=%0h", names[pin], values[pin])};
      since = $sformatf("%0.3f ns after the rise of A_CLK at %0.3f ns", change_time - rise_time, rise_time);
      if (misses <= REPORTS) begin
        $display("BENCH FAIL: sram edges: %s:%s at %0.3f ns, %s", where, pins, change_time, since);
        $error("SRAM pins of %s changed between clock edges at %0.3f ns:%s", where, change_time, pins);
      end
    end
    moved = '0;
  end

  final begin
    $display("sram edges: %s: %0d edges, %0d pin changes, %0d misses", where, edges, changes, misses);
    if (edges == 0) begin
      $display("BENCH FAIL: sram edges: %s: A_CLK never rose", where);
      $error("no rise of A_CLK at %s", where);
    end
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist geneva_sram_edges u_sram_edges (.*);
