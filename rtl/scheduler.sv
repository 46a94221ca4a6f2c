// Engine frame timing, restarts, block index and ring position.
module scheduler
  import mlsd_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_sync_n,
  input  logic        ctx_busy,
  input  logic        in_frame_start,

  output logic [4:0]  sched_in_ring,
  output logic [4:0]  sched_next_ring,
  output logic        sched_write_hold,

  output logic        eng_run,
  output logic [6:0]  eng_slot,
  output logic [4:0]  eng_cycle,
  output logic [4:0]  eng_ring,
  output logic [15:0] eng_index,
  output logic [1:0]  eng_restarts,
  output logic        eng_fresh
);

  localparam logic [6:0] LAST_SLOT  = 7'(SLOTS - 1);
  localparam logic [4:0] LAST_CYCLE = 5'(SLOT_CYCLES - 1);
  localparam logic [4:0] LAST_RING  = 5'(RING_DWORDS - 1);

  // in_frame_start is high in the cycle that starts 3 core edges after the
  // edge that accepted the frame start beat. An aligned engine frame is then
  // at cycle FRAME_CYCLES - ENGINE_OFFSET + 3, and a restart counts down
  // from START_COUNT so that cycle 0 falls ENGINE_OFFSET edges after the
  // acceptance.
  localparam int PULSE_DELAY = 3;
  localparam int ALIGNED = FRAME_CYCLES - ENGINE_OFFSET + PULSE_DELAY;
  localparam logic [6:0] ALIGNED_SLOT  = 7'(ALIGNED / SLOT_CYCLES);
  localparam logic [4:0] ALIGNED_CYCLE = 5'(ALIGNED % SLOT_CYCLES);
  localparam logic [4:0] START_COUNT   = 5'(ENGINE_OFFSET - PULSE_DELAY - 2);

  // INPUT FRAME COUNT
  logic [15:0] in_index;
  logic [4:0]  in_ring;

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      in_index <= INDEX_RESET;
      in_ring  <= 5'd0;
    end else if (in_frame_start) begin
      in_index <= in_index + 16'd1;
      in_ring  <= sched_next_ring;
    end
  end

  assign sched_in_ring   = in_ring;
  assign sched_next_ring = (in_ring == LAST_RING) ? 5'd0 : in_ring + 5'd1;

  // RESTART CONTROL
  logic       pending;       // a restart waits for its start edge
  logic [4:0] start_timer;
  logic       seen_start;    // a frame start came since the last engine frame start

  logic slot_end;
  logic frame_end;
  logic aligned;
  logic restart;
  logic stop;
  logic start;

  assign slot_end  = eng_run & (eng_cycle == LAST_CYCLE);
  assign frame_end = slot_end & (eng_slot == LAST_SLOT);
  assign aligned   = eng_run & (eng_slot == ALIGNED_SLOT) & (eng_cycle == ALIGNED_CYCLE);
  assign restart   = in_frame_start & ~aligned;
  assign start     = pending & ~in_frame_start & (start_timer == 5'd0);
  assign stop      = slot_end & (in_frame_start ? restart : pending);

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

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      seen_start <= 1'b0;
    end else if (in_frame_start) begin
      seen_start <= 1'b1;
    end else if (start || (frame_end && !stop)) begin
      seen_start <= 1'b0;
    end
  end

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
      eng_cycle <= 5'd0;
    end else if (eng_run) begin
      eng_cycle <= eng_cycle + 5'd1;
    end
  end

  // An engine frame runs on the block of the input frame before the one
  // that it is aligned to. Without a new frame start it runs on the latest.
  always_ff @(posedge clk_core) begin
    if (start || (frame_end && !stop)) begin
      if (seen_start) begin
        eng_index <= in_index - 16'd1;
        eng_ring  <= (in_ring == 5'd0) ? LAST_RING : in_ring - 5'd1;
      end else begin
        eng_index <= in_index;
        eng_ring  <= in_ring;
      end
    end
  end

  // RESTART COUNT AND FRESH FRAMES
  logic [1:0] fresh_frames;

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      eng_restarts <= 2'd0;
      fresh_frames <= 2'd0;
    end else if (start) begin
      eng_restarts <= eng_restarts + 2'd1;
      fresh_frames <= 2'd2;
    end else if (frame_end && !stop && fresh_frames != 2'd0) begin
      fresh_frames <= fresh_frames - 2'd1;
    end
  end

  assign eng_fresh = fresh_frames != 2'd0;

  // WRITE HOLD
  // High while the engine reads channel 0, or may start to within the next
  // two cycles, so the writer keeps off that ring. The aligned frame never
  // meets it, because input slot 0 is written during engine slot 79.
  assign sched_write_hold = eng_run & ((eng_slot == 7'd0) | ((eng_slot == LAST_SLOT) & (eng_cycle >= LAST_CYCLE - 5'd1)));

endmodule
