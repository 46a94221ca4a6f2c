// Input port with frame lock, completeness, sample writes, markers and configuration.
module axis_in
  import mlsd_pkg::*;
(
  input  logic        clk_adc,
  input  logic        clk_core,
  input  logic        adc_rst_async_n,
  input  logic        adc_rst_sync_n,
  input  logic        core_rst_sync_n,   // released on a clk_adc edge
  input  logic        ctx_busy,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [6:0]  s_axis_tdest,
  input  logic [23:0] s_axis_tuser,

  input  logic [4:0]  sched_in_ring,
  input  logic [4:0]  sched_next_ring,
  input  logic        sched_write_hold,

  output logic        wr_en,
  output logic [6:0]  wr_slot,
  output logic [2:0]  wr_beat,
  output logic [4:0]  wr_ring,
  output logic [63:0] wr_data,

  output logic [79:0] in_complete,

  output logic        in_frame_start,
  output logic        cfg_valid,
  output logic [6:0]  cfg_channel,
  output logic [32:0] cfg_data,
  output logic        mk_valid,
  output logic [6:0]  mk_channel,
  output logic [3:0]  mk_offset,
  output logic [7:0]  mk_timing,
  output logic [11:0] mk_freq
);

  localparam logic [6:0] LAST_SLOT = 7'(SLOTS - 1);
  localparam logic [2:0] LAST_BEAT = 3'(SLOT_BEATS - 1);
  localparam logic [6:0] LAST_CHANNEL = 7'(CHANNELS - 1);

  // READY
  logic busy_adc;  // context clear seen on clk_adc

  always_ff @(posedge clk_adc) begin
    if (!core_rst_sync_n) begin
      busy_adc <= 1'b1;
    end else begin
      busy_adc <= ctx_busy;
    end
  end

  // adc_rst_async_n clears at once when rst_adc_n falls, and the core reset
  // term falls on the clk_adc edge on which the core reset starts
  assign s_axis_tready = adc_rst_async_n & core_rst_sync_n & ~busy_adc;

  // INPUT REGISTER
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [6:0]  beat_dest;
  logic [23:0] beat_user;

  always_ff @(posedge clk_adc) begin
    if (!adc_rst_sync_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk_adc) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
    beat_dest <= s_axis_tdest;
    beat_user <= s_axis_tuser;
  end

  // FRAME LOCK
  logic       locked;
  logic       position_valid;  // the frame position runs on once the input has locked
  logic [6:0] expect_slot;
  logic [2:0] expect_beat;
  logic       beat_lost;       // a beat of the current slot was not written

  logic       frame_start;
  logic       first_beat;
  logic       beat_match;
  logic       take;
  logic [6:0] take_slot;
  logic [2:0] take_beat;
  logic       slot_end;
  logic       write_hold;

  assign frame_start = beat_valid & beat_user[0] & (beat_dest == 7'd0);
  assign first_beat = (expect_slot == 7'd0) & (expect_beat == 3'd0);
  assign beat_match = beat_valid
                    & (beat_dest == expect_slot)
                    & (beat_last == (expect_beat == LAST_BEAT))
                    & (beat_user[0] == first_beat);
  assign take = frame_start | (locked & beat_match);
  assign take_slot = frame_start ? 7'd0 : expect_slot;
  assign take_beat = frame_start ? 3'd0 : expect_beat;
  assign slot_end = position_valid & ~frame_start & (expect_beat == LAST_BEAT);

  // A beat of slot 0 is not written while the engine may still read channel 0
  // of an earlier frame alignment. That happens only at a restart, when the
  // new frame overwrites the ring words that the finishing slot reads.
  assign write_hold = sched_write_hold & (take_slot == 7'd0);

  always_ff @(posedge clk_adc) begin
    if (!adc_rst_sync_n) begin
      locked         <= 1'b0;
      position_valid <= 1'b0;
      expect_slot    <= 7'd0;
      expect_beat    <= 3'd0;
    end else begin
      locked <= take;
      if (frame_start | position_valid) begin
        position_valid <= 1'b1;
        if (take_beat != LAST_BEAT) begin
          expect_slot <= take_slot;
          expect_beat <= take_beat + 3'd1;
        end else begin
          expect_slot <= (take_slot == LAST_SLOT) ? 7'd0 : take_slot + 7'd1;
          expect_beat <= 3'd0;
        end
      end
    end
  end

  always_ff @(posedge clk_adc) begin
    if (take_beat == 3'd0) begin
      beat_lost <= take & write_hold;
    end else begin
      beat_lost <= beat_lost | (take & write_hold);
    end
  end

  // COMPLETENESS
  // A slot ends at its beat 7 position whether or not the input is locked,
  // so a block lost to a frame error reads as incomplete.
  always_ff @(posedge clk_adc) begin
    if (!adc_rst_sync_n) begin
      in_complete <= '0;
    end else if (slot_end) begin
      in_complete[expect_slot] <= take & ~beat_lost & ~write_hold;
    end
  end

  // SAMPLE WRITE
  // The ring position is taken on every clk_adc edge. A frame start beat
  // uses the next position, which the scheduler takes one core cycle after
  // the beat's acceptance.
  logic [4:0] ring;
  logic [4:0] ring_next;

  always_ff @(posedge clk_adc) begin
    ring      <= sched_in_ring;
    ring_next <= sched_next_ring;
  end

  assign wr_en   = take & (take_slot != LAST_SLOT) & ~write_hold;
  assign wr_slot = take_slot;
  assign wr_beat = take_beat;
  assign wr_ring = frame_start ? ring_next : ring;
  assign wr_data = beat_data;

  // EVENT FIELDS
  logic cfg_beat;
  logic mk_beat;

  assign cfg_beat = take & (take_slot == LAST_SLOT) & beat_data[63] & (beat_data[62:56] <= LAST_CHANNEL);
  assign mk_beat = take & (take_slot != LAST_SLOT) & beat_user[1];

  always_ff @(posedge clk_adc) begin
    if (cfg_beat) begin
      cfg_channel <= beat_data[62:56];
      cfg_data    <= beat_data[32:0];
    end
  end

  always_ff @(posedge clk_adc) begin
    if (mk_beat) begin
      mk_channel <= take_slot;
      mk_offset  <= {take_beat, beat_user[3]};
      mk_timing  <= beat_user[11:4];
      mk_freq    <= beat_user[23:12];
    end
  end

  // CORE PULSES
  // The core reset is released on a clk_adc edge, so the phase counter is 0
  // in the core cycle that follows every clk_adc edge. Configuration and
  // marker pulses are taken on the core edge that is also a clk_adc edge,
  // the edge on which their fields above are loaded. The frame start goes to
  // the scheduler in phase 0, the first core cycle after its acceptance, so
  // that a restart finishes the engine slot in which the beat was accepted.
  logic [1:0] core_phase;

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      core_phase <= 2'd0;
    end else if (core_phase == 2'd2) begin
      core_phase <= 2'd0;
    end else begin
      core_phase <= core_phase + 2'd1;
    end
  end

  assign in_frame_start = (core_phase == 2'd0) & frame_start;

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      cfg_valid <= 1'b0;
      mk_valid  <= 1'b0;
    end else begin
      cfg_valid <= (core_phase == 2'd2) & cfg_beat;
      mk_valid  <= (core_phase == 2'd2) & mk_beat;
    end
  end

endmodule
