module geneva_core_port
  import geneva_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,  // the clocked table reset, a synchronous clear
  input  logic                  scan_en,
  input  logic                  rst_ring_n,
  input  logic                  scan_mode,

  input  logic                  request_toggle,
  input  logic [RING_WIDTH-4:0] held_command,
  output logic                  command_valid,
  output logic [RING_WIDTH-4:0] command_word,
  output logic                  ring_in_reset,

  input  logic                  status_take,
  input  logic [23:0]           status_snapshot,
  output logic                  status_toggle,
  output logic [23:0]           status_held
);

  localparam int REARM_CYCLES = 4;

  // ring-in-reset flag: asynchronous set, released and then delayed in clk_core
  logic ring_running;
  logic ring_in_reset_released;

  geneva_reset_sync u_ring_reset_release (
    .clk           (clk),
    .rst_n         (rst_ring_n),
    .scan_mode     (scan_mode),
    .rst_n_sync    (ring_running),
    .rst_n_clocked ()
  );

  assign ring_in_reset_released = ~ring_running;

  geneva_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1),
    .SYNC_CLEAR  (1'b1)
  ) u_ring_reset_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_in_reset_released),
    .data_out (ring_in_reset)
  );

  // re-arm while the ring is in reset and for four cycles after either reset
  logic [2:0] rearm_count;
  logic       rearm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rearm_count <= 3'(REARM_CYCLES);
    end else if (ring_in_reset) begin
      rearm_count <= 3'(REARM_CYCLES);
    end else if (rearm_count != '0) begin
      rearm_count <= rearm_count - 3'd1;
    end
  end

  assign rearm = ring_in_reset | (rearm_count != '0);

  // command toggle
  logic request_seen;
  logic request_expected;
  logic command_arrives;

  geneva_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0),
    .SYNC_CLEAR  (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  // the expected level follows the synchronized toggle every cycle; during
  // re-arm the change is absorbed without a transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_expected <= 1'b0;
    end else begin
      request_expected <= request_seen;
    end
  end

  assign command_arrives = (request_seen != request_expected) & ~rearm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= command_arrives;
    end
  end

  // the ring keeps its held word stable for at least one clk_ring period after the toggle
  logic command_clk;

  geneva_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_arrives),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_word <= held_command;
  end

  // status snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_toggle <= 1'b0;
    end else if (status_take) begin
      status_toggle <= ~status_toggle;
    end
  end

  logic status_clk;

  geneva_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_take),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_held <= status_snapshot;
  end

endmodule
