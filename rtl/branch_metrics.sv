// Branch metric terms of every tracker and hypothesis, one step ahead of the ACS.
module branch_metrics
  import mlsd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_sync_n,

  // STEP CONTROL
  input  logic                              bm_valid,
  input  logic [1:0]                        bm_l,          // L = min(m + 1, 3)
  input  logic                              bm_dpsk,
  input  logic [1:0]                        isi,
  input  logic [5:0][9:0]                   hphase_times,  // h, 2h, 3h, -h, -2h, -3h mod 1024

  // TRACKERS OF STEP t - L AND THE PHASE OF STEP t
  input  logic [TRACKERS-1:0][9:0]          theta,
  input  logic [TRACKERS-1:0][9:0]          omega,
  input  logic [9:0]                        phi,

  // err[9:4] per tracker and hypothesis: x = i on GFSK steps, x = dd on DPSK steps
  output logic [TRACKERS-1:0][7:0][5:0]     metric,
  output logic [9:0]                        phi_acs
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

  // HYPOTHESIS PHASES
  // GFSK: hphase times the sum of the signs of the L newest bits of x.
  logic [7:0][9:0] offset;

  for (genvar x = 0; x < 8; x++) begin : g_offset
    localparam logic [2:0] BITS = 3'(x);

    logic [1:0] ones;
    logic [9:0] gfsk_offset;

    always_comb begin
      case (bm_l)
        2'd1:    ones = {1'b0, BITS[0]};
        2'd2:    ones = 2'(BITS[0]) + 2'(BITS[1]);
        default: ones = 2'(BITS[0]) + 2'(BITS[1]) + 2'(BITS[2]);
      endcase
    end

    always_comb begin
      case ({bm_l, ones})
        {2'd1, 2'd0}: gfsk_offset = hphase_times[3];
        {2'd1, 2'd1}: gfsk_offset = hphase_times[0];
        {2'd2, 2'd0}: gfsk_offset = hphase_times[4];
        {2'd2, 2'd1}: gfsk_offset = 10'd0;
        {2'd2, 2'd2}: gfsk_offset = hphase_times[1];
        {2'd3, 2'd0}: gfsk_offset = hphase_times[5];
        {2'd3, 2'd1}: gfsk_offset = hphase_times[3];
        {2'd3, 2'd2}: gfsk_offset = hphase_times[0];
        default:      gfsk_offset = hphase_times[2];
      endcase
    end

    assign offset[x] = bm_dpsk ? delta_value(isi, BITS) : gfsk_offset;
  end

  // PHASE ERRORS
  // err = phi - theta - L * omega - offset, only bits 9:4 leave the unit.
  for (genvar j = 0; j < TRACKERS; j++) begin : g_tracker
    logic [9:0] omega_times;
    logic [9:0] psi;

    always_comb begin
      case (bm_l)
        2'd1:    omega_times = omega[j];
        2'd2:    omega_times = omega[j] << 1;
        default: omega_times = omega[j] + (omega[j] << 1);
      endcase
    end

    assign psi = theta[j] + omega_times;

    for (genvar x = 0; x < 8; x++) begin : g_hypothesis
      logic [9:0] error;

      assign error = phi - offset[x] - psi;

      always_ff @(posedge clk) begin
        if (bm_valid) begin
          metric[j][x] <= error[9:4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      phi_acs <= 10'd0;
    end else if (bm_valid) begin
      phi_acs <= phi;
    end
  end

endmodule
