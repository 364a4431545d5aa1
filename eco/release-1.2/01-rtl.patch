--- a/rtl/rxbf_gates.sv
+++ b/rtl/rxbf_gates.sv
@@ -3,6 +3,7 @@
   import rxbf_pkg::*;
 (
   input  logic                          clk,          // replay region clock
+  input  logic                          clk_core,
   input  logic                          rst_n,
   input  logic                          test_mode,
   input  logic                          start,
@@ -14,7 +15,8 @@
   input  logic                          iq_valid,
   input  logic [3:0]                    hold_index,
   output logic [2*Z_W-1:0]              hold_z,       // zI in the upper half
-  output logic                          gate_end      // result of beam 0 enters the bank
+  output logic                          gate_end,     // result of beam 0 enters the bank
+  output logic                          saturated     // the result the bank took was clamped
 );
 
   // GATE OF THE NEXT STEP
@@ -153,6 +155,19 @@
   assign z_in_phase = saturate(shifted_in_phase);
   assign z_quadrature = saturate(shifted_quadrature);
 
+  // SATURATION FLAG
+  function automatic logic clamped(input logic signed [GATE_ACC_W-1:0] value);
+    return (value > GATE_ACC_W'(2 ** (Z_W - 1) - 1)) || (value < -GATE_ACC_W'(2 ** (Z_W - 1)));
+  endfunction
+
+  always_ff @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= final_valid & (clamped(shifted_in_phase) | clamped(shifted_quadrature));
+    end
+  end
+
   // HOLDING BANK
   logic [2*Z_W-1:0] hold [BEAMS];
 
--- a/rtl/rxbf_seq.sv
+++ b/rtl/rxbf_seq.sv
@@ -49,6 +49,8 @@
   output logic                        header_bank,
   output logic [31:0]                 header_fields,
   input  logic [1:0]                  bank_full,
+  input  logic                        saturated,
+  output logic [10:0]                 saturations,
 
   output logic [15:0]                 dropped,
   output logic [15:0]                 skipped,
@@ -424,6 +426,17 @@
     end
   end
 
+  // SATURATION COUNT
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturations <= '0;
+    end else if (state == START && cfg.replay && starting && bank_available) begin
+      saturations <= '0;
+    end else if (engine_owns && saturated && saturations != 11'h7FF) begin
+      saturations <= saturations + 1'b1;
+    end
+  end
+
   assign header_bank = closing_bank;
   assign port_owned = engine_owns | search_running | search_start;
   assign port_bank = (search_running | search_start) ? closing_bank : engine_bank;
--- a/rtl/rxbf_readout.sv
+++ b/rtl/rxbf_readout.sv
@@ -8,6 +8,7 @@
   input  logic [31:0]  header_fields,    // header bits 47:16
   input  logic         frame_ready,      // search done, the bank holds a whole frame
   input  logic [4:0]   frame_fields,     // header bits 15:11
+  input  logic [10:0]  saturations,      // header bits 10:0
   output logic [1:0]   bank_full,
   output logic         readout_read,
   output logic         readout_bank,
@@ -33,7 +34,7 @@
 
   state_t           state;
   logic [8:0]       row;                 // next row to read, 256 after the last
-  logic [1:0][36:0] header;
+  logic [1:0][47:0] header;
   logic [15:0]      frame_number;
   logic             offering;
   logic             taken;
@@ -43,6 +44,7 @@
     logic        fields_clk;
     logic [31:0] fields;
     logic [4:0]  search_fields;
+    logic [10:0] saturation_fields;
 
     rxbf_clock_gate u_gate (
       .clk        (clk),
@@ -67,7 +69,15 @@
       end
     end
 
-    assign header[i] = {fields, search_fields};
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        saturation_fields <= '0;
+      end else if (header_load && header_bank == 1'(i)) begin
+        saturation_fields <= saturations;
+      end
+    end
+
+    assign header[i] = {fields, search_fields, saturation_fields};
   end
 
   // Frames leave in the order they were formed, so the frame on offer is the oldest
@@ -80,7 +90,7 @@
   assign taken = fifo_valid & fifo_ready;
   assign fifo_first = (state == HEADER);
   assign fifo_last = (state == ROW) & row[8];
-  assign fifo_data = (state == HEADER) ? {frame_number, header[readout_bank], 11'd0} : readout_rdata;
+  assign fifo_data = (state == HEADER) ? {frame_number, header[readout_bank]} : readout_rdata;
   assign readout_read = taken & ~row[8];
   assign readout_addr = row[7:0];
 
--- a/rtl/rxbf_core.sv
+++ b/rtl/rxbf_core.sv
@@ -102,6 +102,8 @@
   logic        header_bank;
   logic [31:0] header_fields;
   logic [1:0]  bank_full;
+  logic        saturated;
+  logic [10:0] saturations;
 
   rxbf_seq u_seq (
     .clk             (clk_core),
@@ -144,6 +146,8 @@
     .header_bank     (header_bank),
     .header_fields   (header_fields),
     .bank_full       (bank_full),
+    .saturated       (saturated),
+    .saturations     (saturations),
     .dropped         (status.dropped),
     .skipped         (status.skipped),
     .pulse_cycles    (status.pulse_cycles)
@@ -203,6 +207,7 @@
 
   rxbf_gates u_gates (
     .clk       (replay_clk),
+    .clk_core  (clk_core),
     .rst_n     (rst_core_n),
     .test_mode (test_mode),
     .start     (replay_start),
@@ -214,7 +219,8 @@
     .iq_valid  (iq_valid),
     .hold_index(hold_index),
     .hold_z    (hold_z),
-    .gate_end  (gate_end)
+    .gate_end  (gate_end),
+    .saturated (saturated)
   );
 
   // AUTOCORRELATION
@@ -291,6 +297,7 @@
     .header_fields(header_fields),
     .frame_ready  (search_done),
     .frame_fields ({best_beam, below}),
+    .saturations  (saturations),
     .bank_full    (bank_full),
     .readout_read (readout_read),
     .readout_bank (readout_bank),
