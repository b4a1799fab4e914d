module geneva_sync #(
  parameter int   STAGES = 2,
  parameter logic RESET_VALUE = 1'b0,
  // rst_n clears the stages on a clock edge instead of at once
  parameter bit   SYNC_CLEAR = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  if (SYNC_CLEAR) begin : g_sync_clear
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage <= {STAGES{RESET_VALUE}};
      end else begin
        stage <= {stage[STAGES-2:0], data_in};
      end
    end
  end else begin : g_async_clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= {STAGES{RESET_VALUE}};
      end else begin
        stage <= {stage[STAGES-2:0], data_in};
      end
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
