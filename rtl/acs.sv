// Eight-state add-compare-select with modulo path metrics, survivor ancestors and the winner search.
module acs
  import mlsd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,

  // STEP CONTROL
  input  logic                          acs_valid,
  input  logic [1:0]                    acs_l,
  input  logic                          acs_dpsk,
  input  logic                          dqpsk,        // DPSK steps allow odd dd only
  input  logic                          upd_valid,    // step in the update stage
  input  logic                          upd_dpsk,

  // BRANCH METRIC TERMS
  input  logic [TRACKERS-1:0][7:0][5:0] metric,

  // CONTEXT
  input  logic [79:0]                   pm_load_mask,
  input  logic [79:0]                   pm_load_data,
  input  logic                          winner_load,
  input  logic [2:0]                    winner_load_data,
  output logic [7:0][9:0]               pm,
  output logic [2:0]                    winner,       // after the step in the update stage

  // DECISIONS
  output logic [7:0][7:0]               dec,          // one-hot predecessor of every state
  output logic [7:0][TRACKERS-1:0]      source,       // one-hot tracker of the predecessor
  output logic [7:0]                    winner_now    // one-hot, from the path metrics of the step in the update stage
);

  // TRACKER OF EVERY PREDECESSOR
  // select[p] is the one-hot tracker of the path through p at step t - L,
  // registered by the previous step so that the loop starts from a flop:
  // p itself for the first step of a block, then anc1[p], then anc2[p].
  logic [7:0][TRACKERS-1:0] pred_tracker;

  function automatic logic [TRACKERS-1:0] tracker_of(input logic [7:0] state);
    if (TRACKERS == 8) begin
      return state[TRACKERS-1:0];
    end
    return {|(state >> (TRACKERS - 1)), state[TRACKERS-2:0]};
  endfunction

  // BRANCH TERMS BY HYPOTHESIS
  // column[x][j] is the term of tracker j for hypothesis x.
  logic [7:0][TRACKERS-1:0][5:0] column;

  for (genvar x = 0; x < 8; x++) begin : g_column
    for (genvar j = 0; j < TRACKERS; j++) begin : g_tracker
      assign column[x][j] = metric[j][x];
    end
  end

  function automatic logic [5:0] pick(input logic [TRACKERS-1:0] one_hot, input logic [TRACKERS-1:0][5:0] values);
    logic [5:0] term;
    term = 6'd0;
    for (int j = 0; j < TRACKERS; j++) begin
      if (one_hot[j]) begin
        term = term | values[j];
      end
    end
    return term;
  endfunction

  // CANDIDATES
  logic [7:0][7:0][9:0] candidate;   // [i][p]
  logic [7:0][7:0]      allowed;     // [i][p]

  for (genvar i = 0; i < 8; i++) begin : g_state
    localparam logic [2:0] STATE = 3'(i);

    for (genvar p = 0; p < 8; p++) begin : g_pred
      localparam logic [2:0] PRED     = 3'(p);
      localparam logic [2:0] DD       = STATE - PRED;
      localparam logic       GFSK_OK  = (STATE[2:1] == PRED[1:0]);

      logic [TRACKERS-1:0] tracker;
      logic [5:0]          term_dpsk;
      logic [2:0]          error_high;
      logic [4:0]          branch_dpsk;
      logic [4:0]          branch;

      assign tracker = pred_tracker[p];

      assign term_dpsk = pick(tracker, column[DD]);

      assign error_high  = term_dpsk[5:3] - STATE;
      assign branch_dpsk = {error_high[1:0], term_dpsk[2:0]} ^ {5{error_high[2]}};

      // The step type selects only at the branches that GFSK steps allow,
      // so that it stays off the wide selects of the loop.
      if (GFSK_OK) begin : g_gfsk
        logic [5:0] term_gfsk;
        logic [4:0] branch_gfsk;

        assign term_gfsk = pick(tracker, column[i]);

        assign branch_gfsk = term_gfsk[4:0] ^ {5{term_gfsk[5]}};
        assign branch      = acs_dpsk ? branch_dpsk : branch_gfsk;
      end else begin : g_dpsk
        assign branch = branch_dpsk;
      end

      assign candidate[i][p] = pm[p] + 10'(branch);
      assign allowed[i][p]   = acs_dpsk ? (~dqpsk | DD[0]) : GFSK_OK;
    end

    // COMPARE
    // Candidate p beats q when (cand_p - cand_q) mod 1024 >= 512, or on a tie
    // when p < q. All 28 pairs in parallel.
    logic [7:0][7:0] beats;          // [p][q]
    logic [7:0]      win;

    for (genvar p = 0; p < 8; p++) begin : g_row
      for (genvar q = p + 1; q < 8; q++) begin : g_pair
        logic [9:0] difference;
        assign difference  = candidate[i][p] - candidate[i][q];
        assign beats[p][q] = difference[9] | (difference == 10'd0);
        assign beats[q][p] = ~beats[p][q];
      end
      assign beats[p][p] = 1'b1;
      assign win[p]      = allowed[i][p] & (&(beats[p] | ~allowed[i]));
    end

    // SELECT
    // dec[i] is also anc1[i], the state one step back on the survivor into i.
    logic [9:0] pm_next;
    logic [7:0] anc2_next;

    always_comb begin
      pm_next   = 10'd0;
      anc2_next = 8'd0;
      for (int p = 0; p < 8; p++) begin
        if (win[p]) begin
          pm_next   = pm_next | candidate[i][p];
          anc2_next = anc2_next | dec[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        pm[i] <= 10'd0;
      end else if (acs_valid) begin
        pm[i] <= pm_next;
      end else begin
        pm[i] <= (pm[i] & ~pm_load_mask[10*i +: 10]) | (pm_load_data[10*i +: 10] & pm_load_mask[10*i +: 10]);
      end
    end

    // The trackers take their own copy of the decision, so that the wide
    // survivor selects do not load their loop
    always_ff @(posedge clk) begin
      if (acs_valid) begin
        dec[i]    <= win;
        source[i] <= tracker_of(win);
      end
    end

    // State i is a predecessor of the next step, with L = 2 after the first
    // step of a block and L = 3 after every other.
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        pred_tracker[i] <= tracker_of(8'(1) << i);
      end else if (acs_valid) begin
        pred_tracker[i] <= tracker_of((acs_l == 2'd1) ? win : anc2_next);
      end else begin
        pred_tracker[i] <= tracker_of(8'(1) << i);
      end
    end
  end

  // WINNER SEARCH
  // The path metrics of the step in the update stage, ties to the lower state.
  // DQPSK branches always change the parity of the state, so on DQPSK steps
  // only the half opposite to the last winner takes part.
  logic [7:0][7:0] pm_beats;
  logic [2:0]      winner_index;
  logic [7:0]      winner_allowed;

  for (genvar s = 0; s < 8; s++) begin : g_winner_allowed
    localparam logic [2:0] STATE = 3'(s);
    assign winner_allowed[s] = ~(upd_dpsk & dqpsk) | (winner[0] != STATE[0]);
  end

  for (genvar p = 0; p < 8; p++) begin : g_winner_row
    for (genvar q = p + 1; q < 8; q++) begin : g_pair
      logic [9:0] difference;
      assign difference     = pm[p] - pm[q];
      assign pm_beats[p][q] = difference[9] | (difference == 10'd0);
      assign pm_beats[q][p] = ~pm_beats[p][q];
    end
    assign pm_beats[p][p] = 1'b1;
    assign winner_now[p]  = winner_allowed[p] & (&(pm_beats[p] | ~winner_allowed));
  end

  always_comb begin
    winner_index = 3'd0;
    for (int p = 0; p < 8; p++) begin
      if (winner_now[p]) begin
        winner_index = winner_index | 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      winner <= 3'd0;
    end else if (upd_valid) begin
      winner <= winner_index;
    end else if (winner_load) begin
      winner <= winner_load_data;
    end
  end

endmodule
