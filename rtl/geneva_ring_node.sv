module geneva_ring_node
  import geneva_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  rst_core_n,
  input  logic                  scan_mode,

  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  output logic                  request_toggle,
  output logic [RING_WIDTH-4:0] held_command,

  input  logic                  status_toggle,
  input  logic [23:0]           status_held
);

  localparam int REARM_CYCLES = 4;

  // core-in-reset flag: asynchronous set, released and then delayed in clk_ring
  logic core_running;
  logic core_in_reset_released;
  logic core_in_reset;

  geneva_reset_sync u_core_reset_release (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_mode     (scan_mode),
    .rst_n_sync    (core_running),
    .rst_n_clocked ()
  );

  assign core_in_reset_released = ~core_running;

  // set by the ring reset as well, so that no command is taken before the flag is known
  geneva_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_reset_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_in_reset_released),
    .data_out (core_in_reset)
  );

  // re-arm while the core is in reset and for four cycles after either reset
  logic [2:0] rearm_count;
  logic       rearm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rearm_count <= 3'(REARM_CYCLES);
    end else if (core_in_reset) begin
      rearm_count <= 3'(REARM_CYCLES);
    end else if (rearm_count != '0) begin
      rearm_count <= rearm_count - 3'd1;
    end
  end

  assign rearm = core_in_reset | (rearm_count != '0);

  // status toggle
  logic status_seen;
  logic status_expected;
  logic status_arrives;

  geneva_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_toggle),
    .data_out (status_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_expected <= 1'b0;
    end else begin
      status_expected <= status_seen;
    end
  end

  assign status_arrives = (status_seen != status_expected) & ~rearm;

  // incoming word
  logic [2:0]  hop_count;
  logic [1:0]  kind;
  logic [2:0]  operation;
  logic        for_node;
  logic        crossing_command;
  logic        status_read;
  logic        status_clear;
  logic        command_taken;
  logic        command_refused;

  assign hop_count = ring_in_data[47:45];
  assign kind = ring_in_data[44:43];
  assign operation = ring_in_data[42:40];

  assign for_node = ring_in_valid & (kind != KIND_REPLY) & (hop_count == 3'd0);
  assign crossing_command = (kind == KIND_WRITE_LOW) | (kind == KIND_WRITE_HIGH) | ((kind == KIND_CONTROL) & ((operation == OP_PLAY) | (operation == OP_MUTE)));
  assign status_read = for_node & (kind == KIND_CONTROL) & (operation == OP_STATUS_READ);
  assign status_clear = for_node & (kind == KIND_CONTROL) & (operation == OP_STATUS_CLEAR);
  assign command_taken = for_node & crossing_command & ~core_in_reset;
  assign command_refused = for_node & crossing_command & core_in_reset;

  // ring-domain status
  logic [20:0] status_level;
  logic [2:0]  sticky;
  logic [20:0] status_level_next;
  logic [2:0]  sticky_next;
  logic [39:0] status_word_next;

  assign status_level_next = status_arrives ? {status_held[23], status_held[19:0]} : status_level;

  // an event arriving with a clear survives it
  assign sticky_next = (sticky & ~{3{status_clear}}) | (status_held[22:20] & {3{status_arrives}});

  assign status_word_next = {15'd0, status_level_next[20], core_in_reset, sticky_next, status_level_next[19:0]};

  logic status_clk;

  geneva_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_arrives | status_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_level <= '0;
      sticky <= '0;
    end else begin
      status_level <= status_level_next;
      sticky <= sticky_next;
    end
  end

  // command crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (command_taken) begin
      request_toggle <= ~request_toggle;
    end
  end

  logic held_clk;

  geneva_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (command_taken),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_command <= ring_in_data[RING_WIDTH-4:0];
  end

  // outgoing word
  logic [2:0]            result;
  logic [39:0]           reply_data;
  logic [RING_WIDTH-1:0] out_word;

  always_comb begin
    if (command_refused) begin
      result = REPLY_NOT_ACCEPTED;
    end else if (crossing_command) begin
      result = REPLY_ACCEPTED;
    end else if (status_read || status_clear) begin
      result = REPLY_STATUS;
    end else begin
      result = REPLY_UNKNOWN;
    end
  end

  assign reply_data = (status_read | status_clear) ? status_word_next : ring_in_data[39:0];

  always_comb begin
    if (!for_node) begin
      out_word = ring_in_data;
      if (kind != KIND_REPLY) begin
        out_word[47:45] = hop_count - 3'd1;
      end
    end else begin
      out_word = {3'd0, KIND_REPLY, result, reply_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_word;
    end
  end

endmodule
