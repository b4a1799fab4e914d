module geneva_reset_sync #(
  parameter bit CLOCKED_ASSERT = 1'b0,
  parameter int CLOCKED_COPIES = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  output logic                      rst_n_sync,
  output logic [CLOCKED_COPIES-1:0] rst_n_clocked
);

  logic release_first;
  logic release_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // shift mode hands the raw port to the flops it resets
  assign rst_n_sync = scan_mode ? rst_n : release_second;

  // The same reset asserted on a clock edge as well. Two more flops take its
  // assertion, and they are cleared while rst_n_sync is released, so that the
  // copy releases with rst_n_sync and changes only after edges. The flops that
  // take it use it as a synchronous clear.
  if (CLOCKED_ASSERT) begin : g_clocked
    logic assert_clear;
    logic assert_first;
    logic assert_second;

    assign assert_clear = release_second & ~scan_mode;

    always_ff @(posedge clk or posedge assert_clear) begin
      if (assert_clear) begin
        assert_first <= 1'b0;
        assert_second <= 1'b0;
      end else begin
        assert_first <= 1'b1;
        assert_second <= assert_first;
      end
    end

    logic clocked;

    assign clocked = release_second | ~assert_second;

    // The scan mode's choice is a cell of its own, so that synthesis builds no
    // logic that reads the port beside it. Shared logic of that kind took
    // rst_core_n around the synchronizer in the functional mode. Each copy
    // has its own cell, which is placed by the unit that it clears.
    for (genvar c = 0; c < CLOCKED_COPIES; c++) begin : g_copy
      sg13g2_mux2_1 u_clocked_mux (
        .A0 (clocked),
        .A1 (rst_n),
        .S  (scan_mode),
        .X  (rst_n_clocked[c])
      );
    end
  end else begin : g_released
    assign rst_n_clocked = {CLOCKED_COPIES{rst_n_sync}};
  end

endmodule
