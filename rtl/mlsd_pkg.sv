// Shared constants of the demodulator.
package mlsd_pkg;

  // SIZE
  localparam int TRACKERS = 4;         // per-survivor trackers, 4 to 8

  // FRAME AND SCHEDULE
  localparam int SLOTS          = 80;  // 79 RF channels and the control slot
  localparam int CHANNELS       = 79;
  localparam int CONTROL_SLOT   = 79;
  localparam int SLOT_CYCLES    = 24;  // core cycles per slot
  localparam int FRAME_CYCLES   = 1920;
  localparam int SLOT_BEATS     = 8;   // input beats per slot
  localparam int FRAME_BEATS    = 640;
  localparam int BLOCK_SYMBOLS  = 16;
  localparam int RING_DWORDS    = 19;  // double words of ring per channel
  localparam int JOB_SPACING    = 48;  // core cycles between the starts of two jobs of one channel, at least

  // CONTEXT
  localparam int CONTEXT_WORDS  = 6;   // words per channel in each context macro

  // TRELLIS
  localparam int STATES         = 8;
  localparam int PM_BITS        = 10;
  localparam int BM_BITS        = 5;
  localparam int PHASE_BITS     = 10;
  localparam int FREQ_BITS      = 10;
  localparam int TIMING_BITS    = 12;
  localparam int SURVIVOR_DEPTH = 16;

  // RATES
  localparam logic [1:0] RATE_BASIC = 2'd0;  // GFSK payload
  localparam logic [1:0] RATE_DQPSK = 2'd1;  // pi/4-DQPSK payload
  localparam logic [1:0] RATE_8DPSK = 2'd2;  // 8DPSK payload

  // INPUT AND OUTPUT
  localparam int ENGINE_OFFSET  = 27;  // core cycles from frame start acceptance to engine-frame cycle 0
  localparam logic [15:0] INDEX_START = 16'hFFFC;  // index of the first locked frame after a core reset
  localparam int FIFO_BEATS     = 16;  // output FIFO depth

endpackage
