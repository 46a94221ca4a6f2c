// Top level of the 79-channel coherent MLSD demodulator.
module mlsd
  import mlsd_pkg::*;
(
  input  logic        clk_adc,
  input  logic        clk_core,
  input  logic        clk_pkt,
  input  logic        clk_scan,
  input  logic        rst_adc_n,
  input  logic        rst_core_n,
  input  logic        rst_pkt_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [6:0]  s_axis_tdest,
  input  logic [23:0] s_axis_tuser,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [6:0]  m_axis_tdest,
  output logic [23:0] m_axis_tuser,
  output logic [15:0] scan_out
);

  // CLOCKS
  logic clk_adc_root;
  logic clk_core_root;
  logic clk_pkt_root;

  clock_mux u_clk_adc_mux (
    .clk_func  (clk_adc),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_adc_root)
  );

  clock_mux u_clk_core_mux (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_core_root)
  );

  clock_mux u_clk_pkt_mux (
    .clk_func  (clk_pkt),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_pkt_root)
  );

  // RESETS
  logic adc_rst_async_n;
  logic adc_rst_sync_n;
  logic core_rst_sync_adc_n;
  logic core_rst_sync_n;

  reset_sync u_rst_adc (
    .clk         (clk_adc_root),
    .rst_in_n    (rst_adc_n),
    .test_mode   (test_mode),
    .rst_async_n (adc_rst_async_n),
    .rst_sync_n  (adc_rst_sync_n)
  );

  // The core reset is taken on clk_adc, so it starts and ends on a clk_adc
  // edge and s_axis_tready can fall on the edge on which the core reset starts
  reset_sync u_rst_core_adc (
    .clk         (clk_adc_root),
    .rst_in_n    (rst_core_n),
    .test_mode   (test_mode),
    .rst_async_n (),
    .rst_sync_n  (core_rst_sync_adc_n)
  );

  assign core_rst_sync_n = core_rst_sync_adc_n;

  // INTERFACE NETS
  logic        ctx_busy;
  logic        in_frame_start;
  logic [79:0] in_complete;
  logic        cfg_valid;
  logic [6:0]  cfg_channel;
  logic [32:0] cfg_data;
  logic        mk_valid;
  logic [6:0]  mk_channel;
  logic [3:0]  mk_offset;
  logic [7:0]  mk_timing;
  logic [11:0] mk_freq;

  logic [4:0]  sched_in_ring;
  logic [4:0]  sched_next_ring;
  logic        sched_write_hold;
  logic        eng_run;
  logic [6:0]  eng_slot;
  logic [4:0]  eng_cycle;
  logic [4:0]  eng_ring;
  logic [15:0] eng_index;
  logic        eng_restart;
  logic        eng_fresh;

  logic        wr_en;
  logic [6:0]  wr_slot;
  logic [2:0]  wr_beat;
  logic [4:0]  wr_ring;
  logic [63:0] wr_data;
  logic        sb_rd_en;
  logic [6:0]  sb_rd_slot;
  logic [5:0]  sb_rd_symbol;
  logic [31:0] sb_rd_data;

  logic        blk_valid;
  logic [6:0]  blk_channel;
  logic [15:0] blk_index;
  logic [5:0]  blk_count;
  logic        blk_flag;
  logic [47:0] blk_bits;

  // INPUT
  axis_in u_in (
    .clk_adc          (clk_adc_root),
    .clk_core         (clk_core_root),
    .adc_rst_async_n  (adc_rst_async_n),
    .adc_rst_sync_n   (adc_rst_sync_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .ctx_busy         (ctx_busy),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tdest     (s_axis_tdest),
    .s_axis_tuser     (s_axis_tuser),
    .sched_in_ring    (sched_in_ring),
    .sched_next_ring  (sched_next_ring),
    .sched_write_hold (sched_write_hold),
    .wr_en            (wr_en),
    .wr_slot          (wr_slot),
    .wr_beat          (wr_beat),
    .wr_ring          (wr_ring),
    .wr_data          (wr_data),
    .in_complete      (in_complete),
    .in_frame_start   (in_frame_start),
    .cfg_valid        (cfg_valid),
    .cfg_channel      (cfg_channel),
    .cfg_data         (cfg_data),
    .mk_valid         (mk_valid),
    .mk_channel       (mk_channel),
    .mk_offset        (mk_offset),
    .mk_timing        (mk_timing),
    .mk_freq          (mk_freq)
  );

  sample_buffer u_sbuf (
    .clk_adc         (clk_adc_root),
    .clk_core        (clk_core_root),
    .adc_rst_sync_n  (adc_rst_sync_n),
    .core_rst_sync_n (core_rst_sync_n),
    .wr_en           (wr_en),
    .wr_slot         (wr_slot),
    .wr_beat         (wr_beat),
    .wr_ring         (wr_ring),
    .wr_data         (wr_data),
    .sb_rd_en        (sb_rd_en),
    .sb_rd_slot      (sb_rd_slot),
    .sb_rd_symbol    (sb_rd_symbol),
    .sb_rd_data      (sb_rd_data)
  );

  // SCHEDULE
  scheduler u_sched (
    .clk_core         (clk_core_root),
    .core_rst_sync_n  (core_rst_sync_n),
    .ctx_busy         (ctx_busy),
    .in_frame_start   (in_frame_start),
    .sched_in_ring    (sched_in_ring),
    .sched_next_ring  (sched_next_ring),
    .sched_write_hold (sched_write_hold),
    .eng_run          (eng_run),
    .eng_slot         (eng_slot),
    .eng_cycle        (eng_cycle),
    .eng_ring         (eng_ring),
    .eng_index        (eng_index),
    .eng_restart      (eng_restart),
    .eng_fresh        (eng_fresh)
  );

  // ENGINE
  logic                          read_start;
  logic [6:0]                    read_slot;
  logic [4:0]                    read_ring;
  logic                          step_start;
  logic                          complete_prev;
  logic                          complete_cur;
  logic                          complete_next;
  logic [11:0]                   tau_start;
  logic [2:0]                    kt;
  logic [11:0]                   tau_final;
  logic [9:0]                    phi;
  logic [9:0]                    phi_acs;

  logic                          bm_valid;
  logic [3:0]                    bm_m;
  logic [1:0]                    bm_l;
  logic                          bm_dpsk;
  logic                          acs_valid;
  logic [1:0]                    acs_l;
  logic                          acs_dpsk;
  logic                          upd_valid;
  logic [3:0]                    upd_m;
  logic                          upd_dpsk;

  logic [7:0]                    hphase;
  logic [5:0][9:0]               hphase_times;
  logic [1:0]                    isi;
  logic                          dqpsk;
  logic [2:0]                    kp;
  logic [2:0]                    ki;
  logic [4:0]                    decided_g;
  logic [1:0]                    decided_rate;
  logic [6:0]                    block_channel;
  logic [15:0]                   block_index;
  logic                          block_flag;

  logic [TRACKERS-1:0][9:0]      theta;
  logic [TRACKERS-1:0][9:0]      omega;
  logic [7:0][7:0][TRACKERS-1:0][4:0] branch;
  logic [7:0][9:0]               pm;
  logic [2:0]                    winner;
  logic [TRACKERS-1:0][7:0]      tracker_pick;
  logic [5:0][2:0]               followed;
  logic [7:0]                    shared;
  logic [3:0]                    winner_class;
  logic [5:0][2:0]               followed_load_data;
  logic [7:0][7:0]               dec;
  logic [7:0][TRACKERS-1:0]      source;
  logic [7:0][47:0]              registers;

  logic [79:0]                   pm_load_mask;
  logic [79:0]                   pm_load_data;
  logic                          winner_load;
  logic [2:0]                    winner_load_data;
  logic [159:0]                  track_load_mask;
  logic [159:0]                  track_load_data;
  logic [383:0]                  surv_load_mask;
  logic [383:0]                  surv_load_data;

  interpolator u_interp (
    .clk           (clk_core_root),
    .rst_sync_n    (core_rst_sync_n),
    .read_start    (read_start),
    .read_slot     (read_slot),
    .read_ring     (read_ring),
    .step_start    (step_start),
    .complete_prev (complete_prev),
    .complete_cur  (complete_cur),
    .complete_next (complete_next),
    .tau_start     (tau_start),
    .kt            (kt),
    .sb_rd_en      (sb_rd_en),
    .sb_rd_slot    (sb_rd_slot),
    .sb_rd_symbol  (sb_rd_symbol),
    .sb_rd_data    (sb_rd_data),
    .phi_index     (bm_m[2:0]),
    .phi           (phi),
    .tau_final     (tau_final)
  );

  tracker_bank u_track (
    .clk        (clk_core_root),
    .rst_sync_n (core_rst_sync_n),
    .acs_valid  (acs_valid),
    .acs_dpsk   (acs_dpsk),
    .upd_valid  (upd_valid),
    .upd_dpsk   (upd_dpsk),
    .hphase     (hphase),
    .isi        (isi),
    .kp         (kp),
    .ki         (ki),
    .phi_acs    (phi_acs),
    .dec        (dec),
    .source     (source),
    .pick       (tracker_pick),
    .shared     (shared),
    .winner_class (winner_class),
    .load_mask  (track_load_mask),
    .load_data  (track_load_data),
    .theta      (theta),
    .omega      (omega)
  );

  branch_metrics u_bmu (
    .clk          (clk_core_root),
    .rst_sync_n   (core_rst_sync_n),
    .bm_valid     (bm_valid),
    .bm_l         (bm_l),
    .bm_dpsk      (bm_dpsk),
    .isi          (isi),
    .hphase_times (hphase_times),
    .theta        (theta),
    .omega        (omega),
    .phi          (phi),
    .branch       (branch),
    .phi_acs      (phi_acs)
  );

  acs u_acs (
    .clk               (clk_core_root),
    .rst_sync_n        (core_rst_sync_n),
    .acs_valid         (acs_valid),
    .acs_l             (acs_l),
    .acs_dpsk          (acs_dpsk),
    .dqpsk             (dqpsk),
    .upd_valid         (upd_valid),
    .upd_dpsk          (upd_dpsk),
    .branch_by_tracker (branch),
    .pm_load_mask      (pm_load_mask),
    .pm_load_data      (pm_load_data),
    .winner_load       (winner_load),
    .winner_load_data  (winner_load_data),
    .followed_load_data (followed_load_data),
    .pm                (pm),
    .winner            (winner),
    .followed          (followed),
    .dec               (dec),
    .source            (source),
    .tracker_pick      (tracker_pick),
    .shared            (shared),
    .winner_class      (winner_class)
  );

  survivor u_surv (
    .clk           (clk_core_root),
    .rst_sync_n    (core_rst_sync_n),
    .upd_valid     (upd_valid),
    .upd_m         (upd_m),
    .upd_dpsk      (upd_dpsk),
    .dqpsk         (dqpsk),
    .dec           (dec),
    .winner        (winner),
    .load_mask     (surv_load_mask),
    .load_data     (surv_load_data),
    .registers     (registers),
    .decided_g     (decided_g),
    .decided_rate  (decided_rate),
    .block_channel (block_channel),
    .block_index   (block_index),
    .block_flag    (block_flag),
    .blk_valid     (blk_valid),
    .blk_channel   (blk_channel),
    .blk_index     (blk_index),
    .blk_count     (blk_count),
    .blk_flag      (blk_flag),
    .blk_bits      (blk_bits)
  );

  channel_context u_ctx (
    .clk              (clk_core_root),
    .rst_sync_n       (core_rst_sync_n),
    .eng_run          (eng_run),
    .eng_slot         (eng_slot),
    .eng_cycle        (eng_cycle),
    .eng_ring         (eng_ring),
    .eng_index        (eng_index),
    .eng_restart      (eng_restart),
    .eng_fresh        (eng_fresh),
    .in_complete      (in_complete),
    .cfg_valid        (cfg_valid),
    .cfg_channel      (cfg_channel),
    .cfg_data         (cfg_data),
    .mk_valid         (mk_valid),
    .mk_channel       (mk_channel),
    .mk_offset        (mk_offset),
    .mk_timing        (mk_timing),
    .mk_freq          (mk_freq),
    .ctx_busy         (ctx_busy),
    .read_start       (read_start),
    .read_slot        (read_slot),
    .read_ring        (read_ring),
    .step_start       (step_start),
    .complete_prev    (complete_prev),
    .complete_cur     (complete_cur),
    .complete_next    (complete_next),
    .tau_start        (tau_start),
    .kt               (kt),
    .tau_final        (tau_final),
    .bm_valid         (bm_valid),
    .bm_m             (bm_m),
    .bm_l             (bm_l),
    .bm_dpsk          (bm_dpsk),
    .acs_valid        (acs_valid),
    .acs_l            (acs_l),
    .acs_dpsk         (acs_dpsk),
    .upd_valid        (upd_valid),
    .upd_m            (upd_m),
    .upd_dpsk         (upd_dpsk),
    .hphase           (hphase),
    .hphase_times     (hphase_times),
    .isi              (isi),
    .dqpsk            (dqpsk),
    .kp               (kp),
    .ki               (ki),
    .decided_g        (decided_g),
    .decided_rate     (decided_rate),
    .block_channel    (block_channel),
    .block_index      (block_index),
    .block_flag       (block_flag),
    .pm               (pm),
    .winner           (winner),
    .pm_load_mask     (pm_load_mask),
    .pm_load_data     (pm_load_data),
    .winner_load      (winner_load),
    .winner_load_data (winner_load_data),
    .followed         (followed),
    .followed_load_data (followed_load_data),
    .theta            (theta),
    .omega            (omega),
    .track_load_mask  (track_load_mask),
    .track_load_data  (track_load_data),
    .registers        (registers),
    .surv_load_mask   (surv_load_mask),
    .surv_load_data   (surv_load_data)
  );

  // OUTPUT
  axis_out u_out (
    .clk_core        (clk_core_root),
    .clk_pkt         (clk_pkt_root),
    .core_rst_sync_n (core_rst_sync_n),
    .rst_core_n      (rst_core_n),
    .rst_pkt_n       (rst_pkt_n),
    .test_mode       (test_mode),
    .blk_valid       (blk_valid),
    .blk_channel     (blk_channel),
    .blk_index       (blk_index),
    .blk_count       (blk_count),
    .blk_flag        (blk_flag),
    .blk_bits        (blk_bits),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tdest    (m_axis_tdest),
    .m_axis_tuser    (m_axis_tuser)
  );

  // SCAN
  // The chains are stitched after placement, which connects scan_en,
  // scan_in and scan_out. Until then the outputs are tied low.
  assign scan_out = '0;

endmodule
