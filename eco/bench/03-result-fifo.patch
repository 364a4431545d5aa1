diff -Nru a/tb/units/rxbf_res_fifo_tb.f b/tb/units/rxbf_res_fifo_tb.f
--- a/tb/units/rxbf_res_fifo_tb.f	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/units/rxbf_res_fifo_tb.f	2026-12-23 18:35:51.547992182 +0000
@@ -0,0 +1,6 @@
+--timescale 1ns/1ps
+rtl/rxbf_reset_sync.sv
+rtl/rxbf_clock_gate.sv
+rtl/rxbf_res_fifo.sv
+build/bench/tb/models/sg13g2_slgcp_1.v
+build/bench/tb/units/rxbf_res_fifo_tb.sv
diff -Nru a/tb/units/rxbf_res_fifo_tb.sv b/tb/units/rxbf_res_fifo_tb.sv
--- a/tb/units/rxbf_res_fifo_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/units/rxbf_res_fifo_tb.sv	2026-12-23 18:42:50.144867835 +0000
@@ -0,0 +1,588 @@
+`timescale 1ns/1ps
+
+// Synchronizer whose clear acts through a delayed branch of its reset, 50 ps after the
+// flops that take the reset directly, as two branches of one reset tree can.
+module rxbf_sync #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic             late_rst_n;
+  logic [WIDTH-1:0] meta;
+
+  assign #0.05 late_rst_n = rst_n;
+
+  always_ff @(posedge clk or negedge late_rst_n) begin
+    if (!late_rst_n) begin
+      meta <= '0;
+      q <= '0;
+    end else begin
+      meta <= d;
+      q <= meta;
+    end
+  end
+
+endmodule
+
+module rxbf_res_fifo_tb;
+
+  localparam real CORE_PERIOD = 8.333;
+  localparam real SYS_PERIOD = 20.833;
+  localparam int FRAME_WORDS = 24;
+  localparam int CORE_EDGE_LIMIT = 4;              // clk_sys edges from rst_core_n to res_valid low
+
+  logic        clk_core = 1'b0;
+  logic        clk_sys = 1'b0;
+  logic        rst_core_n = 1'b0;
+  logic        rst_sys_n = 1'b0;
+  logic        fifo_valid;
+  logic        fifo_ready;
+  logic [63:0] fifo_data;
+  logic        fifo_first;
+  logic        fifo_last;
+  logic        fifo_restart;
+  logic        frame_taken;
+  logic [63:0] res_data;
+  logic        res_first;
+  logic        res_valid;
+  logic        res_ready = 1'b0;
+
+  rxbf_res_fifo dut (
+    .clk_core(clk_core),
+    .rst_core_n(rst_core_n),
+    .fifo_valid(fifo_valid),
+    .fifo_ready(fifo_ready),
+    .fifo_data(fifo_data),
+    .fifo_first(fifo_first),
+    .fifo_last(fifo_last),
+    .fifo_restart(fifo_restart),
+    .frame_taken(frame_taken),
+    .clk_sys(clk_sys),
+    .rst_sys_n(rst_sys_n),
+    .res_data(res_data),
+    .res_first(res_first),
+    .res_valid(res_valid),
+    .res_ready(res_ready),
+    .test_mode(1'b0)
+  );
+
+  // CLOCKS
+  initial begin
+    #1.3;
+    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
+  end
+
+  initial begin
+    #4.1;
+    forever #(SYS_PERIOD / 2.0) clk_sys = !clk_sys;
+  end
+
+  // FAILURES
+  bit checks_on = 1'b0;
+
+  int failures = 0;
+
+  task automatic fail(string message);
+    failures++;
+    if (failures <= 20) $display("BENCH FAIL %s at %0.3f ns", message, $realtime);
+    if (failures == 200) begin
+      $display("BENCH FAIL 200 checks failed, stopped");
+      $fatal(1);
+    end
+  endtask
+
+  // RESETS
+  // The unit's resets come from reset synchronizers, so they assert at any time and
+  // release just after an edge of their own clock.
+  int      core_epoch = 0;                         // core resets so far
+  int      sys_resets = 0;
+  realtime core_reset_time = -1.0;
+  realtime sys_reset_time = -1.0;
+
+  task automatic assert_core_reset();
+    core_epoch++;
+    core_reset_time = $realtime;
+    rst_core_n = 1'b0;
+  endtask
+
+  task automatic assert_sys_reset();
+    sys_resets++;
+    sys_reset_time = $realtime;
+    rst_sys_n = 1'b0;
+  endtask
+
+  task automatic release_core_reset();
+    @(posedge clk_core);
+    #0.1;
+    rst_core_n = 1'b1;
+  endtask
+
+  task automatic release_sys_reset();
+    @(posedge clk_sys);
+    #0.1;
+    rst_sys_n = 1'b1;
+  endtask
+
+  // Places the time a given number of ns after a rising edge of one clock.
+  task automatic after_core_edge(real delay);
+    @(posedge clk_core);
+    #(delay);
+  endtask
+
+  task automatic after_sys_edge(real delay);
+    @(posedge clk_sys);
+    #(delay);
+  endtask
+
+  // PRODUCER
+  // Stands in for the readout: one word every second cycle or slower, the frame sent again
+  // from its header after a restart, and the next frame only once frame_taken frees the last.
+  typedef enum logic [1:0] {
+    IDLE,
+    SEND,
+    SENT
+  } producer_t;
+
+  producer_t   producer;
+  logic [15:0] frame_number;
+  logic [15:0] word_index;
+  logic        gap;
+  int          gap_random = 0;                     // percentage of longer gaps
+
+  assign fifo_valid = producer == SEND && !gap && !fifo_restart;
+  assign fifo_first = word_index == 0;
+  assign fifo_last = word_index == 16'(FRAME_WORDS - 1);
+  assign fifo_data = {frame_number, word_index, 16'(core_epoch), 16'hA5C3 ^ word_index};
+
+  always @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      producer <= IDLE;
+      frame_number <= '0;
+      word_index <= '0;
+      gap <= 1'b0;
+    end else if (frame_taken) begin
+      producer <= IDLE;
+      frame_number <= frame_number + 16'd1;
+    end else begin
+      case (producer)
+        IDLE: begin
+          if (!fifo_restart) begin
+            producer <= SEND;
+            word_index <= '0;
+            gap <= 1'b0;
+          end
+        end
+        SEND: begin
+          if (fifo_restart) begin
+            producer <= IDLE;
+          end else if (gap) begin
+            gap <= $urandom_range(99) < gap_random;
+          end else if (fifo_ready) begin
+            gap <= 1'b1;
+            if (fifo_last) producer <= SENT;
+            else word_index <= word_index + 16'd1;
+          end
+        end
+        default: begin
+          if (fifo_restart) producer <= IDLE;
+        end
+      endcase
+    end
+  end
+
+  // EDGES AND CHANGES
+  realtime core_edge_time = -1.0;
+  realtime sys_edge_time = -1.0;
+  int      sys_edges = 0;
+
+  always @(posedge clk_core) core_edge_time = $realtime;
+
+  always @(posedge clk_sys) begin
+    sys_edge_time = $realtime;
+    sys_edges++;
+  end
+
+  always @(res_valid or res_first) begin
+    if (checks_on && $realtime != sys_edge_time && rst_sys_n !== 1'b0)
+      fail($sformatf("res_valid %b res_first %b changed between clk_sys edges", res_valid, res_first));
+  end
+
+  always @(fifo_ready or fifo_restart) begin
+    if (checks_on && $realtime != core_edge_time && rst_core_n !== 1'b0)
+      fail($sformatf("fifo_ready %b fifo_restart %b changed between clk_core edges", fifo_ready,
+                     fifo_restart));
+  end
+
+  // Logic that reads frame_taken is cleared by the core reset itself, so only the time
+  // outside that reset is judged.
+  always @(frame_taken) begin
+    if (checks_on && $realtime != core_edge_time && rst_core_n !== 1'b0)
+      fail($sformatf("frame_taken %b changed between clk_core edges", frame_taken));
+  end
+
+  always @(posedge clk_core) begin
+    if (checks_on && rst_core_n === 1'b1 && $isunknown({fifo_ready, fifo_restart, frame_taken}))
+      fail($sformatf("fifo_ready %b fifo_restart %b frame_taken %b unknown", fifo_ready,
+                     fifo_restart, frame_taken));
+  end
+
+  // FRAME TAKEN
+  // Every last word taken while the core runs is reported exactly once, within four clk_core
+  // edges of the clk_sys edge that took it, whatever rst_sys_n does meanwhile.
+  realtime credits [$];
+  int      frames_reported = 0;
+  int      reported_in_epoch = 0;
+
+  always @(posedge clk_core) begin
+    if (checks_on && rst_core_n === 1'b1) begin
+      if (frame_taken === 1'b1) begin
+        if (credits.size() == 0) fail("frame_taken without a frame's last word taken");
+        void'(credits.pop_front());
+        frames_reported++;
+        reported_in_epoch++;
+      end
+      if (credits.size() > 0 && $realtime - credits[0] > CORE_EDGE_LIMIT * CORE_PERIOD + 0.5) begin
+        fail("a frame's last word was taken and frame_taken did not follow");
+        void'(credits.pop_front());
+      end
+    end
+  end
+
+  always @(negedge rst_core_n) begin
+    credits.delete();
+    reported_in_epoch = 0;
+  end
+
+  // CONSUMER
+  typedef enum int {
+    READY_HIGH,
+    READY_RANDOM,
+    READY_LOW,
+    READY_HOLD_LAST                                // takes every word but a frame's last
+  } ready_t;
+
+  ready_t  ready_mode = READY_HIGH;
+  int      current_epoch = 0;
+  int      current_frame = -1;
+  int      next_index = 0;
+  bit      frame_open = 1'b0;
+  bit      sys_reset_since_word = 1'b0;
+  realtime last_word_time = -1.0;
+  int      words_taken = 0;
+  int      frames_whole = 0;
+  int      frames_resent = 0;
+  int      words_in_window = 0;
+  realtime header_time = -1.0;
+  realtime frame_cycles = 0.0;                     // header to last word, last whole frame
+
+  always @(negedge rst_sys_n) sys_reset_since_word = 1'b1;
+
+  always @(negedge clk_sys) begin
+    case (ready_mode)
+      READY_HIGH: res_ready <= 1'b1;
+      READY_LOW: res_ready <= 1'b0;
+      READY_RANDOM: res_ready <= $urandom_range(99) < 40;
+      default: res_ready <= !(frame_open && next_index == FRAME_WORDS - 1);
+    endcase
+  end
+
+  task automatic take_word();
+    int frame;
+    int index;
+    int epoch;
+    frame = res_data[63:48];
+    index = res_data[47:32];
+    epoch = res_data[31:16];
+    if (res_data[15:0] !== (16'hA5C3 ^ 16'(index))) fail($sformatf("word %h corrupt", res_data));
+    if (res_first !== (index == 0)) fail($sformatf("res_first %b on word %h", res_first, res_data));
+
+    // the port empties within the stated edges of a core reset
+    if (epoch != core_epoch && core_reset_time >= 0.0 &&
+        $realtime - core_reset_time > (CORE_EDGE_LIMIT + 1) * SYS_PERIOD)
+      fail($sformatf("word %h of the core's epoch %0d taken after its reset", res_data, epoch));
+
+    if (index == 0) begin
+      if (epoch != current_epoch) begin
+        if (epoch < current_epoch) fail($sformatf("header %h of an older epoch", res_data));
+        if (frame != 0) fail($sformatf("first frame after a core reset numbered %0d", frame));
+        current_epoch = epoch;
+      end else if (frame_open) begin
+        if (!sys_reset_since_word)
+          fail($sformatf("frame %0d cut after %0d words by header %h", current_frame, next_index,
+                         res_data));
+        if (frame != current_frame)
+          fail($sformatf("frame %0d cut by a reset and followed by frame %0d", current_frame, frame));
+        frames_resent++;
+      end else if (frame == current_frame) begin
+        // sent again whole: only if rst_sys_n came within four clk_core periods of its last word
+        if (!sys_reset_since_word || sys_reset_time - last_word_time >= 4 * CORE_PERIOD)
+          fail($sformatf("frame %0d sent again after its last word was taken", frame));
+        frames_resent++;
+      end else if (frame != current_frame + 1) begin
+        fail($sformatf("frame %0d follows frame %0d", frame, current_frame));
+      end
+      current_frame = frame;
+      header_time = $realtime;
+      next_index = 1;
+      frame_open = 1'b1;
+    end else begin
+      if (!frame_open || epoch != current_epoch || frame != current_frame || index != next_index)
+        fail($sformatf("word %h, expected frame %0d word %0d of epoch %0d", res_data, current_frame,
+                       next_index, current_epoch));
+      next_index++;
+      if (index == FRAME_WORDS - 1) begin
+        frame_open = 1'b0;
+        frames_whole++;
+        frame_cycles = ($realtime - header_time) / SYS_PERIOD;
+        if (rst_core_n === 1'b1 && epoch == core_epoch) credits.push_back($realtime);
+      end
+    end
+    if (rst_core_n !== 1'b1) words_in_window++;
+    sys_reset_since_word = 1'b0;
+    last_word_time = $realtime;
+    words_taken++;
+  endtask
+
+  always @(posedge clk_sys) begin
+    if (checks_on && rst_sys_n === 1'b1) begin
+      if ($isunknown({res_valid, res_first})) fail("res_valid or res_first unknown");
+      if (res_valid === 1'b1 && res_ready) take_word();
+    end
+  end
+
+  // The port must be idle from the stated clk_sys edge after rst_core_n asserts: the third,
+  // or the fourth when the assertion comes within 1 ns of the first edge.
+  int core_reset_edges;
+  int core_reset_limit;
+
+  always @(negedge rst_core_n) begin
+    core_reset_edges = 0;
+    core_reset_limit = CORE_EDGE_LIMIT;
+  end
+
+  always @(posedge clk_sys) begin
+    if (core_reset_time >= 0.0) begin
+      if (core_reset_edges == 0 && $realtime - core_reset_time >= 1.0) core_reset_limit = 3;
+      if (checks_on && core_reset_edges >= core_reset_limit && core_reset_edges <= 6 &&
+          rst_sys_n === 1'b1 && (res_valid !== 1'b0 || res_first !== 1'b0))
+        fail($sformatf("res_valid still high %0d clk_sys edges after rst_core_n", core_reset_edges));
+      core_reset_edges++;
+    end
+  end
+
+  // WAITS
+  task automatic wait_whole(int count, real limit_ns = 20000.0);
+    realtime start;
+    start = $realtime;
+    while (frames_whole < count) begin
+      if ($realtime - start > limit_ns) fail($sformatf("%0d of %0d frames arrived", frames_whole, count));
+      #10.0;
+    end
+  endtask
+
+  task automatic wait_index(int index, real limit_ns = 20000.0);
+    realtime start;
+    start = $realtime;
+    while (!(frame_open && next_index == index)) begin
+      if ($realtime - start > limit_ns) fail($sformatf("no frame reached word %0d", index));
+      #1.0;
+    end
+  endtask
+
+  // Frames taken since the last core reset, so that the taken toggle holds 1 when odd.
+  task automatic make_taken_odd();
+    if (reported_in_epoch % 2 == 0) begin
+      wait_whole(frames_whole + 1);
+    end
+    #(6 * CORE_PERIOD);
+  endtask
+
+  // TESTS
+  int base;
+  int resets;
+  int window_words;
+  int kind;
+  realtime stretch_start;
+  int stretch_words;
+
+  initial begin
+    // power-up: both resets low while the clocks run, released in either order
+    #60.0;
+    release_sys_reset();
+    #40.0;
+    release_core_reset();
+    checks_on = 1'b1;
+    ready_mode = READY_RANDOM;
+    wait_whole(3);
+    $display("note: %0d frames after power-up", frames_whole);
+
+    // rst_core_n alone 15 ns after a clk_sys edge while a word waits at the port
+    ready_mode = READY_LOW;
+    #200.0;
+    if (res_valid !== 1'b1) fail("no word waits at the port");
+    after_sys_edge(15.0);
+    assert_core_reset();
+    #(3 * SYS_PERIOD);
+    ready_mode = READY_RANDOM;
+    #400.0;
+    release_core_reset();
+    base = frames_whole;
+    wait_whole(base + 2);
+    $display("note: rst_core_n alone at 15 ns after a clk_sys edge");
+
+    // rst_sys_n alone with an odd count of frames taken, a frame half read and the
+    // toggle held at 1, asserted between clk_core edges
+    ready_mode = READY_RANDOM;
+    make_taken_odd();
+    wait_index(FRAME_WORDS / 2);
+    after_core_edge(3.0);
+    assert_sys_reset();
+    #200.0;
+    release_sys_reset();
+    base = frames_resent;
+    wait_whole(frames_whole + 2);
+    if (frames_resent != base + 1) fail("the frame cut by rst_sys_n was not sent again");
+    $display("note: rst_sys_n alone with the toggle at 1");
+
+    // the same with a reset shorter than a clk_sys period
+    make_taken_odd();
+    wait_index(3);
+    after_core_edge(5.5);
+    assert_sys_reset();
+    #12.0;
+    release_sys_reset();
+    base = frames_resent;
+    wait_whole(frames_whole + 2);
+    if (frames_resent != base + 1) fail("the frame cut by a short rst_sys_n was not sent again");
+
+    // rst_sys_n four clk_core periods after the edge that takes a frame's last word
+    ready_mode = READY_HOLD_LAST;
+    wait_index(FRAME_WORDS - 1);
+    #100.0;
+    ready_mode = READY_HIGH;
+    @(negedge clk_sys);
+    @(posedge clk_sys);
+    #(4 * CORE_PERIOD + 0.5);
+    if (frame_open) fail("the last word was not taken");
+    base = frames_resent;
+    assert_sys_reset();
+    #100.0;
+    release_sys_reset();
+    wait_whole(frames_whole + 1);
+    if (frames_resent != base) fail("a frame taken before rst_sys_n was sent again");
+
+    // and 1 ns after it, which frame_taken still reaches
+    ready_mode = READY_HOLD_LAST;
+    wait_index(FRAME_WORDS - 1);
+    #100.0;
+    ready_mode = READY_HIGH;
+    @(negedge clk_sys);
+    @(posedge clk_sys);
+    #1.0;
+    if (frame_open) fail("the last word was not taken");
+    base = frames_resent;
+    assert_sys_reset();
+    #100.0;
+    release_sys_reset();
+    wait_whole(frames_whole + 1);
+    if (frames_resent != base) fail("a frame taken 1 ns before rst_sys_n was sent again");
+
+    // and 2 ns before it, so the last word is not taken and the frame comes again whole
+    ready_mode = READY_HOLD_LAST;
+    wait_index(FRAME_WORDS - 1);
+    #100.0;
+    ready_mode = READY_HIGH;
+    @(negedge clk_sys);
+    #(SYS_PERIOD / 2.0 - 2.0);
+    base = frames_resent;
+    assert_sys_reset();
+    #100.0;
+    release_sys_reset();
+    wait_whole(frames_whole + 1);
+    if (frames_resent != base + 1) fail("a frame whose last word was not taken was not sent again");
+    $display("note: rst_sys_n around the last word");
+
+    // a core reset shorter than a clk_sys period, with the consumer running
+    ready_mode = READY_HIGH;
+    wait_index(5);
+    after_sys_edge(7.0);
+    assert_core_reset();
+    #12.0;
+    release_core_reset();
+    base = frames_whole;
+    wait_whole(base + 2);
+
+    // overlapping resets, released in either order
+    wait_index(4);
+    assert_sys_reset();
+    #300.0;
+    assert_core_reset();
+    #300.0;
+    release_sys_reset();
+    #300.0;
+    release_core_reset();
+    wait_whole(frames_whole + 2);
+    wait_index(7);
+    assert_core_reset();
+    #50.0;
+    assert_sys_reset();
+    #20.0;
+    release_core_reset();
+    #30.0;
+    release_sys_reset();
+    wait_whole(frames_whole + 2);
+    $display("note: short and overlapping resets");
+
+    // random resets of either domain or both, at random times and of random lengths
+    resets = 0;
+    gap_random = 30;
+    repeat (150) begin
+      ready_mode = ready_t'($urandom_range(1, 0));
+      #($urandom_range(1500, 20) * 1.0 + $urandom_range(999) / 1000.0);
+      kind = $urandom_range(2);
+      if (kind != 1) assert_core_reset();
+      if (kind == 2) #($urandom_range(40) * 1.0);
+      if (kind != 0) assert_sys_reset();
+      #($urandom_range(300, 1) * 1.0);
+      fork
+        if (kind != 1) release_core_reset();
+        if (kind != 0) begin
+          #($urandom_range(30) * 1.0);
+          release_sys_reset();
+        end
+      join
+      resets++;
+    end
+    gap_random = 0;
+    ready_mode = READY_RANDOM;
+    wait_whole(frames_whole + 3);
+    $display("note: %0d random resets", resets);
+
+    // throughput: with res_ready high a frame leaves at a word every clk_sys cycle
+    ready_mode = READY_HIGH;
+    wait_whole(frames_whole + 2);
+    $display("note: %0.1f clk_sys cycles from header to last word", frame_cycles);
+    if (frame_cycles > FRAME_WORDS + 1.5)
+      fail($sformatf("%0.1f clk_sys cycles from header to last word", frame_cycles));
+
+    $display("note: %0d words, %0d whole frames, %0d sent again, %0d frames reported, %0d words taken in a core reset",
+             words_taken, frames_whole, frames_resent, frames_reported, words_in_window);
+    if (failures > 0) begin
+      $display("BENCH FAIL %0d checks failed", failures);
+      $fatal(1);
+    end
+    $display("BENCH PASS");
+    $finish;
+  end
+
+  initial begin
+    #2000000.0;
+    $display("BENCH FAIL time-out with %0d checks failed", failures);
+    $fatal(1);
+  end
+
+endmodule
