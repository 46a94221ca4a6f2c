// Engine frame timing, restarts, block index and ring position.
module scheduler
  import mlsd_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_sync_n,
  input  logic        ctx_busy,
  input  logic        in_frame_start,    // the core cycle after the frame start's acceptance

  output logic [4:0]  sched_in_ring,
  output logic [4:0]  sched_next_ring,
  output logic        sched_write_hold,

  output logic        eng_run,
  output logic [6:0]  eng_slot,
  output logic [4:0]  eng_cycle,
  output logic [4:0]  eng_ring,
  output logic [15:0] eng_index,
  output logic        eng_restart,
  output logic        eng_fresh
);

  localparam logic [6:0] LAST_SLOT  = 7'(SLOTS - 1);
  localparam logic [4:0] LAST_CYCLE = 5'(SLOT_CYCLES - 1);
  localparam logic [4:0] LAST_RING  = 5'(RING_DWORDS - 1);

  // An engine frame aligned to a frame start accepted on core edge 0 is at
  // cycle FRAME_CYCLES - ENGINE_OFFSET during in_frame_start. A restart
  // loads the timer on edge 1, and the engine frame starts on the edge after
  // the timer reads 0, which is edge ENGINE_OFFSET.
  localparam int ALIGNED = FRAME_CYCLES - ENGINE_OFFSET;
  localparam logic [6:0] ALIGNED_SLOT  = 7'(ALIGNED / SLOT_CYCLES);
  localparam logic [4:0] ALIGNED_CYCLE = 5'(ALIGNED % SLOT_CYCLES);
  localparam logic [4:0] START_COUNT   = 5'(ENGINE_OFFSET - 2);
  localparam logic [5:0] SPACING_COUNT = 6'(JOB_SPACING - 2);

  // RESTART CONTROL
  logic       pending;       // a restart waits for its start edge
  logic [4:0] start_timer;
  logic [5:0] spacing_timer; // runs down from the last start of a channel 0 job
  logic [4:0] lag;           // core cycles by which the engine frame trails the grid

  logic slot_end;
  logic frame_end;
  logic aligned;
  logic restart;
  logic stop;
  logic start;
  logic spacing_wait;

  assign slot_end     = eng_run & (eng_cycle == LAST_CYCLE);
  assign frame_end    = slot_end & (eng_slot == LAST_SLOT);
  assign aligned      = eng_run & (eng_slot == ALIGNED_SLOT) & (eng_cycle == ALIGNED_CYCLE - lag);
  assign restart      = in_frame_start & ~aligned;
  assign spacing_wait = pending & ~in_frame_start & (start_timer == 5'd0) & (spacing_timer != 6'd0);
  assign start        = pending & ~in_frame_start & (start_timer == 5'd0) & (spacing_timer == 6'd0);
  assign stop         = slot_end & (in_frame_start ? restart : pending);

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n || ctx_busy) begin
      pending <= 1'b0;
    end else if (in_frame_start) begin
      pending <= restart;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (restart) begin
      start_timer <= START_COUNT;
    end else if (start_timer != 5'd0) begin
      start_timer <= start_timer - 5'd1;
    end
  end

  // CHANNEL 0 SPACING
  // A restart during engine slot 0 would start the next job of channel 0
  // before the running one has stored its context. The engine frame then
  // starts late, JOB_SPACING cycles after that job began, and runs behind
  // the grid by lag until slot 79, which is shortened by lag.
  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n || ctx_busy) begin
      spacing_timer <= 6'd0;
    end else if (eng_run && eng_slot == 7'd0 && eng_cycle == 5'd0) begin
      spacing_timer <= SPACING_COUNT;
    end else if (spacing_timer != 6'd0) begin
      spacing_timer <= spacing_timer - 6'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n || ctx_busy) begin
      lag <= 5'd0;
    end else if (spacing_wait) begin
      lag <= lag + 5'd1;
    end else if (frame_end || (!eng_run && start_timer != 5'd0)) begin
      lag <= 5'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst_sync_n) begin
      assert (lag <= ALIGNED_CYCLE);
    end
  end

  // INPUT FRAME COUNT
  // The count moves on every frame start and at every point of the grid of
  // the last lock, so a frame that lost its start still takes an index.
  // The first lock after a core reset gives INDEX_START and ring position 0.
  logic [15:0] in_index;
  logic [4:0]  in_ring;

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      in_index <= INDEX_START - 16'd1;
      in_ring  <= LAST_RING;
    end else if (in_frame_start || (aligned && !pending)) begin
      in_index <= in_index + 16'd1;
      in_ring  <= sched_next_ring;
    end
  end

  assign sched_in_ring   = in_ring;
  assign sched_next_ring = (in_ring == LAST_RING) ? 5'd0 : in_ring + 5'd1;

  // ENGINE FRAME
  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n || ctx_busy) begin
      eng_run   <= 1'b0;
      eng_slot  <= 7'd0;
      eng_cycle <= 5'd0;
    end else if (start) begin
      eng_run   <= 1'b1;
      eng_slot  <= 7'd0;
      eng_cycle <= 5'd0;
    end else if (stop) begin
      eng_run <= 1'b0;
    end else if (slot_end) begin
      eng_slot  <= frame_end ? 7'd0 : eng_slot + 7'd1;
      eng_cycle <= (eng_slot == LAST_SLOT - 7'd1) ? lag : 5'd0;
    end else if (eng_run) begin
      eng_cycle <= eng_cycle + 5'd1;
    end
  end

  // An engine frame runs on the block of the input frame before the one
  // that it is aligned to
  always_ff @(posedge clk_core) begin
    if (start || (frame_end && !stop)) begin
      eng_index <= in_index - 16'd1;
      eng_ring  <= (in_ring == 5'd0) ? LAST_RING : in_ring - 5'd1;
    end
  end

  // RESTART AND FRESH FRAMES
  // The restart decision is passed on in the cycle after the frame start's
  // acceptance, before any marker of the new frame.
  logic [1:0] fresh_frames;

  assign eng_restart = restart;

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      fresh_frames <= 2'd0;
    end else if (start) begin
      fresh_frames <= 2'd2;
    end else if (frame_end && !stop && fresh_frames != 2'd0) begin
      fresh_frames <= fresh_frames - 2'd1;
    end
  end

  assign eng_fresh = fresh_frames != 2'd0;

  // WRITE HOLD
  // A frame start during engine slot 0 lets the slot finish while the writer
  // fills channel 0 of the new frame, whose ring words the slot still reads.
  // The writer skips those beats, so the block reads as incomplete. The hold
  // lasts one cycle past the slot for its last read, made in the next slot's
  // cycle 0. The aligned frame never meets it, because input slot 0 arrives
  // during engine slots 78 and 79.
  logic hold_tail;

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      hold_tail <= 1'b0;
    end else begin
      hold_tail <= slot_end & (eng_slot == 7'd0);
    end
  end

  assign sched_write_hold = (eng_run & (eng_slot == 7'd0)) | hold_tail;

endmodule
