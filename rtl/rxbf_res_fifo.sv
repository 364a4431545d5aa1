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
  // Either reset clears the pointers of both sides at once, so the two sides
  // always start again from equal pointers. Each side leaves reset on its own
  // clock, which is safe because a pointer moves only one Gray bit at a time.
  logic sys_running;                               // clk_core
  logic core_running;                              // clk_sys
  logic core_side_rst_n;
  logic sys_side_rst_n;

  rxbf_reset_sync u_sys_running_sync (
    .clk(clk_core),
    .rst_in_n(rst_sys_n),
    .test_mode(test_mode),
    .rst_out_n(sys_running)
  );

  rxbf_reset_sync u_core_running_sync (
    .clk(clk_sys),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_running)
  );

  assign core_side_rst_n = rst_core_n & sys_running;
  assign sys_side_rst_n = rst_sys_n & core_running;

  // RESTART REQUEST
  rxbf_sync u_restart_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(!sys_running),
    .q(fifo_restart)
  );

  // WRITE POINTER
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [3:0] read_count;                          // clk_sys
  logic [3:0] read_gray;                           // clk_sys
  logic [3:0] read_gray_synced;
  logic [3:0] read_count_synced;
  logic       accepting;
  logic       full;
  logic       push;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_count_synced[i] = ^(read_gray_synced >> i);
    end
  end

  assign full = write_count[2:0] == read_count_synced[2:0] && write_count[3] != read_count_synced[3];
  assign fifo_ready = accepting && !full;
  assign push = fifo_valid && fifo_ready;

  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      accepting <= 1'b0;
      write_count <= '0;
      write_gray <= '0;
    end else begin
      accepting <= 1'b1;
      if (push) begin
        write_count <= write_count + 4'd1;
        write_gray <= (write_count + 4'd1) ^ ((write_count + 4'd1) >> 1);
      end
    end
  end

  rxbf_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk(clk_core),
    .rst_n(core_side_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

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
  logic [3:0] write_gray_synced;
  logic       empty;
  logic       load;

  rxbf_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk(clk_sys),
    .rst_n(sys_side_rst_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign load = !empty && (!res_valid || res_ready);

  always_ff @(posedge clk_sys or negedge sys_side_rst_n) begin
    if (!sys_side_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_count <= read_count + 4'd1;
      read_gray <= (read_count + 4'd1) ^ ((read_count + 4'd1) >> 1);
    end
  end

  // OUTPUT REGISTER
  logic res_last;

  always_ff @(posedge clk_sys or negedge sys_side_rst_n) begin
    if (!sys_side_rst_n) begin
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
  logic taken_toggle;                              // clk_sys
  logic taken_toggle_synced;
  logic taken_toggle_seen;

  always_ff @(posedge clk_sys or negedge sys_side_rst_n) begin
    if (!sys_side_rst_n) begin
      taken_toggle <= 1'b0;
    end else if (res_valid && res_ready && res_last) begin
      taken_toggle <= !taken_toggle;
    end
  end

  rxbf_sync u_taken_sync (
    .clk(clk_core),
    .rst_n(core_side_rst_n),
    .d(taken_toggle),
    .q(taken_toggle_synced)
  );

  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      taken_toggle_seen <= 1'b0;
    end else begin
      taken_toggle_seen <= taken_toggle_synced;
    end
  end

  assign frame_taken = taken_toggle_synced ^ taken_toggle_seen;

endmodule
