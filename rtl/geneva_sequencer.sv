module geneva_sequencer
  import geneva_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,  // the clocked table reset, a synchronous clear
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   boundary,
  input  logic                   bist_enabled,
  input  logic                   functional_idle,
  input  logic                   ring_in_reset,

  input  logic                   command_valid,
  input  logic [RING_WIDTH-4:0]  command_word,

  output logic                   load_ready,

  output logic                   read_pending,
  output logic                   read_bank,
  output logic [7:0]             read_address,
  output logic [INDEX_WIDTH-1:0] read_index,

  output logic                   write_valid,
  output logic [1:0]             write_tile,
  output logic                   write_bank,
  output logic [7:0]             write_address,
  output logic [31:0]            write_data,
  output logic                   write_high,

  output logic [SCATTERERS-1:0]  mute,

  output logic                   status_take,
  output logic [23:0]            status_snapshot
);

  localparam int LOAD_STEPS = SCATTERERS_PER_TILE + 4;
  localparam int STATUS_PERIOD = 32;

  // command fields
  logic [1:0] command_kind;
  logic [2:0] command_operation;
  logic       command_bank;
  logic       play_bank;
  logic [7:0] play_length;
  logic       write_command;
  logic       play_command;
  logic       mute_command;

  assign command_kind = command_word[44:43];
  assign command_operation = command_word[42:40];
  assign command_bank = command_word[42];
  assign play_bank = command_word[8];
  assign play_length = command_word[7:0];

  assign write_command = command_valid & ((command_kind == KIND_WRITE_LOW) | (command_kind == KIND_WRITE_HIGH));
  assign play_command = command_valid & (command_kind == KIND_CONTROL) & (command_operation == OP_PLAY);
  assign mute_command = command_valid & (command_kind == KIND_CONTROL) & (command_operation == OP_MUTE);

  // play state
  logic       playing;
  logic       playing_bank;
  logic [7:0] ramp_length;
  logic [7:0] ramp_index;
  logic       pending;
  logic       pending_bank;
  logic [7:0] pending_length;

  // load state
  logic       load_busy;
  logic [3:0] load_step;
  logic       load_spoiled;
  logic       load_is_request;
  logic       ready_sampled;

  // boundary outcome
  logic clean_boundary;
  logic overrun;
  logic swap;

  assign clean_boundary = boundary & ready_sampled;
  assign overrun = boundary & ~ready_sampled;
  assign swap = clean_boundary & load_is_request;

  // ramps ahead of the index, kept as registers so that a boundary only selects
  logic [7:0] index_next;
  logic [7:0] index_after_next;
  logic [7:0] base_after_next;
  logic       after_next_wraps;

  assign after_next_wraps = index_after_next + 8'd1 == ramp_length;

  // first ramps of a requested sequence
  logic [7:0] request_second;
  logic [7:0] request_third;

  assign request_second = (pending_length == 8'd1) ? 8'd0 : 8'd1;
  assign request_third = (pending_length <= 8'd2) ? 8'd0 : 8'd2;

  // what the load started at this boundary fetches, from the state after the boundary
  logic       pending_after;
  logic       playing_after;
  logic       load_from_bank;
  logic       load_bank;
  logic [7:0] load_base;

  assign pending_after = pending & ~swap;
  assign playing_after = playing | swap;
  assign load_from_bank = pending_after | playing_after;

  always_comb begin
    if (pending_after) begin
      load_bank = pending_bank;
      load_base = '0;
    end else if (swap) begin
      load_bank = pending_bank;
      load_base = request_second * 8'(SCATTERERS_PER_TILE);
    end else begin
      load_bank = playing_bank;
      load_base = base_after_next;
    end
  end

  // play and write admission
  logic play_accepted;
  logic write_blocked;

  assign play_accepted = play_command & ~pending & (play_length != 8'd0) & (play_length <= 8'(RAMPS_PER_BANK));
  assign write_blocked = (playing & (command_bank == playing_bank)) | (pending & (command_bank == pending_bank));

  // play state changes only at a boundary, a swap or an accepted request
  logic play_clk;

  geneva_clock_gate u_play_gate (
    .clk         (clk),
    .enable      (boundary | swap | play_accepted | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (play_clk)
  );

  always_ff @(posedge play_clk) begin
    if (!rst_n) begin
      playing <= 1'b0;
      playing_bank <= 1'b0;
      ramp_length <= '0;
      ramp_index <= '0;
      index_next <= '0;
      index_after_next <= '0;
      base_after_next <= '0;
    end else if (swap) begin
      playing <= 1'b1;
      playing_bank <= pending_bank;
      ramp_length <= pending_length;
      ramp_index <= '0;
      index_next <= request_second;
      index_after_next <= request_third;
      base_after_next <= request_third * 8'(SCATTERERS_PER_TILE);
    end else if (boundary && playing) begin
      ramp_index <= index_next;
      index_next <= index_after_next;
      index_after_next <= after_next_wraps ? 8'd0 : index_after_next + 8'd1;
      base_after_next <= after_next_wraps ? 8'd0 : base_after_next + 8'(SCATTERERS_PER_TILE);
    end
  end

  always_ff @(posedge play_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_bank <= 1'b0;
      pending_length <= '0;
    end else if (play_accepted) begin
      pending <= 1'b1;
      pending_bank <= play_bank;
      pending_length <= play_length;
    end else if (swap) begin
      pending <= 1'b0;
    end
  end

  // table load
  logic load_done;

  assign load_done = advance & load_busy & (load_step == 4'(LOAD_STEPS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_step <= '0;
    end else if (boundary) begin
      load_busy <= 1'b1;
      load_step <= '0;
    end else if (load_done) begin
      load_busy <= 1'b0;
    end else if (advance && load_busy) begin
      load_step <= load_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_spoiled <= 1'b0;
    end else if (boundary) begin
      load_spoiled <= 1'b0;
    end else if (functional_idle && load_busy) begin
      load_spoiled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_is_request <= 1'b0;
    end else if (boundary) begin
      load_is_request <= pending_after;
    end
  end

  // the reset shadows count as a finished load, so the first boundary is clean
  logic load_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_complete <= 1'b1;
    end else if (boundary) begin
      load_complete <= 1'b0;
    end else if (load_done) begin
      load_complete <= ~load_spoiled;
    end
  end

  // a complete load is ready again once the sram ports leave bist
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ready <= 1'b1;
    end else if (boundary || functional_idle) begin
      load_ready <= 1'b0;
    end else if (load_done) begin
      load_ready <= ~load_spoiled;
    end else begin
      load_ready <= load_complete;
    end
  end

  // the strobe copies sample load_ready one clock before the boundary edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b1;
    end else begin
      ready_sampled <= load_ready;
    end
  end

  // sram reads, local scatterer s at advancing edge 1 + s
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_bank <= 1'b0;
      read_address <= '0;
      read_index <= '0;
    end else if (boundary) begin
      read_pending <= load_from_bank;
      read_bank <= load_bank;
      read_address <= load_base;
      read_index <= '0;
    end else if (advance && read_pending) begin
      read_pending <= read_index != INDEX_WIDTH'(SCATTERERS_PER_TILE - 1);
      read_address <= read_address + 8'd1;
      read_index <= read_index + INDEX_WIDTH'(1);
    end
  end

  // table writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_tile <= '0;
      write_bank <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_valid <= write_command & ~write_blocked;
      if (write_command) begin
        write_tile <= command_word[41:40];
        write_bank <= command_bank;
        write_high <= command_kind == KIND_WRITE_HIGH;
      end
    end
  end

  logic write_clk;

  geneva_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_command),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= command_word[39:32];
    write_data <= command_word[31:0];
  end

  // mute
  logic mute_clk;

  geneva_clock_gate u_mute_gate (
    .clk         (clk),
    .enable      (mute_command | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (mute_clk)
  );

  always_ff @(posedge mute_clk) begin
    if (!rst_n) begin
      mute <= '0;
    end else begin
      mute <= command_word[SCATTERERS-1:0];
    end
  end

  // events since the last snapshot; one that comes with the copy waits for the next
  logic overrun_seen;
  logic write_refused_seen;
  logic play_refused_seen;
  logic write_refused;
  logic play_refused;

  assign write_refused = (write_command & write_blocked) | (write_valid & functional_idle);
  assign play_refused = play_command & ~play_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_seen <= 1'b0;
      write_refused_seen <= 1'b0;
      play_refused_seen <= 1'b0;
    end else begin
      overrun_seen <= (overrun_seen & ~status_take) | overrun;
      write_refused_seen <= (write_refused_seen & ~status_take) | write_refused;
      play_refused_seen <= (play_refused_seen & ~status_take) | play_refused;
    end
  end

  // snapshot cadence
  // after either reset the first copy waits two periods, so that it lands after
  // the ring side has finished re-arming and its events are not dropped
  logic [4:0] status_count;
  logic       status_warm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_count <= '0;
      status_warm <= 1'b0;
    end else if (ring_in_reset) begin
      status_count <= '0;
      status_warm <= 1'b0;
    end else begin
      status_count <= status_count + 5'd1;
      if (status_count == 5'(STATUS_PERIOD - 1)) begin
        status_warm <= 1'b1;
      end
    end
  end

  assign status_take = status_warm & ~ring_in_reset & (status_count == 5'(STATUS_PERIOD - 1));

  assign status_snapshot = {
    bist_enabled,
    play_refused_seen,
    write_refused_seen,
    overrun_seen,
    pending_bank,
    pending,
    playing_bank,
    playing,
    ramp_length,
    ramp_index
  };

  // Written to pass before the first reset edge in four-state runs, and held
  // off while in reset, where a random start state may break them. The
  // clocked reset clears the sequencer only at the third edge of a power-up,
  // so the synchronized reset holds them off from the start.
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) (boundary === 1'b1) |-> advance);
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) (swap === 1'b1) |-> pending);
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) (play_accepted === 1'b1) |-> !swap);

endmodule
