// Result FIFO from clk_core to clk_sys, 8 words with Gray pointers and a registered output.
module rxbf_res_fifo (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [63:0] fifo_data,
  input  logic        fifo_first,
  input  logic        fifo_last,
  output logic        fifo_restart,
  output logic        frame_taken,

  input  logic        clk_sys,
  input  logic        rst_sys_n,
  output logic [63:0] res_data,
  output logic        res_first,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        test_mode
);

  localparam int DEPTH = 8;
  localparam int WORD_W = 66;                      // data, first, last

  // RESETS OF BOTH SIDES
  // Each reset clears only the flops of its own side. The other side sees it as a level,
  // through a reset synchronizer that catches short pulses and two more flops, and clears its
  // own pointer and state at its clock edges. The pointer synchronizers have three stages, one
  // more than that level, so that a pointer cleared by a reset never arrives ahead of it.
  logic sys_reset_caught_n;                        // clk_core, asserted asynchronously
  logic sys_running;                               // clk_core
  logic core_reset_caught_n;                       // clk_sys, asserted asynchronously
  logic core_running;                              // clk_sys

  rxbf_reset_sync u_sys_reset_catch (
    .clk(clk_core),
    .rst_in_n(rst_sys_n),
    .test_mode(test_mode),
    .rst_out_n(sys_reset_caught_n)
  );

  rxbf_sync u_sys_running_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(sys_reset_caught_n),
    .q(sys_running)
  );

  rxbf_reset_sync u_core_reset_catch (
    .clk(clk_sys),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_caught_n)
  );

  rxbf_sync u_core_running_sync (
    .clk(clk_sys),
    .rst_n(1'b1),
    .d(core_reset_caught_n),
    .q(core_running)
  );

  // HANDSHAKES AFTER A RESET
  // After its own reset a side waits until it has seen the other side's view of that reset
  // fall and rise again. By then the other side has cleared its pointer, and on the sys side
  // the taken toggle, so no stale pointer or toggle is sampled.
  logic core_running_echo;                         // clk_core
  logic core_echo_low;
  logic core_acknowledged;
  logic core_active;
  logic sys_running_echo;                          // clk_sys
  logic sys_echo_low;
  logic sys_acknowledged;
  logic sys_active;

  rxbf_sync u_core_running_echo_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(core_running),
    .q(core_running_echo)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_echo_low <= 1'b0;
      core_acknowledged <= 1'b0;
    end else begin
      if (!core_running_echo) begin
        core_echo_low <= 1'b1;
      end
      if (core_echo_low && core_running_echo) begin
        core_acknowledged <= 1'b1;
      end
    end
  end

  assign core_active = core_acknowledged && sys_running;

  rxbf_sync u_sys_running_echo_sync (
    .clk(clk_sys),
    .rst_n(1'b1),
    .d(sys_running),
    .q(sys_running_echo)
  );

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      sys_echo_low <= 1'b0;
      sys_acknowledged <= 1'b0;
    end else begin
      if (!sys_running_echo) begin
        sys_echo_low <= 1'b1;
      end
      if (sys_echo_low && sys_running_echo) begin
        sys_acknowledged <= 1'b1;
      end
    end
  end

  assign sys_active = sys_acknowledged && core_running;

  // RESTART REQUEST
  assign fifo_restart = !sys_running;

  // WRITE POINTER
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [3:0] read_gray;                           // clk_sys
  logic [3:0] read_gray_stage;
  logic [3:0] read_gray_synced;
  logic [3:0] read_count_synced;
  logic       full;
  logic       push;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_count_synced[i] = ^(read_gray_synced >> i);
    end
  end

  assign full = write_count[2:0] == read_count_synced[2:0] && write_count[3] != read_count_synced[3];
  assign fifo_ready = core_active && !full;
  assign push = fifo_valid && fifo_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (!core_active) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_count <= write_count + 4'd1;
      write_gray <= (write_count + 4'd1) ^ ((write_count + 4'd1) >> 1);
    end
  end

  rxbf_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(read_gray),
    .q(read_gray_stage)
  );

  // The last stage holds zero while the side is idle, so that it starts from the pointer that
  // the sys side cleared before it acknowledged.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_gray_synced <= '0;
    end else if (!core_active) begin
      read_gray_synced <= '0;
    end else begin
      read_gray_synced <= read_gray_stage;
    end
  end

  // STORAGE
  // One clock gate per word. A word is read in clk_sys only once the write
  // pointer that covers it has passed the synchronizer.
  logic [WORD_W-1:0] storage [DEPTH];
  logic [DEPTH-1:0]  word_clk;

  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    rxbf_clock_gate u_word_gate (
      .clk(clk_core),
      .enable(push && write_count[2:0] == 3'(w)),
      .test_enable(test_mode),
      .gated_clk(word_clk[w])
    );

    logic [WORD_W-1:0] word;

    always_ff @(posedge word_clk[w]) begin
      word <= {fifo_first, fifo_last, fifo_data};
    end

    assign storage[w] = word;
  end

  // READ POINTER
  logic [3:0] read_count;
  logic [3:0] write_gray_stage;
  logic [3:0] write_gray_synced;
  logic       empty;
  logic       load;

  rxbf_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk(clk_sys),
    .rst_n(rst_sys_n),
    .d(write_gray),
    .q(write_gray_stage)
  );

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      write_gray_synced <= '0;
    end else if (!sys_active) begin
      write_gray_synced <= '0;
    end else begin
      write_gray_synced <= write_gray_stage;
    end
  end

  assign empty = read_gray == write_gray_synced;
  assign load = sys_active && !empty && (!res_valid || res_ready);

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (!sys_active) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_count <= read_count + 4'd1;
      read_gray <= (read_count + 4'd1) ^ ((read_count + 4'd1) >> 1);
    end
  end

  // OUTPUT REGISTER
  // A core reset alone clears the port at clk_sys edges, once it has passed the synchronizer.
  logic res_last;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_last <= 1'b0;
    end else if (!sys_active) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_last <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
      {res_first, res_last} <= storage[read_count[2:0]][65:64];
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (load) begin
      res_data <= storage[read_count[2:0]][63:0];
    end
  end

  // FRAME TAKEN
  // The toggle is cleared only by the core reset as seen in clk_sys. A clear by rst_sys_n
  // would look to the core like a frame taken, and free the bank that is to be sent again.
  logic taken_toggle;                              // clk_sys
  logic taken_toggle_synced;
  logic taken_toggle_seen;

  always_ff @(posedge clk_sys) begin
    if (!core_running) begin
      taken_toggle <= 1'b0;
    end else if (res_valid && res_ready && res_last) begin
      taken_toggle <= !taken_toggle;
    end
  end

  rxbf_sync u_taken_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(taken_toggle),
    .q(taken_toggle_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      taken_toggle_seen <= 1'b0;
    end else begin
      taken_toggle_seen <= taken_toggle_synced;
    end
  end

  assign frame_taken = core_acknowledged && taken_toggle_synced != taken_toggle_seen;

endmodule
