// Channel context macros, slot sequencing, configuration and marker merge, and the context clear.
module channel_context
  import mlsd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_sync_n,

  // SCHEDULER
  input  logic                      eng_run,
  input  logic [6:0]                eng_slot,
  input  logic [4:0]                eng_cycle,
  input  logic [4:0]                eng_ring,
  input  logic [15:0]               eng_index,
  input  logic                      eng_restart,
  input  logic                      eng_fresh,

  // INPUT SIDE
  input  logic [79:0]               in_complete,
  input  logic                      cfg_valid,
  input  logic [6:0]                cfg_channel,
  input  logic [32:0]               cfg_data,
  input  logic                      mk_valid,
  input  logic [6:0]                mk_channel,
  input  logic [3:0]                mk_offset,
  input  logic [7:0]                mk_timing,
  input  logic [11:0]               mk_freq,
  output logic                      ctx_busy,

  // INTERPOLATOR
  output logic                      read_start,
  output logic [6:0]                read_slot,
  output logic [4:0]                read_ring,
  output logic                      step_start,
  output logic                      complete_prev,
  output logic                      complete_cur,
  output logic                      complete_next,
  output logic [11:0]               tau_start,
  output logic [2:0]                kt,
  input  logic [11:0]               tau_final,

  // BACK END STEP CONTROL
  output logic                      bm_valid,
  output logic [3:0]                bm_m,
  output logic [1:0]                bm_l,
  output logic                      bm_dpsk,
  output logic                      acs_valid,
  output logic [1:0]                acs_l,
  output logic                      acs_dpsk,
  output logic                      upd_valid,
  output logic [3:0]                upd_m,
  output logic                      upd_dpsk,

  // CHANNEL PARAMETERS OF THE BACK END
  output logic [7:0]                hphase,
  output logic [5:0][9:0]           hphase_times,
  output logic [1:0]                isi,
  output logic                      dqpsk,
  output logic [2:0]                kp,
  output logic [2:0]                ki,
  output logic [4:0]                decided_g,
  output logic [1:0]                decided_rate,
  output logic [6:0]                block_channel,
  output logic [15:0]               block_index,
  output logic                      block_flag,

  // LIVE STATE
  input  logic [7:0][9:0]           pm,
  input  logic [2:0]                winner,
  output logic [79:0]               pm_load_mask,
  output logic [79:0]               pm_load_data,
  output logic                      winner_load,
  output logic [2:0]                winner_load_data,
  input  logic [5:0][2:0]           followed,
  output logic [5:0][2:0]           followed_load_data,
  input  logic [TRACKERS-1:0][9:0]  theta,
  input  logic [TRACKERS-1:0][9:0]  omega,
  output logic [159:0]              track_load_mask,
  output logic [159:0]              track_load_data,
  input  logic [7:0][47:0]          registers,
  output logic [383:0]              surv_load_mask,
  output logic [383:0]              surv_load_data
);

  localparam logic [32:0] RESET_PARAMETERS = {12'd126, 3'd4, 3'd6, 3'd2, 2'd0, 2'd0, 8'd164};
  localparam int          LAST_TAP         = 46;

  // LOCAL SLOT
  // The slot and its decodes are formed here a cycle ahead from the
  // scheduler's outputs, so that eng_slot drives only this logic and the
  // slot-dependent paths start at local flops. A running engine advances the
  // slot after cycle 23, and a stopped one restarts at slot 0, so slot equals
  // eng_slot whenever eng_run is high.
  logic [6:0] slot_ahead;
  logic [6:0] slot;
  logic       slot_last;             // slot 79
  logic       slot_tail;             // slot 78 or 79
  logic [8:0] slot_base;             // first context word of the slot
  logic [9:0] slot_group;            // one-hot slot / 8, selects in_complete
  logic [7:0] slot_member;           // one-hot slot mod 8

  always_comb begin
    if (!eng_run) begin
      slot_ahead = 7'd0;
    end else if (eng_cycle != 5'(SLOT_CYCLES - 1)) begin
      slot_ahead = eng_slot;
    end else if (eng_slot == 7'(SLOTS - 1)) begin
      slot_ahead = 7'd0;
    end else begin
      slot_ahead = eng_slot + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot      <= 7'd0;
      slot_last <= 1'b0;
      slot_tail <= 1'b0;
      slot_base <= 9'd0;
    end else begin
      slot      <= slot_ahead;
      slot_last <= (slot_ahead == 7'(SLOTS - 1));
      slot_tail <= (slot_ahead >= 7'(SLOTS - 2));
      slot_base <= 9'(slot_ahead) * 9'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_group  <= 10'd1;
      slot_member <= 8'd1;
    end else begin
      slot_group  <= 10'd1 << slot_ahead[6:3];
      slot_member <= 8'd1 << slot_ahead[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n && eng_run) begin
      assert (slot == eng_slot);
    end
  end

  // JOB TIMELINE
  // A job is one channel slot. job_tap[n] is high n cycles after the job
  // started, for every job in flight, so the tail of a slot finishes on its own
  // timeline when the engine stops.
  logic [LAST_TAP:0] job_tap;
  logic [LAST_TAP:1] job_line;

  assign job_tap = {job_line, eng_run & (eng_cycle == 5'd0) & ~slot_last};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      job_line <= '0;
    end else begin
      job_line <= job_tap[LAST_TAP-1:0];
    end
  end

  // MACRO PORTS
  // Index 0 survivor, 1 metric, 2 tracker, 3 parameter.
  logic [3:0]       a_men;
  logic [3:0][8:0]  a_addr;
  logic [3:0][31:0] a_din;
  logic [3:0]       b_men;
  logic [3:0][8:0]  b_addr;
  logic [3:0][31:0] b_dout;
  logic [3:0][31:0] read_data;       // capture flops beside the macro pins

  sram_2p u_ram_survivor (
    .a_clk  (clk),
    .a_men  (a_men[0]),
    .a_wen  (a_men[0]),
    .a_ren  (1'b0),
    .a_addr (a_addr[0]),
    .a_din  (a_din[0]),
    .a_dout (),
    .b_clk  (clk),
    .b_men  (b_men[0]),
    .b_wen  (1'b0),
    .b_ren  (b_men[0]),
    .b_addr (b_addr[0]),
    .b_din  (32'd0),
    .b_dout (b_dout[0])
  );

  sram_2p u_ram_metric (
    .a_clk  (clk),
    .a_men  (a_men[1]),
    .a_wen  (a_men[1]),
    .a_ren  (1'b0),
    .a_addr (a_addr[1]),
    .a_din  (a_din[1]),
    .a_dout (),
    .b_clk  (clk),
    .b_men  (b_men[1]),
    .b_wen  (1'b0),
    .b_ren  (b_men[1]),
    .b_addr (b_addr[1]),
    .b_din  (32'd0),
    .b_dout (b_dout[1])
  );

  sram_2p u_ram_tracker (
    .a_clk  (clk),
    .a_men  (a_men[2]),
    .a_wen  (a_men[2]),
    .a_ren  (1'b0),
    .a_addr (a_addr[2]),
    .a_din  (a_din[2]),
    .a_dout (),
    .b_clk  (clk),
    .b_men  (b_men[2]),
    .b_wen  (1'b0),
    .b_ren  (b_men[2]),
    .b_addr (b_addr[2]),
    .b_din  (32'd0),
    .b_dout (b_dout[2])
  );

  sram_2p u_ram_parameter (
    .a_clk  (clk),
    .a_men  (a_men[3]),
    .a_wen  (a_men[3]),
    .a_ren  (1'b0),
    .a_addr (a_addr[3]),
    .a_din  (a_din[3]),
    .a_dout (),
    .b_clk  (clk),
    .b_men  (b_men[3]),
    .b_wen  (1'b0),
    .b_ren  (b_men[3]),
    .b_addr (b_addr[3]),
    .b_din  (32'd0),
    .b_dout (b_dout[3])
  );

  always_ff @(posedge clk) begin
    read_data <= b_dout;
  end

  // PREFETCH REGISTER
  // Filled from the first slot cycles: the packet word and tau arrive in cycle
  // 3, the parameter words in cycles 4 and 5.
  logic [6:0]  prefetch_slot;
  logic [8:0]  prefetch_base;
  logic [15:0] prefetch_index;
  logic        prefetch_current;      // a job of the channel started since the last restart
  logic        prefetch_fresh;
  logic        prefetch_next;
  logic        prefetch_prev;
  logic        prefetch_cur;
  logic        prefetch_inpkt;
  logic [12:0] prefetch_cnt;
  logic [4:0]  prefetch_g_last;
  logic [1:0]  prefetch_rate_last;
  logic [11:0] prefetch_tau;
  logic [17:0] prefetch_followed;  // states of trackers 1 to 6
  logic [32:0] prefetch_parameters;
  logic        prefetch_marker;
  logic [23:0] prefetch_marker_data;  // {freq, timing, offset}

  logic        complete_slot;
  logic        current_slot;

  always_comb begin
    complete_slot = 1'b0;
    for (int n = 0; n < SLOTS; n++) begin
      complete_slot = complete_slot | (in_complete[n] & slot_group[n / 8] & slot_member[n % 8]);
    end
  end

  // CURRENT CONTEXTS
  // A channel's bit is cleared by every restart and set when a job of the
  // channel starts. The stored completeness counts only while it is set, so it
  // never passes to a block of another alignment, however many restarts come
  // between two jobs.
  logic [CHANNELS-1:0] channel_current;

  always_comb begin
    current_slot = 1'b0;
    for (int n = 0; n < CHANNELS; n++) begin
      current_slot = current_slot | (channel_current[n] & slot_group[n / 8] & slot_member[n % 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || eng_restart) begin
      channel_current <= '0;
    end else if (job_tap[0]) begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (slot_group[n / 8] && slot_member[n % 8]) begin
          channel_current[n] <= 1'b1;
        end
      end
    end
  end

  logic        marker_take;
  logic [23:0] marker_taken;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      prefetch_slot        <= 7'd0;
      prefetch_base        <= 9'd0;
      prefetch_index       <= 16'd0;
      prefetch_current     <= 1'b0;
      prefetch_fresh       <= 1'b0;
      prefetch_next        <= 1'b0;
      prefetch_prev        <= 1'b0;
      prefetch_cur         <= 1'b0;
      prefetch_inpkt       <= 1'b0;
      prefetch_cnt         <= 13'd0;
      prefetch_g_last      <= 5'd0;
      prefetch_rate_last   <= 2'd0;
      prefetch_tau         <= 12'd0;
      prefetch_followed    <= '0;
      prefetch_parameters  <= RESET_PARAMETERS;
      prefetch_marker      <= 1'b0;
      prefetch_marker_data <= 24'd0;
    end else begin
      if (job_tap[0]) begin
        prefetch_slot        <= slot;
        prefetch_base        <= slot_base;
        prefetch_index       <= eng_index;
        prefetch_current     <= current_slot;
        prefetch_fresh       <= eng_fresh;
        prefetch_next        <= complete_slot;
        prefetch_marker      <= marker_take;
        prefetch_marker_data <= marker_taken;
      end
      if (job_tap[3]) begin
        prefetch_inpkt     <= read_data[3][0];
        prefetch_cnt       <= read_data[3][13:1];
        prefetch_g_last    <= read_data[3][18:14];
        prefetch_rate_last <= read_data[3][20:19];
        prefetch_prev      <= read_data[3][21] & prefetch_current;
        prefetch_cur       <= read_data[3][22] & prefetch_current;
        prefetch_tau       <= read_data[2][11:0];
        prefetch_followed  <= read_data[2][29:12];
      end
      if (job_tap[4]) begin
        prefetch_parameters[31:0] <= read_data[3];
      end
      if (job_tap[5]) begin
        prefetch_parameters[32] <= read_data[3][0];
      end
    end
  end

  assign read_start    = job_tap[0];
  assign read_slot     = slot;
  assign read_ring     = eng_ring;
  assign step_start    = job_tap[7];
  assign complete_prev = prefetch_prev;
  assign complete_cur  = prefetch_cur;
  assign complete_next = prefetch_next;
  assign tau_start     = prefetch_tau;
  assign kt            = prefetch_parameters[20:18];

  // BACK END JOB
  // Taken over from the prefetch register in cycle 22, held through the stores.
  logic [13:0] gfsk_room;
  logic [4:0]  gfsk_steps;
  logic [9:0]  h1;
  logic [9:0]  h2;
  logic [9:0]  h3;

  assign gfsk_room  = {2'b00, prefetch_parameters[32:21]} - {prefetch_cnt[12], prefetch_cnt};
  assign h1         = {2'b00, prefetch_parameters[7:0]};
  assign h2         = h1 << 1;
  assign h3         = h1 + h2;

  always_comb begin
    if (!prefetch_inpkt || !((prefetch_parameters[11:10] == RATE_DQPSK) || (prefetch_parameters[11:10] == RATE_8DPSK))) begin
      gfsk_steps = 5'd16;
    end else if (gfsk_room[13]) begin
      gfsk_steps = 5'd0;
    end else if (gfsk_room > 14'd16) begin
      gfsk_steps = 5'd16;
    end else begin
      gfsk_steps = gfsk_room[4:0];
    end
  end

  logic [6:0]  job_slot;
  logic [8:0]  job_base;
  logic [15:0] job_index;
  logic        job_flag;
  logic        job_cur;
  logic        job_next;
  logic        job_inpkt;
  logic [12:0] job_cnt;
  logic [4:0]  job_g;
  logic [32:0] job_parameters;
  logic        job_marker;
  logic [23:0] job_marker_data;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      job_slot        <= 7'd0;
      job_base        <= 9'd0;
      job_index       <= 16'd0;
      job_flag        <= 1'b0;
      job_cur         <= 1'b0;
      job_next        <= 1'b0;
      job_inpkt       <= 1'b0;
      job_cnt         <= 13'd0;
      job_g           <= 5'd0;
      job_parameters  <= RESET_PARAMETERS;
      job_marker      <= 1'b0;
      job_marker_data <= 24'd0;
      decided_g       <= 5'd0;
      decided_rate    <= 2'd0;
      hphase_times    <= '0;
    end else if (job_tap[22]) begin
      job_slot        <= prefetch_slot;
      job_base        <= prefetch_base;
      job_index       <= prefetch_index - 16'd1;
      job_flag        <= prefetch_fresh | ~(prefetch_prev & prefetch_cur & prefetch_next);
      job_cur         <= prefetch_cur;
      job_next        <= prefetch_next;
      job_inpkt       <= prefetch_inpkt;
      job_cnt         <= prefetch_cnt;
      job_g           <= gfsk_steps;
      job_parameters  <= prefetch_parameters;
      job_marker      <= prefetch_marker;
      job_marker_data <= prefetch_marker_data;
      decided_g       <= prefetch_g_last;
      decided_rate    <= prefetch_rate_last;
      hphase_times    <= {10'd0 - h3, 10'd0 - h2, 10'd0 - h1, h3, h2, h1};
    end
  end

  assign hphase        = job_parameters[7:0];
  assign isi           = job_parameters[9:8];
  assign dqpsk         = (job_parameters[11:10] == RATE_DQPSK);
  assign kp            = job_parameters[14:12];
  assign ki            = job_parameters[17:15];
  assign block_channel = job_slot;
  assign block_index   = job_index;
  assign block_flag    = job_flag;

  // STEP SEQUENCE
  // Branch metrics of step m in cycle 23 + m, ACS in 24 + m, trackers,
  // survivors and decision in 25 + m. The step controls leave flops.
  logic       step_next_valid;
  logic [3:0] step_next;
  logic [3:0] acs_m;

  assign step_next_valid = job_tap[22] | (bm_valid & (bm_m != 4'd15));
  assign step_next       = job_tap[22] ? 4'd0 : bm_m + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bm_valid  <= 1'b0;
      bm_m      <= 4'd0;
      bm_l      <= 2'd1;
      bm_dpsk   <= 1'b0;
      acs_valid <= 1'b0;
      acs_l     <= 2'd1;
      acs_dpsk  <= 1'b0;
      acs_m     <= 4'd0;
      upd_valid <= 1'b0;
      upd_m     <= 4'd0;
      upd_dpsk  <= 1'b0;
    end else begin
      bm_valid  <= step_next_valid;
      bm_m      <= step_next;
      bm_l      <= (step_next == 4'd0) ? 2'd1 : ((step_next == 4'd1) ? 2'd2 : 2'd3);
      bm_dpsk   <= ({1'b0, step_next} >= (job_tap[22] ? gfsk_steps : job_g));
      acs_valid <= bm_valid;
      acs_l     <= bm_l;
      acs_dpsk  <= bm_dpsk;
      acs_m     <= bm_m;
      upd_valid <= acs_valid;
      upd_m     <= acs_m;
      upd_dpsk  <= acs_dpsk;
    end
  end

  // MARKERS
  // Two entries: a marker of slot s waits from its beat to slot s of the
  // engine, while one of slot s + 1 may arrive. A restart drops both, so
  // that markers of an interrupted frame are never taken.
  logic [1:0]       marker_valid;
  logic [1:0][6:0]  marker_channel;
  logic [1:0][23:0] marker_data;
  logic [1:0]       marker_live;
  logic [1:0]       marker_same;
  logic [1:0]       marker_hit;
  logic [1:0]       marker_write;

  for (genvar e = 0; e < 2; e++) begin : g_marker
    assign marker_live[e] = marker_valid[e];
    assign marker_same[e] = marker_live[e] & (marker_channel[e] == mk_channel);
    assign marker_hit[e]  = job_tap[0] & marker_live[e] & (marker_channel[e] == slot);
  end

  always_comb begin
    marker_write = 2'b00;
    if (mk_valid) begin
      if (marker_same[0]) begin
        marker_write = 2'b01;
      end else if (marker_same[1]) begin
        marker_write = 2'b10;
      end else if (!marker_live[0] || marker_hit[0]) begin
        marker_write = 2'b01;
      end else begin
        marker_write = 2'b10;
      end
    end
  end

  assign marker_take  = |marker_hit;
  assign marker_taken = marker_hit[1] ? marker_data[1] : marker_data[0];

  for (genvar e = 0; e < 2; e++) begin : g_marker_entry
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        marker_valid[e]   <= 1'b0;
        marker_channel[e] <= 7'd0;
        marker_data[e]    <= 24'd0;
      end else if (eng_restart) begin
        marker_valid[e]   <= 1'b0;
      end else if (marker_write[e]) begin
        marker_valid[e]   <= 1'b1;
        marker_channel[e] <= mk_channel;
        marker_data[e]    <= {mk_freq, mk_timing, mk_offset};
      end else if (marker_hit[e]) begin
        marker_valid[e] <= 1'b0;
      end
    end
  end

  // CONFIGURATION
  // Beats wait in a queue and are written into words 0 and 1 of the parameter
  // macro from cycle 3 of engine slot 78, once channel 78 has read its
  // parameters, to the end of slot 79, or whenever the engine is stopped, in
  // the cycles that the stores leave free. Slot 79 alone is too short for a
  // full queue in the frame after a late restart. Each entry holds the
  // channel's first context word rather than the channel, and the head is
  // one-hot, so that the write takes no multiplier and no wide binary select.
  logic [7:0][40:0] config_queue;    // {first word / 2, data}
  logic [7:0]       config_head;     // one-hot
  logic [2:0]       config_tail;
  logic [3:0]       config_count;
  logic             config_word;
  logic             config_window;
  logic             config_write;
  logic [40:0]      config_entry;
  logic [8:0]       config_base;

  always_comb begin
    config_entry = 41'd0;
    for (int n = 0; n < 8; n++) begin
      config_entry = config_entry | (config_queue[n] & {41{config_head[n]}});
    end
  end

  assign config_window = ~eng_run | (slot_tail & ~(|job_tap[2:0]));
  assign config_write  = ~ctx_busy & config_window & (config_count != 4'd0) & ~(|job_tap[44:41]);
  assign config_base   = 9'(cfg_channel) * 9'd6;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      config_head  <= 8'd1;
      config_tail  <= 3'd0;
      config_count <= 4'd0;
      config_word  <= 1'b0;
    end else begin
      if (cfg_valid & (config_count != 4'd8)) begin
        config_tail <= config_tail + 3'd1;
      end
      if (config_write) begin
        config_word <= ~config_word;
        if (config_word) begin
          config_head <= {config_head[6:0], config_head[7]};
        end
      end
      config_count <= config_count + 4'(cfg_valid & (config_count != 4'd8)) - 4'(config_write & config_word);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid & (config_count != 4'd8)) begin
      config_queue[config_tail] <= {config_base[8:1], cfg_data};
    end
  end

  // CONTEXT CLEAR
  logic [8:0] clear_address;
  logic [2:0] clear_word;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ctx_busy      <= 1'b1;
      clear_address <= 9'd0;
      clear_word    <= 3'd0;
    end else if (ctx_busy) begin
      clear_address <= clear_address + 9'd1;
      clear_word    <= (clear_word == 3'd5) ? 3'd0 : clear_word + 3'd1;
      if (clear_address == 9'd479) begin
        ctx_busy <= 1'b0;
      end
    end
  end

  // STORE DATA
  // Block k - 1 is stored in cycles 41 to 46 with the pending marker merged,
  // so that block k starts from it.
  logic [9:0]              marker_omega;
  logic [11:0]             tau_store;
  logic [79:0]             pm_store;
  logic [2:0]              winner_store;
  logic [17:0]             followed_store;
  logic [159:0]            tracker_store;
  logic [13:0]             cnt_sum;
  logic [12:0]             cnt_store;
  logic [31:0]             packet_store;

  assign marker_omega = job_marker_data[23:14];
  assign tau_store    = job_marker ? {job_marker_data[11:4], 4'd0} : tau_final;
  assign pm_store     = job_marker ? 80'd0 : pm;
  assign winner_store = job_marker ? 3'd0 : winner;
  assign followed_store = job_marker ? 18'd0 : followed;
  assign cnt_sum      = 14'($signed(job_cnt)) + 14'sd16;

  always_comb begin
    tracker_store = 160'd0;
    for (int j = 0; j < TRACKERS; j++) begin
      tracker_store[20*j +: 20] = job_marker ? {marker_omega, 10'd0} : {omega[j], theta[j]};
    end
  end

  always_comb begin
    if (job_marker) begin
      cnt_store = 13'd0 - 13'(job_marker_data[3:0]);
    end else if ($signed(cnt_sum) > 14'sd4095) begin
      cnt_store = 13'd4095;
    end else begin
      cnt_store = cnt_sum[12:0];
    end
  end

  assign packet_store = {9'd0, job_next, job_cur, job_parameters[11:10], job_g, cnt_store, job_inpkt | job_marker};

  logic [3:0][191:0] store_vector;

  assign store_vector[0] = registers[3:0];
  assign store_vector[1] = {13'd0, winner_store, registers[5:4], pm_store};
  assign store_vector[2] = {tracker_store, 2'd0, followed_store, tau_store};
  assign store_vector[3] = {registers[7:6], packet_store, 64'd0};

  // Word order of the stores
  // Each macro has its own copy of the store cycles, to split the fanout of the
  // job timeline over the four write ports. The copies differ in polarity and
  // reset, so that synthesis does not merge them with job_line or each other.
  logic [5:0]       store_cycle;     // one-hot, cycles 41 to 46
  logic [5:0]       store_cycle_n1;  // macro 1, inverted
  logic [5:0]       store_cycle_2;   // macro 2, no reset
  logic [5:0]       store_cycle_n3;  // macro 3, inverted, no reset
  logic [3:0][5:0]  store_word;      // one-hot word per macro
  logic [3:0][31:0] store_data;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      store_cycle_n1 <= 6'b111111;
    end else begin
      store_cycle_n1 <= ~job_tap[45:40];
    end
  end

  always_ff @(posedge clk) begin
    store_cycle_2  <= job_tap[45:40];
    store_cycle_n3 <= ~job_tap[45:40];
  end

  assign store_cycle   = job_tap[46:41];
  assign store_word[0] = store_cycle;
  assign store_word[1] = ~store_cycle_n1;
  assign store_word[2] = {store_cycle_2[4:0], store_cycle_2[5]};
  assign store_word[3] = {~store_cycle_n3[2:0], ~store_cycle_n3[3], 2'b00};

  for (genvar r = 0; r < 4; r++) begin : g_store
    always_comb begin
      store_data[r] = 32'd0;
      for (int w = 0; w < 6; w++) begin
        if (store_word[r][w]) begin
          store_data[r] = store_data[r] | store_vector[r][32*w +: 32];
        end
      end
    end
  end

  function automatic logic [2:0] encode6(input logic [5:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int w = 0; w < 6; w++) begin
      if (one_hot[w]) begin
        index = index | 3'(w);
      end
    end
    return index;
  endfunction

  // PORT A: CLEAR, STORES, CONFIGURATION
  logic [31:0] clear_parameter_word;

  always_comb begin
    case (clear_word)
      3'd0:    clear_parameter_word = RESET_PARAMETERS[31:0];
      3'd1:    clear_parameter_word = {31'd0, RESET_PARAMETERS[32]};
      default: clear_parameter_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      a_men  <= 4'd0;
      a_addr <= '0;
      a_din  <= '0;
    end else if (ctx_busy) begin
      a_men     <= 4'b1111;
      a_addr    <= {4{clear_address}};
      a_din[0]  <= 32'd0;
      a_din[1]  <= 32'd0;
      a_din[2]  <= 32'd0;
      a_din[3]  <= clear_parameter_word;
    end else begin
      for (int r = 0; r < 4; r++) begin
        a_men[r]  <= |store_word[r];
        a_addr[r] <= job_base + 9'(encode6(store_word[r]));
        a_din[r]  <= store_data[r];
      end
      if (config_write) begin
        a_men[3]  <= 1'b1;
        a_addr[3] <= {config_entry[40:33], config_word};
        a_din[3]  <= config_word ? {31'd0, config_entry[32]} : config_entry[31:0];
      end
    end
  end

  // PORT B: LOADS
  // Slot cycle 0 reads the packet word and tau, cycles 1 and 2 the parameter
  // words, cycles 14 to 19 the words of the back end.
  logic [3:0][5:0] load_word;        // one-hot word per macro, back end loads

  assign load_word[0] = job_tap[19:14];
  assign load_word[1] = job_tap[19:14];
  assign load_word[2] = {job_tap[18:14], 1'b0};
  assign load_word[3] = {job_tap[16:14], 3'b000};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      b_men  <= 4'd0;
      b_addr <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        b_men[r]  <= |load_word[r];
        b_addr[r] <= prefetch_base + 9'(encode6(load_word[r]));
      end
      if (job_tap[0]) begin
        b_men[2]  <= 1'b1;
        b_addr[2] <= slot_base;
        b_men[3]  <= 1'b1;
        b_addr[3] <= slot_base + 9'd2;
      end
      if (job_tap[1] | job_tap[2]) begin
        b_men[3]  <= 1'b1;
        b_addr[3] <= prefetch_base + 9'(job_tap[2]);
      end
    end
  end

  // LOADS INTO THE LIVE REGISTERS
  // Word w of a macro read in cycle c is in the capture flops in cycle c + 3.
  logic [3:0][191:0] load_vector;
  logic [3:0][191:0] load_mask;

  for (genvar r = 0; r < 4; r++) begin : g_load
    logic [5:0] word_ready;

    assign word_ready     = (r == 0 || r == 1) ? job_tap[22:17] : ((r == 2) ? {job_tap[21:17], 1'b0} : {job_tap[19:17], 3'b000});
    assign load_vector[r] = {6{read_data[r]}};

    for (genvar w = 0; w < 6; w++) begin : g_word
      assign load_mask[r][32*w +: 32] = {32{word_ready[w]}};
    end
  end

  assign surv_load_data   = {load_vector[3][191:96], load_vector[1][175:80], load_vector[0]};
  assign surv_load_mask   = {load_mask[3][191:96], load_mask[1][175:80], load_mask[0]};
  assign pm_load_data     = load_vector[1][79:0];
  assign pm_load_mask     = load_mask[1][79:0];
  assign winner_load      = job_tap[22];
  assign winner_load_data = read_data[1][18:16];
  assign track_load_data  = load_vector[2][191:32];

  // The states of the trackers share the word of tau, which the prefetch
  // reads, and are loaded with the winner
  assign followed_load_data = prefetch_followed;
  assign track_load_mask  = load_mask[2][191:32];

endmodule
