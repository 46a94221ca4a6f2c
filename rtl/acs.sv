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

  // BRANCH TERMS BY TRACKER
  // branch_by_tracker[i][p][j] is the branch from p into i through tracker j,
  // registered by the branch metric unit, so the loop only picks it.
  input  logic [7:0][7:0][TRACKERS-1:0][4:0] branch_by_tracker,

  // CONTEXT
  input  logic [79:0]                   pm_load_mask,
  input  logic [79:0]                   pm_load_data,
  input  logic                          winner_load,
  input  logic [2:0]                    winner_load_data,
  input  logic [5:0][2:0]               followed_load_data,
  output logic [7:0][9:0]               pm,
  output logic [2:0]                    winner,       // after the step in the update stage
  output logic [5:0][2:0]               followed,     // state of trackers 1 to 6 after that step

  // DECISIONS
  output logic [7:0][7:0]               dec,          // one-hot predecessor of every state
  output logic [7:0][TRACKERS-1:0]      source,       // one-hot tracker of the predecessor
  output logic [TRACKERS-1:0][7:0]      tracker_pick, // one-hot state of every tracker, for the step in the update stage
  output logic [7:0]                    shared,       // states that read the winner's tracker, for the step in the ACS
  output logic [3:0]                    winner_class  // one-hot count of the set bits of the winner that tracker 0 followed, for the step in the ACS
);

  // TRACKER OF EVERY STATE
  // With eight trackers tracker j follows state j. With fewer, tracker k
  // follows the state ranked k by path metric after the step, and every
  // other state reads the winner's tracker 0. Until the first update of a
  // block the map comes from the context: the last winner and the states of
  // trackers 1 and up.
  logic [7:0][TRACKERS-1:0] state_tracker;  // for the step in the update stage, or the context's
  logic [7:0][TRACKERS-1:0] start_tracker;  // the context's

  // LOOP REGISTERS
  // pm and pm_n serve the outputs, the context and the winner search. Every
  // state keeps its own copy of the path metrics and of the predecessor
  // trackers, and forms its own path metric differences from them, so that
  // its loop starts and ends in its own logic and a step crosses the ACS only
  // on the nets that load the copies. Synthesis keeps the copies apart.
  logic [7:0][9:0]          pm_n;                // ~pm, for the winner search
  logic [7:0][TRACKERS-1:0] source_n;            // ~source, apart from dec
  logic [7:0]               winner_now;          // one-hot, from the path metrics of the step in the update stage
  logic [7:0][TRACKERS-1:0] ancestor_tracker_n;  // ~source, for the tracker of anc2

  (* keep *) logic [7:0][7:0][9:0] pm_copy;  // [i][p], pm[p] for state i

  // pred_tracker_copy[i][p] is the one-hot tracker of the path through p at
  // step t - L, for the branch picks of state i. It is registered by the
  // previous step so that the loop starts from a flop: p itself for the first
  // step of a block, then anc1[p], then anc2[p].
  (* keep *) logic [7:0][7:0][TRACKERS-1:0] pred_tracker_copy;
  logic [7:0][TRACKERS-1:0]                 pred_tracker_next;
  logic [7:0][9:0]                          pm_next;

  // PATH METRIC DIFFERENCES
  // pm[p] - pm[q] for p < q, for the winner search.
  logic [7:0][7:0][9:0] pm_difference;  // [p][q]

  for (genvar p = 0; p < 8; p++) begin : g_difference
    for (genvar q = p + 1; q < 8; q++) begin : g_pair
      assign pm_difference[p][q] = pm_n[q] - pm_n[p];
    end
  end

  // ADD-COMPARE-SELECT
  for (genvar i = 0; i < 8; i++) begin : g_state
    localparam logic [2:0] STATE = 3'(i);

    logic [7:0][9:0] pm_local;

    assign pm_local = pm_copy[i];
    logic [7:0][4:0] branch;
    logic [7:0][9:0] candidate;
    logic [7:0]      allowed;

    for (genvar p = 0; p < 8; p++) begin : g_pred
      localparam logic [2:0] PRED    = 3'(p);
      localparam logic [2:0] DD      = STATE - PRED;
      localparam logic       GFSK_OK = (STATE[2:1] == PRED[1:0]);

      logic [TRACKERS-1:0] tracker;

      assign tracker = pred_tracker_copy[i][p];

      // A step in which no candidate wins leaves no tracker selected. The
      // branch then takes the value of a zero term, as in the plain ACS form.
      logic [2:0] error_none;
      logic [4:0] branch_none;

      assign error_none  = 3'd0 - STATE;
      assign branch_none = (acs_dpsk | ~GFSK_OK) ? {error_none[1:0], 3'b000} ^ {5{error_none[2]}} : 5'd0;

      always_comb begin
        branch[p] = (tracker == '0) ? branch_none : 5'd0;
        for (int j = 0; j < TRACKERS; j++) begin
          if (tracker[j]) begin
            branch[p] = branch[p] | branch_by_tracker[i][p][j];
          end
        end
      end

      assign candidate[p] = pm_local[p] + 10'(branch[p]);
      assign allowed[p]   = acs_dpsk ? (~dqpsk | DD[0]) : GFSK_OK;
    end

    // PATH METRIC DIFFERENCES OF THE STATE
    // pm[p] - pm[q] for p < q from the state's own copies. The compare takes
    // it in two parts that are both short: the low six bits as a signed
    // difference, and the top four bits resolved ahead for a carry of +1, 0,
    // -1 or -2 out of the low sum, which is where the branch terms enter.
    logic [7:0][7:0][6:0] low_difference; // pm[p][5:0] - pm[q][5:0]
    logic [7:0][7:0][3:0] upper_sign;     // bit 9 for a carry of +1, 0, -1, -2
    logic [7:0][7:0][3:0] upper_zero;     // bits 9:6 zero for a carry of +1, 0, -1, -2

    for (genvar p = 0; p < 8; p++) begin : g_difference
      for (genvar q = p + 1; q < 8; q++) begin : g_pair
        logic [3:0] upper;
        logic [3:0] upper_up;
        logic [3:0] upper_down;
        logic [3:0] upper_down2;

        assign low_difference[p][q] = {1'b0, pm_local[p][5:0]} - {1'b0, pm_local[q][5:0]};

        assign upper       = pm_local[p][9:6] - pm_local[q][9:6];
        assign upper_up    = upper + 4'd1;
        assign upper_down  = upper - 4'd1;
        assign upper_down2 = upper - 4'd2;

        assign upper_sign[p][q] = {upper_up[3], upper[3], upper_down[3], upper_down2[3]};
        assign upper_zero[p][q] = {upper_up == 4'd0, upper == 4'd0, upper_down == 4'd0, upper_down2 == 4'd0};
      end
    end

    // COMPARE
    // Candidate p beats q when (cand_p - cand_q) mod 1024 >= 512, or on a tie
    // when p < q. The difference is pm[p] - pm[q] + branch[p] - branch[q].
    // The low six bits of pm and the branch terms give one short signed sum,
    // whose top two bits give the carry that picks the top bits resolved
    // ahead.
    logic [7:0][7:0] beats;  // [p][q]
    logic [7:0]      win;

    for (genvar p = 0; p < 8; p++) begin : g_row
      for (genvar q = p + 1; q < 8; q++) begin : g_pair
        logic [7:0] low_sum;
        logic       low_zero;
        logic [1:0] carry;   // +1, 0, -1 or -2 as 01, 00, 11 or 10

        assign low_sum  = {low_difference[p][q][6], low_difference[p][q]} + {3'b000, branch[p]} - {3'b000, branch[q]};
        assign low_zero = (low_sum[5:0] == 6'd0);
        assign carry    = low_sum[7:6];

        always_comb begin
          case (carry)
            2'b01:   beats[p][q] = upper_sign[p][q][3] | (upper_zero[p][q][3] & low_zero);
            2'b00:   beats[p][q] = upper_sign[p][q][2] | (upper_zero[p][q][2] & low_zero);
            2'b11:   beats[p][q] = upper_sign[p][q][1] | (upper_zero[p][q][1] & low_zero);
            default: beats[p][q] = upper_sign[p][q][0] | (upper_zero[p][q][0] & low_zero);
          endcase
        end

        assign beats[q][p] = ~beats[p][q];
      end
      assign beats[p][p] = 1'b1;
      assign win[p]      = allowed[p] & (&(beats[p] | ~allowed));
    end

    // SELECT
    // dec[i] is also anc1[i], the state one step back on the survivor into i,
    // so the tracker of anc2 is the stored tracker of the winner's anc1.
    logic [9:0]          pm_selected;
    logic [TRACKERS-1:0] anc2_tracker;
    logic [TRACKERS-1:0] win_tracker;

    always_comb begin
      pm_selected  = 10'd0;
      anc2_tracker = '0;
      win_tracker  = '0;
      for (int p = 0; p < 8; p++) begin
        if (win[p]) begin
          pm_selected  = pm_selected | candidate[p];
          anc2_tracker = anc2_tracker | ~ancestor_tracker_n[p];
          win_tracker  = win_tracker | state_tracker[p];
        end
      end
    end

    assign pm_next[i] = pm_selected;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        pm[i]   <= 10'd0;
        pm_n[i] <= 10'h3FF;
      end else if (acs_valid) begin
        pm[i]   <= pm_next[i];
        pm_n[i] <= ~pm_next[i];
      end else begin
        pm[i]   <= (pm[i] & ~pm_load_mask[10*i +: 10]) | (pm_load_data[10*i +: 10] & pm_load_mask[10*i +: 10]);
        pm_n[i] <= (pm_n[i] & ~pm_load_mask[10*i +: 10]) | (~pm_load_data[10*i +: 10] & pm_load_mask[10*i +: 10]);
      end
    end

    // The trackers and the survivors take the decision from dec and source,
    // so that their wide selects do not load the loop
    always_ff @(posedge clk) begin
      if (acs_valid) begin
        dec[i]                <= win;
        ancestor_tracker_n[i] <= ~win_tracker;
      end
    end

    // The trackers read source only in the cycle after a step, so it is
    // loaded in every cycle. The missing enable also keeps it apart from
    // ancestor_tracker_n.
    always_ff @(posedge clk) begin
      source_n[i] <= ~win_tracker;
    end

    assign source[i] = ~source_n[i];

    // State i is a predecessor of the next step, with L = 2 after the first
    // step of a block and L = 3 after every other. The first step of a block
    // is the one without a step in the update stage (asserted below), so it
    // reads the context's map, and the ranked map does not reach the winner's
    // pick on this path.
    logic [TRACKERS-1:0] win_start_tracker;

    always_comb begin
      win_start_tracker = '0;
      for (int p = 0; p < 8; p++) begin
        if (win[p]) begin
          win_start_tracker = win_start_tracker | start_tracker[p];
        end
      end
    end

    assign pred_tracker_next[i] = !acs_valid ? state_tracker[i]
                                : (!upd_valid ? win_start_tracker : anc2_tracker);
  end

  // COPIES OF THE LOOP REGISTERS
  // Each is loaded as pm and the tracker select of its source state are.
  for (genvar i = 0; i < 8; i++) begin : g_copy
    for (genvar p = 0; p < 8; p++) begin : g_source
      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          pm_copy[i][p]           <= 10'd0;
          pred_tracker_copy[i][p] <= TRACKERS'(1);
        end else begin
          if (acs_valid) begin
            pm_copy[i][p] <= pm_next[p];
          end else begin
            pm_copy[i][p] <= (pm_copy[i][p] & ~pm_load_mask[10*p +: 10]) | (pm_load_data[10*p +: 10] & pm_load_mask[10*p +: 10]);
          end
          pred_tracker_copy[i][p] <= pred_tracker_next[p];
        end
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
      // The tie test compares the metrics themselves, beside the subtractor
      assign pm_beats[p][q] = pm_difference[p][q][9] | (pm_n[p] == pm_n[q]);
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

  // WINNER'S CLASS
  // The number of set bits of the winner that tracker 0 followed, one-hot,
  // taken from the one-hot winner so that no encoder and no count lie between
  // the winner search and the shifted phases of the tracker bank.
  function automatic logic [1:0] ones(input logic [2:0] state);
    return 2'(state[0]) + 2'(state[1]) + 2'(state[2]);
  endfunction

  logic [3:0] class_now;
  logic [3:0] class_held;

  for (genvar c = 0; c < 4; c++) begin : g_class
    logic [7:0] members;  // states with c bits set

    for (genvar s = 0; s < 8; s++) begin : g_member
      assign members[s] = (ones(3'(s)) == 2'(c));
    end

    // A step without a winner encodes as state 0, as the winner register
    // takes it, so class 0 also stands for no winner at all
    if (c == 0) begin : g_none
      assign class_now[c] = ~|(winner_now & ~members);
    end else begin : g_some
      assign class_now[c] = |(winner_now & members);
    end
    assign class_held[c] = (ones(winner) == 2'(c));
  end

  assign winner_class = upd_valid ? class_now : class_held;

  // TRACKER RANKS
  // The rank of a state is the number of states in the winner search that
  // beat it. Rank 0 is the winner.

  if (TRACKERS == 8) begin : g_fixed
    for (genvar s = 0; s < 8; s++) begin : g_state
      assign tracker_pick[s]  = 8'(1) << s;
      assign state_tracker[s] = 8'(1) << s;
      assign start_tracker[s] = 8'(1) << s;
    end
    assign followed = '0;
    assign shared   = '0;
  end else begin : g_ranked
    logic [7:0][7:0]          rank;  // one-hot
    logic [7:0][TRACKERS-1:0] ranked_tracker;
    logic [5:0][2:0]          followed_next;

    // One-hot count of the set bits of a half of the compare bits
    function automatic logic [4:0] count_half(input logic [3:0] bits);
      logic [4:0] count;
      count = 5'd1;
      for (int n = 0; n < 4; n++) begin
        count = bits[n] ? {count[3:0], 1'b0} : count;
      end
      return count;
    endfunction

    // The rank is counted one-hot in two halves of four compare bits, so
    // that each rank is one AND-OR of the two halves' counts and no adder
    // lies between the winner search and the tracker map.
    for (genvar s = 0; s < 8; s++) begin : g_rank
      logic [7:0] beaten;  // by state q
      logic [4:0] count_low;
      logic [4:0] count_high;

      for (genvar q = 0; q < 8; q++) begin : g_other
        assign beaten[q] = (q != s) & winner_allowed[q] & pm_beats[q][s];
      end

      assign count_low  = count_half(beaten[3:0]);
      assign count_high = count_half(beaten[7:4]);

      always_comb begin
        rank[s] = 8'd0;
        for (int a = 0; a < 5; a++) begin
          for (int b = 0; b < 5; b++) begin
            if (a + b < 8) begin
              rank[s][a+b] = rank[s][a+b] | (count_low[a] & count_high[b]);
            end
          end
        end
      end
    end

    assign tracker_pick[0] = winner_now;

    for (genvar k = 1; k < TRACKERS; k++) begin : g_pick
      for (genvar s = 0; s < 8; s++) begin : g_state
        assign tracker_pick[k][s] = winner_allowed[s] & rank[s][k];
      end
    end

    // States outside the first TRACKERS ranks read tracker 0
    for (genvar s = 0; s < 8; s++) begin : g_state
      for (genvar k = 1; k < TRACKERS; k++) begin : g_tracker
        assign ranked_tracker[s][k] = tracker_pick[k][s];
      end
      assign ranked_tracker[s][0] = ~|ranked_tracker[s][TRACKERS-1:1];
    end

    // The context's map: the last winner reads tracker 0, a state that a
    // tracker followed reads the lowest such tracker, any other tracker 0
    for (genvar s = 0; s < 8; s++) begin : g_start
      logic [TRACKERS-1:0] named;  // trackers from 1 that name state s

      assign named[0] = 1'b0;

      for (genvar k = 1; k < TRACKERS; k++) begin : g_tracker
        assign named[k] = (followed[k-1] == 3'(s));
      end

      always_comb begin
        start_tracker[s] = TRACKERS'(1);
        for (int k = TRACKERS - 1; k > 0; k--) begin
          if (named[k]) begin
            start_tracker[s] = TRACKERS'(1) << k;
          end
        end
        if (winner == 3'(s)) begin
          start_tracker[s] = TRACKERS'(1);
        end
      end
    end

    assign state_tracker = upd_valid ? ranked_tracker : start_tracker;

    for (genvar s = 0; s < 8; s++) begin : g_shared
      assign shared[s] = state_tracker[s][0];
    end

    for (genvar k = 0; k < 6; k++) begin : g_followed
      if (k + 1 < TRACKERS) begin : g_used
        logic [7:0] states;
        logic [2:0] index;

        assign states = tracker_pick[k+1];

        always_comb begin
          index = 3'd0;
          for (int s = 0; s < 8; s++) begin
            if (states[s]) begin
              index = index | 3'(s);
            end
          end
        end

        assign followed_next[k] = index;
      end else begin : g_unused
        assign followed_next[k] = 3'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        followed <= '0;
      end else if (upd_valid) begin
        followed <= followed_next;
      end else if (winner_load) begin
        followed <= followed_load_data;
      end
    end
  end

  // Every step has a winner in every state and in the winner search: the
  // specification leaves the outcome of a step without one open. The map of
  // trackers changes from the context's to the ranked one exactly after the
  // first step of a block. The checks serve the testbench only.
  always_ff @(posedge clk) begin
    if (rst_sync_n && upd_valid) begin
      for (int s = 0; s < 8; s++) begin
        assert (dec[s] != 8'd0);
      end
      assert (winner_now != 8'd0);
    end
    if (rst_sync_n && acs_valid) begin
      assert (upd_valid == (acs_l != 2'd1));
    end
  end

endmodule
