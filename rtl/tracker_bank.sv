// Per-survivor phase and frequency trackers, updated one cycle after the ACS.
module tracker_bank
  import mlsd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_sync_n,

  // STEP CONTROL
  input  logic                      acs_valid,
  input  logic                      acs_dpsk,
  input  logic                      upd_valid,
  input  logic                      upd_dpsk,
  input  logic [7:0]                hphase,
  input  logic [1:0]                isi,
  input  logic [2:0]                kp,
  input  logic [2:0]                ki,

  // STEP INPUTS
  input  logic [9:0]                phi_acs,      // phase of the step in the ACS stage
  input  logic [7:0][7:0]           dec,          // one-hot predecessors of the step in the update stage
  input  logic [7:0][TRACKERS-1:0]  source,       // one-hot trackers of those predecessors
  input  logic [TRACKERS-1:0][7:0]  pick,         // one-hot state that each tracker takes, same step
  input  logic [7:0]                shared,       // predecessors that read the winner's tracker, ACS stage
  input  logic [3:0]                winner_class, // one-hot count of the set bits of the winner that tracker 0 followed, ACS stage

  // CONTEXT
  input  logic [159:0]              load_mask,
  input  logic [159:0]              load_data,

  // TRACKERS
  output logic [TRACKERS-1:0][9:0]  theta,
  output logic [TRACKERS-1:0][9:0]  omega
);

  // DPSK PHASE OFFSETS
  function automatic logic [9:0] delta_value(input logic [1:0] isi_value, input logic [2:0] dd);
    logic [7:0][9:0] row;
    case (isi_value)
      2'd1:    row = {10'd13, 10'd20, 10'd16, 10'd0, 10'd1008, 10'd1004, 10'd1011, 10'd0};
      2'd2:    row = {10'd24, 10'd40, 10'd34, 10'd0, 10'd990, 10'd984, 10'd1000, 10'd0};
      2'd3:    row = {10'd34, 10'd58, 10'd56, 10'd0, 10'd968, 10'd966, 10'd990, 10'd0};
      default: row = '0;
    endcase
    return row[dd];
  endfunction

  // Phase offsets of the channel by dd, for the ACS stage
  logic [7:0][9:0] delta_acs;

  for (genvar dd = 0; dd < 8; dd++) begin : g_delta
    assign delta_acs[dd] = acs_dpsk ? delta_value(isi, 3'(dd)) : 10'd0;
  end

  // theta + omega of every tracker, kept in its own flops so that the loop
  // does not start with an adder. The error reads an inverted copy, which
  // synthesis cannot merge with advance and which takes its loads off the
  // picks.
  logic [TRACKERS-1:0][9:0] advance;
  logic [TRACKERS-1:0][9:0] advance_n;

  // STATE UPDATES
  // eps = phi - gamma - base with base = theta + omega + beta. The part of
  // phi - gamma - beta that does not depend on the tracker is formed in the
  // ACS stage for all eight predecessors and registered. The decision then
  // picks it and the predecessor's tracker, and one sum of the two gives eps.
  logic [7:0][9:0] theta_state;
  logic [7:0][9:0] omega_state;
  logic [7:0][9:0] advance_state;

  // theta + 2 omega of every tracker for the unclamped outcome
  logic [TRACKERS-1:0][9:0] advance_omega;

  for (genvar j = 0; j < TRACKERS; j++) begin : g_advance_omega
    assign advance_omega[j] = advance[j] + omega[j];
  end

  // WINNER'S PHASE FOR SHARED PREDECESSORS
  // On GFSK steps a predecessor that reads the winner's tracker takes the
  // winner's phase moved by 2 hphase for each bit that its state has set
  // beyond the winner's. Registered with the step for the update stage.
  // The move for d = ones(p) - ones(winner) bits, d from -3 to 3, is formed
  // ahead for every d, and the winner's class only picks it, so that the
  // winner search ends in an AND-OR and not in a count and an adder.
  logic [9:0]      hphase_double;
  logic [9:0]      hphase_quadruple;
  logic [6:0][9:0] move;       // [d + 3], 2 d hphase
  logic [7:0][9:0] shift_acs;
  logic [7:0][9:0] shift;

  assign hphase_double    = {1'b0, hphase, 1'b0};
  assign hphase_quadruple = {hphase, 2'b00};
  assign move[3]          = 10'd0;
  assign move[4]          = hphase_double;
  assign move[5]          = hphase_quadruple;
  assign move[6]          = hphase_double + hphase_quadruple;
  assign move[2]          = 10'd0 - move[4];
  assign move[1]          = 10'd0 - move[5];
  assign move[0]          = 10'd0 - move[6];

  // The moved phase of a GFSK step, phi - beta + 1 - 2 d hphase, by the parity
  // of the state, which alone sets beta on GFSK steps
  logic [1:0][6:0][9:0] phase_moved;  // [parity][d + 3]

  for (genvar b = 0; b < 2; b++) begin : g_parity
    logic [9:0] phase_gfsk;

    assign phase_gfsk = phi_acs - ((b == 1) ? 10'(hphase) : 10'd0 - 10'(hphase)) + 10'd1;

    for (genvar d = 0; d < 7; d++) begin : g_move
      assign phase_moved[b][d] = phase_gfsk - move[d];
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_shift
    localparam int ONES = (p & 1) + ((p >> 1) & 1) + ((p >> 2) & 1);

    logic [3:0][9:0] move_term;  // [winner's class]
    logic [9:0]      move_pick;

    for (genvar c = 0; c < 4; c++) begin : g_class
      assign move_term[c] = move[ONES - c + 3] & {10{winner_class[c]}};
    end

    assign move_pick = move_term[0] | move_term[1] | move_term[2] | move_term[3];

    assign shift_acs[p] = (acs_dpsk | ~shared[p]) ? 10'd0 : move_pick;

    always_ff @(posedge clk) begin
      if (acs_valid) begin
        shift[p] <= shift_acs[p];
      end
    end
  end

  // LOOP GAINS
  // kp and ki hold for a whole block, so they are decoded one-hot and each
  // bit of a shifted error is one AND-OR of the error's bits.
  logic [7:0] kp_hot;
  logic [7:0] ki_hot;

  assign kp_hot = 8'(1) << kp;
  assign ki_hot = 8'(1) << ki;

  // rnd(eps, n) = (eps + 2^(n-1)) >>> n is (eps >>> n) plus bit n - 1 of eps,
  // so the rounding enters the adders as a carry.
  function automatic logic [9:0] shift_right(input logic [9:0] value, input logic [7:0] hot);
    logic [16:0] extended;
    logic [9:0]  result;
    extended = {{7{value[9]}}, value};
    result   = 10'd0;
    for (int n = 0; n < 8; n++) begin
      result = result | (extended[n +: 10] & {10{hot[n]}});
    end
    return result;
  endfunction

  function automatic logic round_bit(input logic [9:0] value, input logic [7:0] hot);
    logic result;
    result = 1'b0;
    for (int n = 1; n < 8; n++) begin
      result = result | (value[n-1] & hot[n]);
    end
    return result;
  endfunction

  // Frequency steps of the clamped errors +63 and -64 with their rounding.
  // They depend on ki alone, so an error out of range adds a word that is
  // known before the error.
  logic [10:0] step_ki_high;
  logic [10:0] step_ki_low;

  assign step_ki_high = 11'($signed(shift_right(10'h03F, ki_hot))) + 11'(round_bit(10'h03F, ki_hot));
  assign step_ki_low  = 11'($signed(shift_right(10'h3C0, ki_hot))) + 11'(round_bit(10'h3C0, ki_hot));

  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam logic [2:0] STATE = 3'(s);

    // A GFSK step takes the state only from these two predecessors, so only
    // they carry the shift
    function automatic logic gfsk_pred(input int p);
      return (3'(p) & 3'd3) == STATE[2:1];
    endfunction

    logic [9:0] beta_acs;
    logic [9:0] phase_acs;
    logic [9:0] phase;

    assign beta_acs  = acs_dpsk ? 10'd0 : (STATE[0] ? 10'(hphase) : 10'd0 - 10'(hphase));
    assign phase_acs = phi_acs - beta_acs - (acs_dpsk ? {STATE, 7'd0} : 10'd0);

    // phase - delta + 1 by predecessor, registered with the phase, so that
    // the error is one sum of two picked words
    logic [7:0][9:0] phase_by_pred;

    // A shared GFSK predecessor takes the moved phase that the winner's
    // class picks; every other predecessor the phase less its offset
    logic [7:0][9:0] phase_by_pred_acs;

    for (genvar p = 0; p < 8; p++) begin : g_pred
      localparam int ONES      = (p & 1) + ((p >> 1) & 1) + ((p >> 2) & 1);
      localparam bit GFSK_PRED = ((p & 3) == (s >> 1));

      logic [9:0] phase_plain;

      assign phase_plain = phase_acs - delta_acs[STATE - 3'(p)] + 10'd1;

      if (GFSK_PRED) begin : g_gfsk
        logic [3:0][9:0] moved_term;  // [winner's class]
        logic [9:0]      phase_pick_moved;

        for (genvar c = 0; c < 4; c++) begin : g_class
          assign moved_term[c] = phase_moved[s & 1][ONES - c + 3] & {10{winner_class[c]}};
        end

        assign phase_pick_moved = moved_term[0] | moved_term[1] | moved_term[2] | moved_term[3];

        assign phase_by_pred_acs[p] = (acs_dpsk | ~shared[p]) ? phase_plain : phase_pick_moved;
      end else begin : g_other
        assign phase_by_pred_acs[p] = phase_plain;
      end
    end

    always_ff @(posedge clk) begin
      if (acs_valid) begin
        phase         <= phase_acs;
        phase_by_pred <= phase_by_pred_acs;
      end
    end

    // PICK
    // eps = (phase - delta + 1) + ~theta_omega of the predecessor's tracker.
    // No decision at all, after a step without a winner, leaves phase.
    logic [9:0] advance_source;
    logic [9:0] omega_source;
    logic [9:0] advance_omega_source;
    logic [9:0] phase_pick;
    logic [9:0] advance_n_pick;
    logic [9:0] epsilon;

    always_comb begin
      advance_source       = 10'd0;
      omega_source         = 10'd0;
      advance_omega_source = 10'd0;
      for (int j = 0; j < TRACKERS; j++) begin
        if (source[s][j]) begin
          advance_source       = advance_source | advance[j];
          omega_source         = omega_source | omega[j];
          advance_omega_source = advance_omega_source | advance_omega[j];
        end
      end
      phase_pick     = phase & {10{dec[s] == 8'd0}};
      advance_n_pick = 10'd0;
      for (int p = 0; p < 8; p++) begin
        if (dec[s][p]) begin
          phase_pick = phase_pick | phase_by_pred[p];
        end
      end
      for (int j = 0; j < TRACKERS; j++) begin
        if (source[s][j]) begin
          advance_n_pick = advance_n_pick | advance_n[j];
        end
      end
    end

    assign epsilon = phase_pick + advance_n_pick;

    logic       round_kp;
    logic [9:0] step_kp;
    logic [9:0] shift_pick;
    logic [9:0] beta;
    logic [9:0] theta_step;

    assign step_kp  = shift_right(epsilon, kp_hot);
    assign round_kp = round_bit(epsilon, kp_hot);

    always_comb begin
      shift_pick = 10'd0;
      for (int p = 0; p < 8; p++) begin
        if (dec[s][p] && gfsk_pred(p)) begin
          shift_pick = shift_pick | shift[p];
        end
      end
    end

    assign beta       = (upd_dpsk ? 10'd0 : (STATE[0] ? 10'(hphase) : 10'd0 - 10'(hphase))) + shift_pick;
    assign theta_step = advance_source + beta + step_kp + 10'(round_kp);

    // FREQUENCY CLAMP
    // The frequency takes the error only up to half the 8DPSK symbol
    // spacing, so that the large errors of acquisition and of the first
    // payload steps do not drive it to a false lock. The sums are formed for
    // an error in range and for each limit, whose step is known ahead, and
    // the range test only picks among them, beside the adders.
    logic       in_range;
    logic       range_high;
    logic       range_low;
    logic [9:0] step_ki_in;
    logic       round_ki_in;

    assign in_range    = (epsilon[9:6] == {4{epsilon[9]}});
    assign range_high  = ~in_range & ~epsilon[9];
    assign range_low   = ~in_range & epsilon[9];
    assign step_ki_in  = shift_right(epsilon, ki_hot);
    assign round_ki_in = round_bit(epsilon, ki_hot);

    logic [2:0][10:0] omega_sum;     // [in range, high, low]
    logic [2:0][9:0]  advance_free;  // theta + omega without the omega clamp
    logic [9:0]       advance_high;  // theta + 511
    logic [9:0]       advance_low;   // theta - 512

    assign omega_sum[0]    = 11'($signed(omega_source)) + 11'($signed(step_ki_in)) + 11'(round_ki_in);
    assign omega_sum[1]    = 11'($signed(omega_source)) + step_ki_high;
    assign omega_sum[2]    = 11'($signed(omega_source)) + step_ki_low;
    assign advance_free[0] = advance_omega_source + beta + step_kp + 10'(round_kp) + step_ki_in + 10'(round_ki_in);
    assign advance_free[1] = advance_omega_source + beta + step_kp + 10'(round_kp) + step_ki_high[9:0];
    assign advance_free[2] = advance_omega_source + beta + step_kp + 10'(round_kp) + step_ki_low[9:0];
    assign advance_high    = advance_source + beta + 10'd511 + step_kp + 10'(round_kp);
    assign advance_low     = advance_source + beta + 10'd512 + step_kp + 10'(round_kp);

    logic [2:0]  range_pick;
    logic [10:0] omega_picked;
    logic [9:0]  omega_step;

    assign range_pick   = {range_low, range_high, in_range};
    assign omega_picked = (omega_sum[0] & {11{range_pick[0]}}) | (omega_sum[1] & {11{range_pick[1]}})
                        | (omega_sum[2] & {11{range_pick[2]}});

    always_comb begin
      if (omega_picked[10] != omega_picked[9]) begin
        omega_step = {omega_picked[10], {9{~omega_picked[10]}}};
      end else begin
        omega_step = omega_picked[9:0];
      end
    end

    assign theta_state[s] = theta_step;
    assign omega_state[s] = omega_step;

    // An AND-OR pick keeps the five adders apart in synthesis
    logic [2:0] free;
    logic       clamp_high;
    logic       clamp_low;

    for (genvar r = 0; r < 3; r++) begin : g_range
      assign free[r] = range_pick[r] & (omega_sum[r][10] == omega_sum[r][9]);
    end

    assign clamp_high = |(range_pick & {~omega_sum[2][10] & omega_sum[2][9], ~omega_sum[1][10] & omega_sum[1][9],
                                        ~omega_sum[0][10] & omega_sum[0][9]});
    assign clamp_low  = |(range_pick & {omega_sum[2][10] & ~omega_sum[2][9], omega_sum[1][10] & ~omega_sum[1][9],
                                        omega_sum[0][10] & ~omega_sum[0][9]});

    assign advance_state[s] = (advance_free[0] & {10{free[0]}}) | (advance_free[1] & {10{free[1]}})
                            | (advance_free[2] & {10{free[2]}}) | (advance_high & {10{clamp_high}})
                            | (advance_low & {10{clamp_low}});
  end

  // TRACKER REGISTERS
  // AND-OR, so that synthesis keeps the state updates apart and the pick,
  // which is known early, comes only at the end. Between blocks the sum
  // follows the loaded trackers; that choice is folded into the pick of the
  // sum, so that the update ends in one AND-OR.
  logic [TRACKERS-1:0][9:0] theta_next;
  logic [TRACKERS-1:0][9:0] omega_next;
  logic [TRACKERS-1:0][9:0] advance_load;

  for (genvar j = 0; j < TRACKERS; j++) begin : g_next
    logic [7:0] states;
    logic [7:0] states_valid;
    logic [9:0] advance_loaded;

    assign states         = pick[j];
    assign states_valid   = pick[j] & {8{upd_valid}};
    assign advance_loaded = theta[j] + omega[j];

    always_comb begin
      theta_next[j]   = 10'd0;
      omega_next[j]   = 10'd0;
      advance_load[j] = advance_loaded & {10{~upd_valid}};
      for (int s = 0; s < 8; s++) begin
        theta_next[j]   = theta_next[j] | (theta_state[s] & {10{states[s]}});
        omega_next[j]   = omega_next[j] | (omega_state[s] & {10{states[s]}});
        advance_load[j] = advance_load[j] | (advance_state[s] & {10{states_valid[s]}});
      end
    end
  end

  for (genvar j = 0; j < TRACKERS; j++) begin : g_tracker
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        theta[j] <= 10'd0;
        omega[j] <= 10'd0;
      end else if (upd_valid) begin
        theta[j] <= theta_next[j];
        omega[j] <= omega_next[j];
      end else begin
        theta[j] <= (theta[j] & ~load_mask[20*j +: 10]) | (load_data[20*j +: 10] & load_mask[20*j +: 10]);
        omega[j] <= (omega[j] & ~load_mask[20*j+10 +: 10]) | (load_data[20*j+10 +: 10] & load_mask[20*j+10 +: 10]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        advance[j]   <= 10'd0;
        advance_n[j] <= 10'h3FF;
      end else begin
        advance[j]   <= advance_load[j];
        advance_n[j] <= ~advance_load[j];
      end
    end
  end

endmodule
