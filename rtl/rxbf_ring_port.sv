// Framing of one register ring node, with its flags and register access.
module rxbf_ring_port
  import rxbf_pkg::*;
#(
  parameter int SHADOW_COUNT = 40,                 // writable addresses 0 to SHADOW_COUNT-1
  parameter bit ORIGIN = 1'b0                      // the top's node, which takes commits up
) (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic [2:0]  node_id,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic [7:0]  reg_addr,                    // address of the last frame
  input  logic [15:0] read_data,                   // taken in the cycle of byte 2
  output logic        write_strobe,
  output logic [15:0] write_data,                  // valid with write_strobe
  input  logic        write_refused,               // taken in the cycle of byte 0
  output logic        commit_strobe,
  input  logic        commit_refused,              // taken in the cycle of byte 0
  output logic        refused_write,
  output logic        refused_commit
);

  // FRAME POSITION
  localparam logic [2:0] NO_BYTE = 3'd4;

  logic [7:0] out_data;
  logic [2:0] out_index;                           // frame byte held in out_data
  logic [2:0] in_index;                            // frame byte on ring_in_data
  logic       previous_low;                        // ring_in_valid was low in the last cycle
  logic       passing;

  // A run of valid bytes is passed on only if it began after a low cycle seen
  // out of reset, so that a frame cut by a reset release never leaves in part.
  assign passing = ring_in_valid && (previous_low || ring_out_valid);

  always_comb begin
    if (!passing) begin
      in_index = NO_BYTE;
    end else if (previous_low) begin
      in_index = 3'd0;
    end else if (out_index < 3'd3) begin
      in_index = out_index + 3'd1;
    end else begin
      in_index = NO_BYTE;
    end
  end

  // HEADER DECODE
  logic [2:0] head_node;
  logic [1:0] head_op;
  logic       head_refused;
  logic       head_done;
  logic       head_open;
  logic       read_hit;
  logic       write_hit;
  logic       commit_hit;
  logic       commit_passed;

  assign head_node = ring_in_data[7:5];
  assign head_op = ring_in_data[4:3];
  assign head_refused = ring_in_data[1];
  assign head_done = ring_in_data[0];
  assign head_open = in_index == 3'd0 && !head_refused && !head_done && head_node == node_id;

  assign read_hit = head_open && head_op == OP_READ;
  assign write_hit = head_open && head_op == OP_WRITE;
  // The top takes up a commit whose flags are clear and sets done; a quadrant
  // node copies only a commit that the top has taken up. A commit that reaches
  // the top with done already set is passed unchanged at the ports, but leaves
  // the top with done clear, so that no quadrant copies it; the top's return
  // stage sets done again.
  if (ORIGIN) begin : g_origin
    assign commit_hit = in_index == 3'd0 && head_op == OP_COMMIT && !head_refused && !head_done;
    assign commit_passed = in_index == 3'd0 && head_op == OP_COMMIT && !head_refused && head_done;
  end else begin : g_node
    assign commit_hit = in_index == 3'd0 && head_op == OP_COMMIT && !head_refused && head_done;
    assign commit_passed = 1'b0;
  end

  // ADDRESS CHECK OF A WRITE
  // The address arrives one cycle after the header has been registered, so the
  // flags of a write are merged into the outgoing header combinationally.
  logic frame_read;
  logic frame_write;
  logic frame_commit;
  logic frame_write_refused;
  logic frame_commit_refused;
  logic address_check;
  logic address_writable;

  assign address_check = frame_write && out_index == 3'd0;
  assign address_writable = in_index == 3'd1 && int'(ring_in_data) < SHADOW_COUNT;

  assign ring_out_data[7:2] = out_data[7:2];
  assign ring_out_data[1] = out_data[1] | (address_check & !address_writable);
  assign ring_out_data[0] = out_data[0] | (address_check & address_writable);

  // FRAME STATE
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      frame_read <= 1'b0;
      frame_write <= 1'b0;
      frame_commit <= 1'b0;
      frame_write_refused <= 1'b0;
      frame_commit_refused <= 1'b0;
    end else if (in_index == 3'd0) begin
      frame_read <= read_hit;
      frame_write <= write_hit && !write_refused;
      frame_commit <= commit_hit && !commit_refused;
      frame_write_refused <= write_hit && write_refused;
      frame_commit_refused <= commit_hit && commit_refused;
    end else if (address_check && !address_writable) begin
      frame_write <= 1'b0;
      frame_write_refused <= 1'b1;
    end
  end

  // RING REGISTER
  logic [7:0] hold;                                // read data bits 7:0, or write data bits 15:8

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      out_data <= '0;
      ring_out_valid <= 1'b0;
      previous_low <= 1'b0;
      out_index <= NO_BYTE;
    end else begin
      ring_out_valid <= passing;
      previous_low <= !ring_in_valid;
      out_index <= in_index;
      if (in_index == 3'd0) begin
        out_data <= {ring_in_data[7:2],
                     ring_in_data[1] | (write_hit & write_refused) | (commit_hit & commit_refused),
                     (ring_in_data[0] & !commit_passed) | read_hit | (commit_hit & !commit_refused)};
      end else if (in_index == 3'd2 && frame_read) begin
        out_data <= read_data[15:8];
      end else if (in_index == 3'd3 && frame_read) begin
        out_data <= hold;
      end else begin
        out_data <= ring_in_data;
      end
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      reg_addr <= '0;
      hold <= '0;
    end else begin
      if (in_index == 3'd1) begin
        reg_addr <= ring_in_data;
      end
      if (in_index == 3'd2) begin
        hold <= frame_read ? read_data[7:0] : ring_in_data;
      end
    end
  end

  // STROBES AFTER A WHOLE FRAME
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      write_strobe <= 1'b0;
      commit_strobe <= 1'b0;
      refused_write <= 1'b0;
      refused_commit <= 1'b0;
    end else begin
      write_strobe <= in_index == 3'd3 && frame_write;
      commit_strobe <= in_index == 3'd3 && frame_commit;
      refused_write <= in_index == 3'd3 && frame_write_refused;
      refused_commit <= in_index == 3'd3 && frame_commit_refused;
    end
  end

  // byte 3 is still in the ring register while the strobe is high
  assign write_data = {hold, out_data};

endmodule
