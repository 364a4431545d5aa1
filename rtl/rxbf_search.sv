// Beam scores of a finished ensemble, best beam and the set position for the next ensemble.
module rxbf_search
  import rxbf_pkg::*;
(
  input  logic                clk,
  input  logic                replay_clk,     // replay region clock
  input  logic                rst_n,
  input  logic                start,
  input  logic                move,           // CTRL.search of the finished ensemble
  input  logic [GATES-1:0]    score_mask,
  input  logic [31:0]         threshold,
  output logic                search_read,
  output logic [7:0]          search_addr,
  input  logic [CORR_W-1:0]   power,          // R0 of the row read two cycles before
  output logic                running,
  output logic                done,
  output logic [3:0]          best_beam,
  output logic                below,
  input  logic                load,           // apply with CTRL.load_set
  input  logic [2:0]          load_x,
  input  logic [2:0]          load_y,
  output logic [2:0]          set_x,
  output logic [2:0]          set_y,
  output logic                set_ready,
  output logic [3:0]          status_best,
  output logic                status_sweep
);

  localparam int SCORE_W = CORR_W + 3;

  // SETTINGS OF THE PASS
  // The next ensemble may apply a new configuration while the pass runs, so the pass
  // keeps its own copy.
  logic [GATES-1:0] mask;
  logic [31:0]      limit;
  logic             moving;

  // READ SEQUENCE
  // Rows 2p of the bank are read beam by beam, gates 0 to 7 within a beam.
  logic       issuing;
  logic [6:0] index;
  logic       fetch_valid;
  logic [2:0] fetch_gate;
  logic [3:0] fetch_beam;
  logic       add_valid;
  logic [2:0] add_gate;
  logic [3:0] add_beam;
  logic       compare_valid;
  logic [3:0] compare_beam;

  assign search_read = issuing;
  assign search_addr = {index[2:0], index[6:3], 1'b0};

  always_ff @(posedge replay_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
      limit <= '0;
      moving <= 1'b0;
      issuing <= 1'b0;
      index <= '0;
      fetch_valid <= 1'b0;
      fetch_gate <= '0;
      fetch_beam <= '0;
      add_valid <= 1'b0;
      add_gate <= '0;
      add_beam <= '0;
      compare_valid <= 1'b0;
      compare_beam <= '0;
    end else begin
      if (start) begin
        mask <= score_mask;
        limit <= threshold;
        moving <= move;
        issuing <= 1'b1;
        index <= '0;
      end else if (issuing) begin
        index <= index + 1'b1;
        if (index == 7'd127) begin
          issuing <= 1'b0;
        end
      end
      fetch_valid <= issuing;
      fetch_gate <= index[2:0];
      fetch_beam <= index[6:3];
      add_valid <= fetch_valid;
      add_gate <= fetch_gate;
      add_beam <= fetch_beam;
      compare_valid <= add_valid & (add_gate == 3'd7);
      compare_beam <= add_beam;
    end
  end

  // SCORES AND BEST BEAM
  logic [SCORE_W-1:0] score;
  logic [SCORE_W-1:0] best_score;

  always_ff @(posedge replay_clk or negedge rst_n) begin
    if (!rst_n) begin
      score <= '0;
      best_score <= '0;
      best_beam <= '0;
      done <= 1'b0;
    end else begin
      if (add_valid) begin
        score <= (add_gate == 3'd0 ? '0 : score)
               + (mask[add_gate] ? SCORE_W'(power) : '0);
      end
      if (compare_valid && (compare_beam == 4'd0 || score > best_score)) begin
        best_score <= score;
        best_beam <= compare_beam;
      end
      done <= compare_valid & (compare_beam == 4'd15);
    end
  end

  assign below = best_score < SCORE_W'(limit);

  // SET POSITION
  logic [1:0] tile;
  logic       load_pending;
  logic [2:0] recenter_x;
  logic [2:0] recenter_y;

  always_comb begin
    recenter_x = set_x;
    recenter_y = set_y;
    if (best_beam[1:0] == 2'd0 && set_x != 3'd0) begin
      recenter_x = set_x - 1'b1;
    end else if (best_beam[1:0] == 2'd3 && set_x != 3'd4) begin
      recenter_x = set_x + 1'b1;
    end
    if (best_beam[3:2] == 2'd0 && set_y != 3'd0) begin
      recenter_y = set_y - 1'b1;
    end else if (best_beam[3:2] == 2'd3 && set_y != 3'd4) begin
      recenter_y = set_y + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      tile <= '0;
      load_pending <= 1'b0;
      set_x <= DEFAULT_SET_X;
      set_y <= DEFAULT_SET_Y;
      status_best <= '0;
      status_sweep <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (done) begin
        running <= 1'b0;
      end
      if (done) begin
        status_best <= best_beam;
        status_sweep <= moving & below;
        if (moving && !below) begin
          set_x <= recenter_x;
          set_y <= recenter_y;
        end else if (moving) begin
          set_x <= {tile[0], 2'b00};
          set_y <= {tile[1], 2'b00};
          tile <= tile + 1'b1;
        end
      end else if (load_pending && !running) begin
        set_x <= load_x;
        set_y <= load_y;
      end
      if (load) begin
        load_pending <= 1'b1;
      end else if (!done && !running) begin
        load_pending <= 1'b0;
      end
    end
  end

  assign set_ready = ~running & ~load_pending & ~load;

endmodule
