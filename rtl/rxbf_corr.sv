// Lag-zero and lag-one autocorrelation update over two ping-pong banks.
module rxbf_corr
  import rxbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  replay_clk,       // replay region clock
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  start,
  input  logic                  gate_end,
  output logic [3:0]            hold_index,
  input  logic [2*Z_W-1:0]      hold_z,
  input  logic                  pulse_first,
  input  logic                  pulse_lag,
  input  logic                  engine_owns,      // the ensemble is accumulated in engine_bank
  input  logic                  engine_bank,
  output logic                  update_done,      // cycle after the pulse's last update
  input  logic                  search_read,
  input  logic [7:0]            search_addr,
  output logic [CORR_W-1:0]     engine_power,     // R0 half of the engine bank's capture
  input  logic                  readout_read,
  input  logic                  readout_bank,
  input  logic [7:0]            readout_addr,
  output logic [63:0]           readout_rdata
);

  localparam int PART_W = Z_W + 9;                 // z times four Booth digits
  localparam int SQUARE_W = 2 * Z_W;
  localparam int DOT_W = SQUARE_W + 1 - CORR_SHIFT + 1;

  // Every pair takes a slot of four cycles. The slot reads the pair's two rows in
  // phases 0 and 1 and writes the previous pair's two rows in phases 2 and 3.
  logic [1:0]              phase;
  logic                    start_pending;
  logic                    read_active;
  logic [2:0]              read_gate;
  logic [3:0]              read_beam;
  logic [2:0]              gate_count;
  logic                    write_active;
  logic [6:0]              write_pair;
  logic [2*Z_W-1:0]        z;
  logic [2*Z_W-1:0]        z_previous;
  logic [63:0]             word_power;       // R0 and z, row 2p
  logic [63:0]             word_lag;         // R1, row 2p+1

  // SLOT SEQUENCE
  assign hold_index = start_pending ? 4'd0 : read_beam + 1'b1;

  always_ff @(posedge replay_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      start_pending <= 1'b0;
      read_active <= 1'b0;
      read_gate <= '0;
      read_beam <= '0;
      gate_count <= '0;
      write_active <= 1'b0;
      write_pair <= '0;
      update_done <= 1'b0;
    end else if (start) begin
      start_pending <= 1'b0;
      read_active <= 1'b0;
      gate_count <= '0;
      write_active <= 1'b0;
      update_done <= 1'b0;
    end else begin
      update_done <= (phase == 2'd3) & write_active & (write_pair == 7'd127);
      phase <= gate_end ? 2'd3 : phase + 1'b1;
      if (gate_end) begin
        start_pending <= 1'b1;
      end
      if (phase == 2'd3) begin
        write_active <= read_active;
        write_pair <= {read_gate, read_beam};
        if (start_pending) begin
          start_pending <= 1'b0;
          read_active <= 1'b1;
          read_gate <= gate_count;
          read_beam <= '0;
          gate_count <= gate_count + 1'b1;
        end else if (read_active) begin
          read_beam <= read_beam + 1'b1;
          if (read_beam == 4'd15) begin
            read_active <= 1'b0;
          end
        end
      end
    end
  end

  // Each pair's z is taken from the holding bank at the end of the slot before it.
  logic z_clk;

  rxbf_clock_gate u_z_gate (
    .clk        (replay_clk),
    .enable     ((phase == 2'd3) & (start_pending | read_active) & ~start),
    .test_enable(test_mode),
    .gated_clk  (z_clk)
  );

  always_ff @(posedge z_clk or negedge rst_n) begin
    if (!rst_n) begin
      z <= '0;
    end else begin
      z <= hold_z;
    end
  end

  // ENGINE ACCESS
  logic       engine_enable;
  logic       engine_write;
  logic [7:0] engine_addr;
  logic [63:0] engine_wdata;

  assign engine_enable = (phase[1] ? write_active : read_active) | search_read;
  assign engine_write = phase[1] & write_active & ~search_read;
  assign engine_addr = search_read ? search_addr
                     : phase[1] ? {write_pair, phase[0]}
                     : {read_gate, read_beam, phase[0]};
  assign engine_wdata = phase[0] ? word_lag : word_power;

  // BANKS
  logic [63:0]      engine_rdata;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_addr;
  logic [1:0][63:0] bank_rdata;
  logic [1:0]       bank_read;
  logic [1:0]       read_issued;
  logic [1:0][63:0] captured;

  for (genvar i = 0; i < 2; i++) begin : g_bank
    logic owned;

    assign owned = engine_owns & (engine_bank == 1'(i));
    assign bank_enable[i] = owned ? engine_enable : readout_read & (readout_bank == 1'(i));
    assign bank_write[i] = owned & engine_write;
    assign bank_addr[i] = owned ? engine_addr : readout_addr;
    assign bank_read[i] = bank_enable[i] & ~bank_write[i];
  end

  rxbf_sram_256x64 u_acc0 (
    .clk   (clk),
    .enable(bank_enable[0]),
    .write (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (engine_wdata),
    .rdata (bank_rdata[0])
  );

  rxbf_sram_256x64 u_acc1 (
    .clk   (clk),
    .enable(bank_enable[1]),
    .write (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (engine_wdata),
    .rdata (bank_rdata[1])
  );

  // READ CAPTURE
  // The macro outputs go straight into these registers, clocked only after a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= bank_read;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_capture
    logic        capture_clk;
    logic [63:0] stored;

    rxbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (read_issued[i]),
      .test_enable(test_mode),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= bank_rdata[i];
      end
    end

    assign captured[i] = stored;
  end

  assign engine_rdata = captured[engine_bank];
  assign engine_power = engine_rdata[63:32];
  assign readout_rdata = captured[readout_bank];

  // PRODUCT OPERANDS
  // Phase 0 forms |z|^2, phase 2 the real and phase 3 the imaginary part of
  // z conj(z_prev). z_prev comes from the capture register in phase 2 and is held for phase 3.
  logic signed [Z_W-1:0] z_in_phase;
  logic signed [Z_W-1:0] z_quadrature;
  logic signed [Z_W-1:0] left_first;
  logic signed [Z_W-1:0] left_second;
  logic [Z_W-1:0]        right_first;
  logic [Z_W-1:0]        right_second;

  assign z_in_phase = z[2*Z_W-1:Z_W];
  assign z_quadrature = z[Z_W-1:0];
  assign left_first = (phase == 2'd3) ? z_quadrature : z_in_phase;
  assign left_second = (phase == 2'd3) ? z_in_phase : z_quadrature;

  always_comb begin
    case (phase)
      2'd0: begin
        right_first = z_in_phase;
        right_second = z_quadrature;
      end
      2'd2: begin
        right_first = engine_rdata[2*Z_W-1:Z_W];
        right_second = engine_rdata[Z_W-1:0];
      end
      default: begin
        right_first = z_previous[2*Z_W-1:Z_W];
        right_second = z_previous[Z_W-1:0];
      end
    endcase
  end

  // PRODUCTS, FIRST STAGE
  // Each 16x16 product is split on its right operand into an upper and a lower four
  // radix-4 Booth digits, so a stage sums four rows. Digit 4 takes bit 7 as its
  // lower neighbour: the upper part is left times r[15:8] + r[7], the lower part
  // left times r[7:0] - 256 r[7], and their sum is unchanged.
  function automatic logic signed [PART_W-1:0] booth_part(
    input logic signed [Z_W-1:0] left,
    input logic [8:0]            bits          // eight right operand bits and the one below
  );
    logic signed [PART_W-1:0] total;
    logic signed [Z_W+1:0]    row;
    logic                     negative;
    logic                     single;
    logic                     double;

    total = '0;
    for (int k = 0; k < 4; k++) begin
      negative = bits[2*k+2];
      single = bits[2*k+1] ^ bits[2*k];
      double = (bits[2*k +: 3] == 3'b100) | (bits[2*k +: 3] == 3'b011);
      row = single ? (Z_W+2)'(left) : double ? (Z_W+2)'(left) <<< 1 : '0;
      row = row ^ {(Z_W+2){negative}};
      total = total + (PART_W'(row) <<< (2*k)) + (PART_W'(negative) <<< (2*k));
    end
    return total;
  endfunction

  logic signed [PART_W-1:0] first_high;
  logic signed [PART_W-1:0] first_low;
  logic signed [PART_W-1:0] second_high;
  logic signed [PART_W-1:0] second_low;
  logic                     subtract;

  always_ff @(posedge replay_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_high <= '0;
      first_low <= '0;
      second_high <= '0;
      second_low <= '0;
      subtract <= 1'b0;
    end else begin
      first_high <= booth_part(left_first, right_first[15:7]);
      first_low <= booth_part(left_first, {right_first[7:0], 1'b0});
      second_high <= booth_part(left_second, right_second[15:7]);
      second_low <= booth_part(left_second, {right_second[7:0], 1'b0});
      subtract <= (phase == 2'd3);
    end
  end

  // PRODUCTS, SECOND STAGE AND ROUNDING
  logic signed [SQUARE_W+1:0] product_first;
  logic signed [SQUARE_W+1:0] product_second;
  logic signed [SQUARE_W+1:0] total;
  logic signed [DOT_W-1:0]     dot;

  assign product_first = ((SQUARE_W+2)'(first_high) <<< 8) + (SQUARE_W+2)'(first_low);
  assign product_second = ((SQUARE_W+2)'(second_high) <<< 8) + (SQUARE_W+2)'(second_low);
  assign total = (subtract ? product_first - product_second : product_first + product_second)
               + (SQUARE_W+2)'(16);

  always_ff @(posedge replay_clk or negedge rst_n) begin
    if (!rst_n) begin
      dot <= '0;
    end else begin
      dot <= DOT_W'(total >>> CORR_SHIFT);
    end
  end

  // ROW WORDS
  // One adder serves R0 in phase 2, the real part of R1 in phase 0 and the
  // imaginary part in phase 1.
  logic [CORR_W-1:0] dot_wide;
  logic [CORR_W-1:0] stored_power;
  logic [CORR_W-1:0] addend;
  logic [CORR_W-1:0] accumulated;

  logic              power_clk;
  logic [CORR_W-1:0] lag_real;
  logic [CORR_W-1:0] lag_imag;
  logic              lag_high_clk;
  logic              lag_low_clk;
  logic              lag_load;

  assign dot_wide = CORR_W'(dot);
  assign stored_power = pulse_first ? '0 : engine_rdata[63:32];
  assign addend = phase[1] ? stored_power : phase[0] ? lag_imag : lag_real;
  assign accumulated = addend + dot_wide;
  assign lag_load = (phase == 2'd3) & read_active;
  assign word_lag = {lag_real, lag_imag};

  rxbf_clock_gate u_power_gate (
    .clk        (replay_clk),
    .enable     ((phase == 2'd2) & read_active),
    .test_enable(test_mode),
    .gated_clk  (power_clk)
  );

  rxbf_clock_gate u_lag_high_gate (
    .clk        (replay_clk),
    .enable     (lag_load | ((phase == 2'd0) & write_active & pulse_lag)),
    .test_enable(test_mode),
    .gated_clk  (lag_high_clk)
  );

  rxbf_clock_gate u_lag_low_gate (
    .clk        (replay_clk),
    .enable     (lag_load | ((phase == 2'd1) & write_active & pulse_lag)),
    .test_enable(test_mode),
    .gated_clk  (lag_low_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_power <= '0;
      z_previous <= '0;
    end else begin
      word_power[63:32] <= accumulated;
      word_power[31:0] <= z;
      z_previous <= engine_rdata[31:0];
    end
  end

  // The lag word first takes the stored R1, then its real and imaginary parts add
  // the two products in the next two cycles.
  always_ff @(posedge lag_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_real <= '0;
    end else if (lag_load) begin
      lag_real <= stored_power;
    end else begin
      lag_real <= accumulated;
    end
  end

  always_ff @(posedge lag_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_imag <= '0;
    end else if (lag_load) begin
      lag_imag <= pulse_first ? '0 : engine_rdata[31:0];
    end else begin
      lag_imag <= accumulated;
    end
  end

endmodule
