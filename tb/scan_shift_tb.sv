// scripts/scan_shift.py writes this file for each netlist: the instance on
// the signals below, the number of chains and their lengths.
`include "scan_dut.svh"

module scan_shift_tb;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LENGTHS[CHAINS] = `SCAN_LENGTHS;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_DUT

  // Shift mode runs every clock at 40 ns.
  always #20 clock = ~clock;

  // Each chain takes its own random bits, enough to pass its whole length
  // after it has filled. After the edge that takes bit t, the chain's last
  // flop holds bit t - length + 1.
  initial begin
    int cycles = 0;
    int seed;
    int compared[CHAINS];
    int errors[CHAINS];
    int first_error[CHAINS];
    bit sent[CHAINS][];
    int failed = 0;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) if (2 * LENGTHS[k] + 64 > cycles) cycles = 2 * LENGTHS[k] + 64;
    for (int k = 0; k < CHAINS; k++) begin
      sent[k] = new[cycles];
      for (int t = 0; t < cycles; t++) sent[k][t] = 1'($urandom);
      scan_in[k] = sent[k][0];
      compared[k] = 0;
      errors[k] = 0;
      first_error[k] = -1;
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        int bit_index;
        bit_index = t - LENGTHS[k] + 1;
        if (bit_index >= 0) begin
          compared[k]++;
          if (scan_out[k] !== sent[k][bit_index]) begin
            errors[k]++;
            if (first_error[k] < 0) first_error[k] = t;
          end
        end
        if (t + 1 < cycles) scan_in[k] = sent[k][t + 1];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0 && compared[k] > LENGTHS[k]) begin
        $display("CHAIN %0d length %0d: PASS, %0d bits compared", k, LENGTHS[k], compared[k]);
      end else begin
        failed++;
        $display("CHAIN %0d length %0d: FAIL, %0d of %0d bits wrong, first at edge %0d", k, LENGTHS[k],
                 errors[k], compared[k], first_error[k]);
      end
    end
    $display("SCAN %s, %0d of %0d chains shift", failed == 0 ? "PASS" : "FAIL", CHAINS - failed, CHAINS);
    $finish;
  end
endmodule
