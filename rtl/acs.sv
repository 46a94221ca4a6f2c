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
  output logic [7:0]                    winner_now    // one-hot, from the path metrics of the step in the update stage
);

  logic [7:0][7:0] anc1;             // one-hot state one step back on the survivor
  logic [7:0][7:0] anc2;             // one-hot state two steps back

  // CANDIDATES
  logic [7:0][7:0][9:0] candidate;   // [i][p]
  logic [7:0][7:0]      allowed;     // [i][p]

  for (genvar i = 0; i < 8; i++) begin : g_state
    localparam logic [2:0] STATE = 3'(i);

    for (genvar p = 0; p < 8; p++) begin : g_pred
      localparam logic [2:0] PRED     = 3'(p);
      localparam logic [2:0] DD       = STATE - PRED;
      localparam logic       GFSK_OK  = (STATE[2:1] == PRED[1:0]);

      logic [7:0]          select;
      logic [TRACKERS-1:0] tracker;
      logic [5:0]          term;
      logic [2:0]          error_high;
      logic [4:0]          branch;

      // Tracker of the registered state label
      always_comb begin
        case (acs_l)
          2'd1:    select = 8'(1) << p;
          2'd2:    select = anc1[p];
          default: select = anc2[p];
        endcase
      end

      if (TRACKERS == 8) begin : g_all
        assign tracker = select;
      end else begin : g_shared
        assign tracker = {|select[7:TRACKERS-1], select[TRACKERS-2:0]};
      end

      always_comb begin
        term = 6'd0;
        for (int j = 0; j < TRACKERS; j++) begin
          if (tracker[j]) begin
            term = term | (acs_dpsk ? metric[j][DD] : metric[j][i]);
          end
        end
      end

      assign error_high        = acs_dpsk ? term[5:3] - STATE : term[5:3];
      assign branch            = {error_high[1:0], term[2:0]} ^ {5{error_high[2]}};
      assign candidate[i][p]   = pm[p] + 10'(branch);
      assign allowed[i][p]     = acs_dpsk ? (~dqpsk | DD[0]) : GFSK_OK;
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
    logic [9:0] pm_next;
    logic [7:0] anc2_next;

    always_comb begin
      pm_next   = 10'd0;
      anc2_next = 8'd0;
      for (int p = 0; p < 8; p++) begin
        if (win[p]) begin
          pm_next   = pm_next | candidate[i][p];
          anc2_next = anc2_next | anc1[p];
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

    always_ff @(posedge clk) begin
      if (acs_valid) begin
        dec[i]  <= win;
        anc1[i] <= win;
        anc2[i] <= anc2_next;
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
