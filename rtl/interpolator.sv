// Sample reads, cubic Farrow interpolation, symbol timing loop and CORDIC phase extraction.
module interpolator (
  input  logic        clk,
  input  logic        rst_sync_n,

  // JOB CONTROL
  input  logic        read_start,      // slot cycle 0 of a live channel slot
  input  logic [6:0]  read_slot,
  input  logic [4:0]  read_ring,
  input  logic        step_start,      // first interpolation step of the job
  input  logic        complete_prev,   // block k-1, sampled with step_start
  input  logic        complete_cur,    // block k
  input  logic        complete_next,   // block k+1
  input  logic [11:0] tau_start,       // sampled with step_start
  input  logic [2:0]  kt,              // sampled with the first timing error

  // SAMPLE BUFFER
  output logic        sb_rd_en,
  output logic [6:0]  sb_rd_slot,
  output logic [5:0]  sb_rd_symbol,
  input  logic [31:0] sb_rd_data,

  // PHASE
  input  logic [2:0]  phi_index,
  output logic [9:0]  phi,

  // TIMING OF THE LAST BLOCK
  output logic [11:0] tau_final
);

  // READ PATTERN
  // Bit c set: a read is requested in job cycle c + 1. The 18 reads follow the
  // two-steps-in-three-cycles pace of the interpolator, so that the window of
  // four words always holds the three words of the next step.
  localparam logic [31:0] READ_PATTERN = 32'b0000_0000_1111_0110_1101_1011_0110_1111;

  logic       read_busy;
  logic [4:0] read_count;
  logic [4:0] read_count_now;
  logic       read_active;
  logic [5:0] symbol_first;
  logic [5:0] symbol_next;
  logic [5:0] symbol_now;
  logic       read_issue;

  logic [5:0] symbol_after_first;
  logic [5:0] symbol_after_next;

  // The first read of a job is always issued, so read_start only picks
  assign read_active        = read_start | read_busy;
  assign read_count_now     = read_start ? 5'd0 : read_count;
  assign read_issue         = read_start | (read_busy & READ_PATTERN[read_count]);
  assign symbol_now         = read_start ? symbol_first : symbol_next;
  assign symbol_after_first = (symbol_first == 6'd37) ? 6'd0 : symbol_first + 6'd1;
  assign symbol_after_next  = (symbol_next == 6'd37) ? 6'd0 : symbol_next + 6'd1;

  // First word of block k is symbol 16k - 1, at 2 * (8r mod 19) - 1 in the ring
  always_comb begin
    case (read_ring)
      5'd0:    symbol_first = 6'd37;
      5'd1:    symbol_first = 6'd15;
      5'd2:    symbol_first = 6'd31;
      5'd3:    symbol_first = 6'd9;
      5'd4:    symbol_first = 6'd25;
      5'd5:    symbol_first = 6'd3;
      5'd6:    symbol_first = 6'd19;
      5'd7:    symbol_first = 6'd35;
      5'd8:    symbol_first = 6'd13;
      5'd9:    symbol_first = 6'd29;
      5'd10:   symbol_first = 6'd7;
      5'd11:   symbol_first = 6'd23;
      5'd12:   symbol_first = 6'd1;
      5'd13:   symbol_first = 6'd17;
      5'd14:   symbol_first = 6'd33;
      5'd15:   symbol_first = 6'd11;
      5'd16:   symbol_first = 6'd27;
      5'd17:   symbol_first = 6'd5;
      default: symbol_first = 6'd21;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_busy    <= 1'b0;
      read_count   <= 5'd0;
      symbol_next  <= 6'd0;
      sb_rd_en     <= 1'b0;
      sb_rd_slot   <= 7'd0;
      sb_rd_symbol <= 6'd0;
    end else begin
      read_busy  <= read_active & (read_count_now != 5'd23);
      read_count <= read_count_now + 5'd1;
      sb_rd_en   <= read_issue;
      if (read_start) begin
        sb_rd_slot <= read_slot;
      end
      if (read_issue) begin
        sb_rd_symbol <= symbol_now;
        symbol_next  <= read_start ? symbol_after_first : symbol_after_next;
      end
    end
  end

  // SAMPLE WINDOW
  logic [2:0]       read_valid;      // read data valid three cycles after the request
  logic [3:0][31:0] window;          // window[0] is the newest word

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], sb_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      window <= {window[2:0], sb_rd_data};
    end
  end

  // STEP ISSUE
  // Two steps in every three cycles, 16 steps in 23 cycles.
  logic       step_busy;
  logic [1:0] step_phase;
  logic [3:0] step_count;
  logic       step_active;
  logic [1:0] step_phase_now;
  logic [3:0] step_m;
  logic       step_issue;
  logic       complete_prev_q;
  logic       complete_cur_q;
  logic       complete_next_q;
  logic       complete_prev_now;
  logic       complete_cur_now;
  logic       complete_next_now;

  assign step_active    = step_start | step_busy;
  assign step_phase_now = step_start ? 2'd0 : step_phase;
  assign step_m         = step_start ? 4'd0 : step_count;
  assign step_issue     = step_active & (step_phase_now != 2'd2);

  assign complete_prev_now = step_start ? complete_prev : complete_prev_q;
  assign complete_cur_now  = step_start ? complete_cur : complete_cur_q;
  assign complete_next_now = step_start ? complete_next : complete_next_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      step_busy       <= 1'b0;
      step_phase      <= 2'd0;
      step_count      <= 4'd0;
      complete_prev_q <= 1'b0;
      complete_cur_q  <= 1'b0;
      complete_next_q <= 1'b0;
    end else begin
      step_busy  <= step_active & ~(step_issue & (step_m == 4'd15));
      step_phase <= (step_phase_now == 2'd2) ? 2'd0 : step_phase_now + 2'd1;
      if (step_issue) begin
        step_count <= step_m + 4'd1;
      end
      if (step_start) begin
        complete_prev_q <= complete_prev;
        complete_cur_q  <= complete_cur;
        complete_next_q <= complete_next;
      end
    end
  end

  // WORD SELECT AND ZERO RULE
  // Step 14 finds word 17 in the window, and step 15 also finds the first word
  // of the next slot when that slot started right after this one.
  logic [5:0]  read_start_delay;
  logic        lead;                 // lead and the zero flags serve the assertion below
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic [31:0] word_a;               // symbol t - 1
  logic [31:0] word_b;               // symbol t
  logic [31:0] word_c;               // symbol t + 1

  assign lead   = (step_m == 4'd14) | ((step_m == 4'd15) & read_start_delay[4]);
  assign zero_a = (step_m == 4'd0) ? ~complete_prev_now : ~complete_cur_now;
  assign zero_b = ~complete_cur_now;
  assign zero_c = (step_m == 4'd15) ? ~complete_next_now : ~complete_cur_now;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_start_delay <= 6'd0;
    end else begin
      read_start_delay <= {read_start_delay[4:0], read_start};
    end
  end

  // The selects and the issue of the Farrow terms are registered a cycle
  // ahead, so that the sample path starts at local flops. step_start follows
  // read_start by exactly seven cycles, and the completeness inputs hold from
  // job cycle 4 to 27, so those of the first step are taken a cycle early.
  logic       ahead_start;
  logic       ahead_active;
  logic [1:0] ahead_phase;
  logic [3:0] ahead_m;
  logic       ahead_prev;
  logic       ahead_cur;
  logic       ahead_next;
  logic       start_q;               // read by the assertion alone
  logic       issue_q;
  logic       lead_q;
  logic       zero_a_q;
  logic       zero_b_q;
  logic       zero_c_q;

  assign ahead_start  = read_start_delay[5];
  assign ahead_active = ahead_start | (step_active & ~(step_issue & (step_m == 4'd15)));
  assign ahead_phase  = ahead_start ? 2'd0 : ((step_phase_now == 2'd2) ? 2'd0 : step_phase_now + 2'd1);
  assign ahead_m      = ahead_start ? 4'd0 : (step_issue ? step_m + 4'd1 : step_count);
  assign ahead_prev   = ahead_start ? complete_prev : complete_prev_now;
  assign ahead_cur    = ahead_start ? complete_cur : complete_cur_now;
  assign ahead_next   = ahead_start ? complete_next : complete_next_now;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_q  <= 1'b0;
      issue_q  <= 1'b0;
      lead_q   <= 1'b0;
      zero_a_q <= 1'b0;
      zero_b_q <= 1'b0;
      zero_c_q <= 1'b0;
    end else begin
      start_q  <= ahead_start;
      issue_q  <= ahead_active & (ahead_phase != 2'd2);
      lead_q   <= (ahead_m == 4'd14) | ((ahead_m == 4'd15) & read_start_delay[3]);
      zero_a_q <= (ahead_m == 4'd0) ? ~ahead_prev : ~ahead_cur;
      zero_b_q <= ~ahead_cur;
      zero_c_q <= (ahead_m == 4'd15) ? ~ahead_next : ~ahead_cur;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (start_q == step_start);
      assert (issue_q == step_issue);
      if (step_issue) begin
        assert (lead_q == lead && zero_a_q == zero_a && zero_b_q == zero_b && zero_c_q == zero_c);
      end
    end
  end

  assign word_a = zero_a_q ? 32'd0 : (lead_q ? window[3] : window[2]);
  assign word_b = zero_b_q ? 32'd0 : (lead_q ? window[2] : window[1]);
  assign word_c = zero_c_q ? 32'd0 : (lead_q ? window[1] : window[0]);

  // PIPELINE CONTROL
  // p0 forms the Farrow terms, s1 to s3 evaluate the filter, s4 the timing error
  // and the first CORDIC stage, c1 to c4 the rest of the CORDIC.
  logic       s1_valid;
  logic [3:0] s1_m;
  logic       s2_valid;
  logic       s3_valid;
  logic       s4_valid;
  logic [3:0] s4_m;
  logic       c1_valid;
  logic       c2_valid;
  logic       c3_valid;
  logic       c4_valid;
  logic       tail_valid;
  logic [3:0] tail_m;
  logic [3:0] s2_m;
  logic [3:0] s3_m;
  logic [3:0] c1_m;
  logic [3:0] c2_m;
  logic [3:0] c3_m;
  logic [3:0] c4_m;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      s3_valid   <= 1'b0;
      s4_valid   <= 1'b0;
      c1_valid   <= 1'b0;
      c2_valid   <= 1'b0;
      c3_valid   <= 1'b0;
      c4_valid   <= 1'b0;
      tail_valid <= 1'b0;
      s1_m       <= 4'd0;
      s2_m       <= 4'd0;
      s3_m       <= 4'd0;
      s4_m       <= 4'd0;
      c1_m       <= 4'd0;
      c2_m       <= 4'd0;
      c3_m       <= 4'd0;
      c4_m       <= 4'd0;
      tail_m     <= 4'd0;
    end else begin
      s1_valid   <= step_issue;
      s2_valid   <= s1_valid;
      s3_valid   <= s2_valid;
      s4_valid   <= s3_valid;
      c1_valid   <= s4_valid;
      c2_valid   <= c1_valid;
      c3_valid   <= c2_valid;
      c4_valid   <= c3_valid;
      tail_valid <= s4_valid & (s4_m >= 4'd13);
      s1_m       <= step_m;
      s2_m       <= s1_m;
      s3_m       <= s2_m;
      s4_m       <= s3_m;
      c1_m       <= s4_m;
      c2_m       <= c1_m;
      c3_m       <= c2_m;
      c4_m       <= c3_m;
      tail_m     <= s4_m;
    end
  end

  // TIMING ACCUMULATOR
  // Step m uses tau_start plus the updates of steps 0 to m - 3. The update of
  // step m - 3 leaves s4 one or two cycles before step m enters s1, and the
  // single dtau register still holds it then.
  logic        [11:0] tau_acc;
  logic signed [6:0]  dtau;
  logic        [11:0] tau_step;
  logic        [11:0] tail_base;
  logic        [11:0] tail_sum;
  logic        [11:0] tau_start_q;

  function automatic logic [11:0] tau_add(input logic [11:0] base, input logic signed [6:0] delta);
    logic signed [13:0] sum;
    sum = $signed({2'b00, base}) + 14'(delta);
    if (sum < 0) begin
      return 12'd0;
    end else if (sum > 14'sd4095) begin
      return 12'd4095;
    end
    return sum[11:0];
  endfunction

  // Step update in carry-select form: the low five bits and the update give
  // the carry into the sample offset and fraction (-2 to 2). The carry picks
  // one of seven upper parts (five sums and the two clamps), and with it the
  // filter selects of that part, which are all formed from tau_acc before
  // dtau arrives.
  logic              tau_fixed;       // steps 0 to 2 take no update
  logic        [6:0] tau_high;
  logic        [6:0] base_high;
  logic signed [7:0] low_sum;
  logic        [4:0] carry;           // one-hot -2 to 2
  logic              high_zero2;
  logic              high_zero1;
  logic              high_max1;
  logic              high_max2;
  logic        [6:0] choice;          // one-hot: carry -2 to 2, clamp low, clamp high
  logic [6:0][6:0]   high_option;
  logic [6:0][15:0]  low_option;      // select_low of each upper part
  logic [6:0][15:0]  high_select;     // select_high of each upper part
  logic        [6:0] high_next;
  logic        [4:0] low_next;
  logic       [15:0] select_low;      // one-hot {d, M[2:0]}
  logic       [15:0] select_high;     // one-hot {d, M[5:3]}

  assign tau_fixed  = (s1_m < 4'd3);
  assign tau_high   = tau_acc[11:5];
  assign base_high  = (s1_m == 4'd0) ? tau_start_q[11:5] : tau_high;
  assign high_zero2 = (tau_acc[11:6] == 6'd0);
  assign high_zero1 = (tau_high == 7'd0);
  assign high_max1  = (tau_high == 7'd127);
  assign high_max2  = (tau_acc[11:6] == 6'd63);

  assign high_option[0] = tau_high - 7'd2;
  assign high_option[1] = tau_high - 7'd1;
  assign high_option[2] = base_high;
  assign high_option[3] = tau_high + 7'd1;
  assign high_option[4] = tau_high + 7'd2;
  assign high_option[5] = 7'd0;
  assign high_option[6] = 7'd127;

  for (genvar k = 0; k < 7; k++) begin : g_option
    assign low_option[k]  = 16'(1) << {high_option[k][6], high_option[k][2:0]};
    assign high_select[k] = 16'(1) << {high_option[k][6], high_option[k][5:3]};
  end

  assign low_sum  = $signed({3'b000, tau_acc[4:0]}) + 8'(dtau);
  assign carry[0] = (low_sum[7:5] == 3'b110);
  assign carry[1] = (low_sum[7:5] == 3'b111);
  assign carry[2] = (low_sum[7:5] == 3'b000);
  assign carry[3] = (low_sum[7:5] == 3'b001);
  assign carry[4] = (low_sum[7:5] == 3'b010);

  assign choice[0] = ~tau_fixed & carry[0] & ~high_zero2;
  assign choice[1] = ~tau_fixed & carry[1] & ~high_zero1;
  assign choice[2] = tau_fixed | carry[2];
  assign choice[3] = ~tau_fixed & carry[3] & ~high_max1;
  assign choice[4] = ~tau_fixed & carry[4] & ~high_max2;
  assign choice[5] = ~tau_fixed & ((carry[0] & high_zero2) | (carry[1] & high_zero1));
  assign choice[6] = ~tau_fixed & ((carry[3] & high_max1) | (carry[4] & high_max2));

  // AND-OR picks keep the candidates apart in synthesis
  always_comb begin
    high_next   = 7'd0;
    select_low  = 16'd0;
    select_high = 16'd0;
    for (int k = 0; k < 7; k++) begin
      high_next   = high_next | (high_option[k] & {7{choice[k]}});
      select_low  = select_low | (low_option[k] & {16{choice[k]}});
      select_high = select_high | (high_select[k] & {16{choice[k]}});
    end
  end

  always_comb begin
    if (tau_fixed) begin
      low_next = (s1_m == 4'd0) ? tau_start_q[4:0] : tau_acc[4:0];
    end else if (choice[5]) begin
      low_next = 5'd0;
    end else if (choice[6]) begin
      low_next = 5'd31;
    end else begin
      low_next = low_sum[4:0];
    end
  end

  assign tau_step  = {high_next, low_next};
  assign tail_base = (tail_m == 4'd13) ? tau_acc : tau_final;
  assign tail_sum  = tau_add(tail_base, dtau);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tau_start_q <= 12'd0;
      tau_acc     <= 12'd0;
      tau_final   <= 12'd0;
    end else begin
      if (step_start) begin
        tau_start_q <= tau_start;
      end
      if (s1_valid) begin
        tau_acc <= tau_step;
      end
      if (tail_valid) begin
        tau_final <= tail_sum;
      end
    end
  end

  logic       s1_d;
  logic [5:0] s1_mu;
  logic [5:0] s2_mu;
  logic [5:0] s3_mu;

  assign s1_d  = tau_step[11];
  assign s1_mu = tau_step[10:5];

  always_ff @(posedge clk) begin
    s2_mu <= s1_mu;
    s3_mu <= s2_mu;
  end

  // Multiples 0 to 7 of a term
  function automatic logic [7:0][16:0] odd_multiples(input logic signed [16:0] x);
    logic signed [16:0] x3;
    logic signed [16:0] x5;
    logic signed [16:0] x7;
    x3 = x + (x <<< 1);
    x5 = x + (x <<< 2);
    x7 = (x <<< 3) - x;
    return {x7, x3 <<< 1, x5, x <<< 2, x3, x <<< 1, x, 17'd0};
  endfunction

  // AND-OR pick of one multiple, so that synthesis keeps the adders apart
  function automatic logic [16:0] pick_multiple(input logic [15:0][16:0] multiples, input logic [15:0] one_hot);
    logic [16:0] value;
    value = 17'd0;
    for (int n = 0; n < 16; n++) begin
      value = value | (multiples[n] & {17{one_hot[n]}});
    end
    return value;
  endfunction

  // FARROW FILTER, I AND Q
  for (genvar part = 0; part < 2; part++) begin : g_part
    // p0: both sample offsets, since d is known only in s1
    logic signed [7:0] a_odd;
    logic signed [7:0] b_even;
    logic signed [7:0] b_odd;
    logic signed [7:0] c_even;
    logic signed [7:0] c_odd;

    assign a_odd  = word_a[16 + 8 * part +: 8];
    assign b_even = word_b[8 * part +: 8];
    assign b_odd  = word_b[16 + 8 * part +: 8];
    assign c_even = word_c[8 * part +: 8];
    assign c_odd  = word_c[16 + 8 * part +: 8];

    for (genvar offset = 0; offset < 2; offset++) begin : g_offset
      logic signed [11:0] xm1;
      logic signed [11:0] x0;
      logic signed [11:0] x1;
      logic signed [11:0] x2;
      logic signed [11:0] v1;
      logic signed [11:0] v2;
      logic signed [11:0] v3;
      logic signed [8:0]  v1_q;
      logic signed [11:0] v2_q;
      logic signed [10:0] v3_q;
      logic signed [12:0] v3x3_q;
      logic signed [7:0]  x0_q;

      if (offset == 0) begin : g_even
        assign xm1 = 12'(a_odd);
        assign x0  = 12'(b_even);
        assign x1  = 12'(b_odd);
        assign x2  = 12'(c_even);
      end else begin : g_odd
        assign xm1 = 12'(b_even);
        assign x0  = 12'(b_odd);
        assign x1  = 12'(c_even);
        assign x2  = 12'(c_odd);
      end

      // Differences as rows of carry-save sums, a subtrahend as its inverse
      // plus one in the constant row
      logic signed [13:0] v3x3;      // 3 V3 as one sum of the samples rather than after V3

      assign v1 = x1 - xm1;

      carry_save_sum #(.ROWS(6), .WIDTH(12)) u_v2 (
        .rows ({xm1 << 1, ~(x0 << 2), ~x0, x1 << 2, ~x2, 12'd3}),
        .sum  (v2)
      );

      carry_save_sum #(.ROWS(7), .WIDTH(12)) u_v3 (
        .rows ({x0, ~xm1, x0 << 1, ~x1, ~(x1 << 1), x2, 12'd3}),
        .sum  (v3)
      );

      carry_save_sum #(.ROWS(9), .WIDTH(14)) u_v3x3 (
        .rows ({14'(x0), 14'(x0) << 3, ~14'(x1), ~(14'(x1) << 3), 14'(x2), 14'(x2) << 1, ~14'(xm1), ~(14'(xm1) << 1), 14'd4}),
        .sum  (v3x3)
      );

      always_ff @(posedge clk) begin
        if (issue_q) begin
          v1_q   <= v1[8:0];
          v2_q   <= v2;
          v3_q   <= v3[10:0];
          v3x3_q <= v3x3[12:0];
          x0_q   <= x0[7:0];
        end
      end
    end

    // s1: t1 + V2 and d1 + 2 V2
    // The fraction arrives late, so both products are built from multiples of
    // V3 and 3 V3 formed meanwhile for both sample offsets, picked by the two
    // halves of M: x * M = x * M[2:0] + 8 * x * M[5:3].
    logic [15:0][16:0] u_multiple;   // {offset, factor}: V3 times 0 to 7
    logic [15:0][16:0] e_multiple;   // 3 V3 times 0 to 7

    for (genvar offset = 0; offset < 2; offset++) begin : g_multiple
      logic signed [16:0] v3;
      logic signed [16:0] v3x3;

      assign v3   = 17'(g_offset[offset].v3_q);
      assign v3x3 = 17'(g_offset[offset].v3x3_q);

      assign u_multiple[8*offset +: 8] = odd_multiples(v3);
      assign e_multiple[8*offset +: 8] = odd_multiples(v3x3);
    end

    logic signed [16:0] u_low;
    logic signed [16:0] u_high;
    logic signed [16:0] e_low;
    logic signed [16:0] e_high;
    logic signed [11:0] v2_sel;
    logic signed [18:0] s1_u_sum;
    logic signed [19:0] s1_e_sum;
    logic signed [12:0] s2_u;
    logic signed [13:0] s2_e;
    logic signed [8:0]  s2_v1;
    logic signed [7:0]  s2_x0;

    assign u_low    = pick_multiple(u_multiple, select_low);
    assign u_high   = pick_multiple(u_multiple, select_high);
    assign e_low    = pick_multiple(e_multiple, select_low);
    assign e_high   = pick_multiple(e_multiple, select_high);
    assign v2_sel   = s1_d ? g_offset[1].v2_q : g_offset[0].v2_q;

    carry_save_sum #(.ROWS(3), .WIDTH(19)) u_s1_u (
      .rows ({19'(u_low), 19'(u_high) << 3, 19'(v2_sel) << 6}),
      .sum  (s1_u_sum)
    );

    carry_save_sum #(.ROWS(3), .WIDTH(20)) u_s1_e (
      .rows ({20'(e_low), 20'(e_high) << 3, 20'(v2_sel) << 7}),
      .sum  (s1_e_sum)
    );

    always_ff @(posedge clk) begin
      s2_u  <= s1_u_sum[18:6];
      s2_e  <= s1_e_sum[19:6];
      s2_v1 <= s1_d ? g_offset[1].v1_q : g_offset[0].v1_q;
      s2_x0 <= s1_d ? g_offset[1].x0_q : g_offset[0].x0_q;
    end

    // s2: t2 + V1 and the derivative
    logic signed [18:0] s2_w_sum;
    logic signed [20:0] s2_d_sum;
    logic signed [14:0] s2_d_full;
    logic signed [12:0] s3_w;
    logic signed [7:0]  s3_x0;
    logic signed [10:0] s3_d;

    // Products as rows of a carry-save sum, one row per bit of the fraction
    logic [6:0][18:0] s2_w_rows;
    logic [6:0][20:0] s2_d_rows;

    for (genvar j = 0; j < 6; j++) begin : g_s2_row
      assign s2_w_rows[j] = s2_mu[j] ? 19'(s2_u) << j : 19'd0;
      assign s2_d_rows[j] = s2_mu[j] ? 21'(s2_e) << j : 21'd0;
    end

    assign s2_w_rows[6] = 19'(s2_v1) << 6;
    assign s2_d_rows[6] = 21'(s2_v1) << 6;

    carry_save_sum #(.ROWS(7), .WIDTH(19)) u_s2_w (
      .rows (s2_w_rows),
      .sum  (s2_w_sum)
    );

    carry_save_sum #(.ROWS(7), .WIDTH(21)) u_s2_d (
      .rows (s2_d_rows),
      .sum  (s2_d_sum)
    );

    assign s2_d_full = s2_d_sum[20:6];

    always_ff @(posedge clk) begin
      s3_w  <= s2_w_sum[18:6];
      s3_x0 <= s2_x0;
      if (s2_d_full[14] & ~(&s2_d_full[13:10])) begin
        s3_d <= -11'sd1024;
      end else if (~s2_d_full[14] & (|s2_d_full[13:10])) begin
        s3_d <= 11'sd1023;
      end else begin
        s3_d <= s2_d_full[10:0];
      end
    end

    // s3: t3 + 2 x0, the interpolant
    logic signed [19:0] s3_y_sum;
    logic signed [13:0] s3_y_full;
    logic signed [9:0]  s4_y;
    logic signed [10:0] s4_d;

    logic [6:0][19:0] s3_y_rows;

    for (genvar j = 0; j < 6; j++) begin : g_s3_row
      assign s3_y_rows[j] = s3_mu[j] ? 20'(s3_w) << j : 20'd0;
    end

    assign s3_y_rows[6] = 20'(s3_x0) << 7;

    carry_save_sum #(.ROWS(7), .WIDTH(20)) u_s3_y (
      .rows (s3_y_rows),
      .sum  (s3_y_sum)
    );

    assign s3_y_full = s3_y_sum[19:6];

    always_ff @(posedge clk) begin
      if (s3_y_full[13] & ~(&s3_y_full[12:9])) begin
        s4_y <= -10'sd512;
      end else if (~s3_y_full[13] & (|s3_y_full[12:9])) begin
        s4_y <= 10'sd511;
      end else begin
        s4_y <= s3_y_full[9:0];
      end
      s4_d <= s3_d;
    end
  end

  // TIMING ERROR
  logic        [2:0]  kt_q;
  logic signed [9:0]  y_i;
  logic signed [9:0]  y_q;
  logic signed [10:0] d_i;
  logic signed [10:0] d_q;
  logic signed [21:0] error_half;      // e + 2^(7 + kt)
  logic signed [21:0] error_shifted;
  logic        [2:0]  kt_now;

  assign y_i           = g_part[0].s4_y;
  assign y_q           = g_part[1].s4_y;
  assign d_i           = g_part[0].s4_d;
  assign d_q           = g_part[1].s4_d;
  // Both products as rows of one carry-save sum. The rows of the sign bits of
  // d are inverted, and their two ones of the negation form the last row.
  // That row also carries the rounding half 2^(7 + kt) in its free bits, so
  // the shift rounds with no adder of its own. |e| <= 2^20 leaves room for it.
  logic [22:0][21:0] error_rows;

  for (genvar j = 0; j < 10; j++) begin : g_error_row
    assign error_rows[j]      = d_i[j] ? 22'(y_i) << j : 22'd0;
    assign error_rows[11 + j] = d_q[j] ? 22'(y_q) << j : 22'd0;
  end

  assign error_rows[10] = d_i[10] ? ~(22'(y_i) << 10) : 22'd0;
  assign error_rows[21] = d_q[10] ? ~(22'(y_q) << 10) : 22'd0;
  assign error_rows[22] = 22'({d_i[10] & d_q[10], d_i[10] ^ d_q[10]}) | (22'd1 << (5'd7 + {2'b00, kt_now}));

  carry_save_sum #(.ROWS(23), .WIDTH(22)) u_error (
    .rows (error_rows),
    .sum  (error_half)
  );

  assign error_shifted = error_half >>> (5'd8 + {2'b00, kt_now});

  assign kt_now = (s4_valid & (s4_m == 4'd0)) ? kt : kt_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      kt_q <= 3'd0;
      dtau <= 7'sd0;
    end else begin
      if (s4_valid & (s4_m == 4'd0)) begin
        kt_q <= kt;
      end
      if (s4_valid) begin
        if (error_shifted[21] & ~(&error_shifted[20:6])) begin
          dtau <= -7'sd64;
        end else if (~error_shifted[21] & (|error_shifted[20:6])) begin
          dtau <= 7'sd63;
        end else begin
          dtau <= error_shifted[6:0];
        end
      end
    end
  end

  // CORDIC
  // State vectors are {z[11:0], y[13:0], x[13:0]}. Eight vectoring iterations,
  // two per stage after the pre-rotation.
  function automatic logic [11:0] angle(input int shift);
    case (shift)
      0:       return 12'd512;
      1:       return 12'd302;
      2:       return 12'd160;
      3:       return 12'd81;
      4:       return 12'd41;
      5:       return 12'd20;
      6:       return 12'd10;
      default: return 12'd5;
    endcase
  endfunction

  function automatic logic [39:0] cordic_iteration(input logic [39:0] state, input int shift);
    logic signed [13:0] x;
    logic signed [13:0] y;
    logic signed [13:0] x_shifted;
    logic signed [13:0] y_shifted;
    logic        [11:0] z;
    logic        [39:0] down;
    logic        [39:0] up;
    x         = state[13:0];
    y         = state[27:14];
    z         = state[39:28];
    x_shifted = x >>> shift;
    y_shifted = y >>> shift;
    down      = {z - angle(shift), y + x_shifted, x - y_shifted};
    up        = {z + angle(shift), y - x_shifted, x + y_shifted};
    // AND-OR pick, so that both directions are formed before the sign is known
    return (down & {40{y[13]}}) | (up & {40{~y[13]}});
  endfunction

  logic signed [13:0] pre_x;
  logic signed [13:0] pre_y;
  logic        [11:0] pre_z;
  logic        [39:0] c0_state;
  logic        [39:0] c1_state;
  logic        [39:0] c2_state;
  logic        [39:0] c3_state;
  logic        [39:0] c4_state;
  logic        [39:0] c1_next;
  logic        [39:0] c2_next;
  logic        [39:0] c3_next;
  logic        [39:0] c4_next;
  logic        [11:0] z_final;
  logic        [11:0] z_rounded;

  assign pre_x    = y_i[9] ? -(14'(y_i) <<< 2) : (14'(y_i) <<< 2);
  assign pre_y    = y_i[9] ? -(14'(y_q) <<< 2) : (14'(y_q) <<< 2);
  assign pre_z    = y_i[9] ? 12'd2048 : 12'd0;
  assign c0_state = cordic_iteration({pre_z, pre_y, pre_x}, 0);
  assign c1_next  = cordic_iteration(cordic_iteration(c1_state, 1), 2);
  assign c2_next  = cordic_iteration(cordic_iteration(c2_state, 3), 4);
  assign c3_next  = cordic_iteration(cordic_iteration(c3_state, 5), 6);
  assign c4_next  = cordic_iteration(c4_state, 7);
  assign z_final  = c4_next[39:28];
  assign z_rounded = z_final + 12'd2;

  always_ff @(posedge clk) begin
    c1_state <= c0_state;
    c2_state <= c1_next;
    c3_state <= c2_next;
    c4_state <= c3_next;
  end

  // PHASE BUFFER
  // Steps leave the CORDIC at two in three cycles and enter the branch metrics
  // at one per cycle, so eight entries by step index cover the difference.
  logic [7:0][9:0] phi_buffer;

  always_ff @(posedge clk) begin
    if (c4_valid) begin
      phi_buffer[c4_m[2:0]] <= z_rounded[11:2];
    end
  end

  assign phi = phi_buffer[phi_index];

endmodule

// Sum of rows through a carry-save tree and a carry-select adder.
module carry_save_sum #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16,
  parameter int BLOCK = 4
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum
);

  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (count_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();
  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  // CARRY-SAVE TREE
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = count_at(l);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (l == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = count_at(l - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a              = g_level[l-1].row[3*g];
        assign b              = g_level[l-1].row[3*g+1];
        assign c              = g_level[l-1].row[3*g+2];
        assign row[2*g]       = a ^ b ^ c;
        assign row[2*g+1]     = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign row[2*GROUPS+r] = g_level[l-1].row[3*GROUPS+r];
      end
    end
  end

  // CARRY-SELECT ADDER
  // AND-OR selects keep the two sums of a block apart in synthesis
  logic [WIDTH-1:0] left;
  logic [WIDTH-1:0] right;
  logic [BLOCKS:0]  carry;

  if (count_at(LEVELS) == 1) begin : g_single
    assign left  = g_level[LEVELS].row[0];
    assign right = '0;
  end else begin : g_pair
    assign left  = g_level[LEVELS].row[0];
    assign right = g_level[LEVELS].row[1];
  end

  assign carry[0] = 1'b0;

  for (genvar k = 0; k < BLOCKS; k++) begin : g_block
    localparam int LOW  = k * BLOCK;
    localparam int SIZE = (WIDTH - LOW < BLOCK) ? WIDTH - LOW : BLOCK;

    logic [SIZE:0] sum_0;
    logic [SIZE:0] sum_1;

    assign sum_0 = {1'b0, left[LOW +: SIZE]} + {1'b0, right[LOW +: SIZE]};
    assign sum_1 = {1'b0, left[LOW +: SIZE]} + {1'b0, right[LOW +: SIZE]} + (SIZE + 1)'(1);

    if (k == 0) begin : g_first
      assign sum[LOW +: SIZE] = sum_0[SIZE-1:0];
      assign carry[k+1]       = sum_0[SIZE];
    end else begin : g_next
      assign sum[LOW +: SIZE] = (sum_0[SIZE-1:0] & {SIZE{~carry[k]}}) | (sum_1[SIZE-1:0] & {SIZE{carry[k]}});
      assign carry[k+1]       = (sum_0[SIZE] & ~carry[k]) | (sum_1[SIZE] & carry[k]);
    end
  end

endmodule
