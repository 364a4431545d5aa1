// Result frames of the finished banks into the write side of the result FIFO.
module rxbf_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         header_load,      // end of an accumulated ensemble's last pulse
  input  logic         header_bank,
  input  logic [31:0]  header_fields,    // header bits 47:16
  input  logic         frame_ready,      // search done, the bank holds a whole frame
  input  logic [4:0]   frame_fields,     // header bits 15:11
  input  logic [10:0]  saturations,      // header bits 10:0
  output logic [1:0]   bank_full,
  output logic         readout_read,
  output logic         readout_bank,
  output logic [7:0]   readout_addr,
  input  logic [63:0]  readout_rdata,
  output logic         fifo_valid,
  input  logic         fifo_ready,
  output logic [63:0]  fifo_data,
  output logic         fifo_first,
  output logic         fifo_last,
  input  logic         fifo_restart,
  input  logic         frame_taken,
  output logic [15:0]  frames
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    WAIT,
    ROW,
    SENT
  } state_t;

  state_t           state;
  logic [8:0]       row;                 // next row to read, 256 after the last
  logic [1:0][47:0] header;
  logic [15:0]      frame_number;
  logic             offering;
  logic             taken;

  // READOUT CLOCK
  // Between frames, with both banks empty and no frame on offer, nothing below
  // changes but on a bank's header or frame, or a frame taken; the gate opens
  // for those and whenever a frame is full or on its way.
  logic readout_enable;
  logic readout_clk;

  assign readout_enable = (state != IDLE) | (|bank_full) | frame_ready | header_load | frame_taken;

  rxbf_clock_gate u_readout_gate (
    .clk        (clk),
    .enable     (readout_enable),
    .test_enable(test_mode),
    .gated_clk  (readout_clk)
  );

  // HEADERS OF THE BANKS
  for (genvar i = 0; i < 2; i++) begin : g_header
    logic        fields_clk;
    logic [31:0] fields;
    logic [4:0]  search_fields;
    logic [10:0] saturation_fields;

    rxbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (header_load & (header_bank == 1'(i))),
      .test_enable(test_mode),
      .gated_clk  (fields_clk)
    );

    always_ff @(posedge fields_clk or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= header_fields;
      end
    end

    always_ff @(posedge readout_clk or negedge rst_n) begin
      if (!rst_n) begin
        search_fields <= '0;
      end else if (frame_ready && header_bank == 1'(i)) begin
        search_fields <= frame_fields;
      end
    end

    always_ff @(posedge readout_clk or negedge rst_n) begin
      if (!rst_n) begin
        saturation_fields <= '0;
      end else if (header_load && header_bank == 1'(i)) begin
        saturation_fields <= saturations;
      end
    end

    assign header[i] = {fields, search_fields, saturation_fields};
  end

  // Frames leave in the order they were formed, so the frame on offer is the oldest
  // full bank and its number follows from the count of frames formed.
  assign frame_number = frames - (bank_full[0] & bank_full[1] ? 16'd2 : 16'd1);

  // FRAME SEQUENCE
  assign offering = (state == HEADER) | (state == ROW);
  assign fifo_valid = offering & ~fifo_restart;
  assign taken = fifo_valid & fifo_ready;
  assign fifo_first = (state == HEADER);
  assign fifo_last = (state == ROW) & row[8];
  assign fifo_data = (state == HEADER) ? {frame_number, header[readout_bank]} : readout_rdata;
  assign readout_read = taken & ~row[8];
  assign readout_addr = row[7:0];

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      row <= '0;
      readout_bank <= 1'b0;
      bank_full <= '0;
      frames <= '0;
    end else begin
      if (frame_ready) begin
        bank_full[header_bank] <= 1'b1;
        frames <= frames + 1'b1;
        if (bank_full == 2'b00) begin
          readout_bank <= header_bank;
        end
      end

      if (frame_taken && bank_full[readout_bank]) begin
        bank_full[readout_bank] <= 1'b0;
        readout_bank <= ~readout_bank;
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (bank_full[readout_bank] && !fifo_restart) begin
              state <= HEADER;
              row <= '0;
            end
          end
          HEADER, ROW: begin
            if (fifo_restart) begin
              state <= IDLE;
            end else if (taken) begin
              state <= row[8] ? SENT : WAIT;
              row <= row + 1'b1;
            end
          end
          WAIT: begin
            state <= fifo_restart ? IDLE : ROW;
          end
          default: begin
            if (fifo_restart) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

endmodule
