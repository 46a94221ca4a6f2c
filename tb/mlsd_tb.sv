// Self-checking top-level testbench of the demodulator.
`timescale 1ns/1ps

module mlsd_tb;

  // SIZES
  localparam int CHANNELS       = 79;
  localparam int FRAME_BEATS    = 640;
  localparam int FRAME_CYCLES   = 1920;
  localparam int CLEAR_CYCLES   = 480;
  localparam int STIMULUS_LINES = 24576;
  localparam int EXPECTED_LINES = 4096;
  localparam int LINES          = 32768;  // stimulus lines of the longest run, looped lines included
  localparam int EDGES          = 32768;  // clk_adc edges of the longest run
  localparam int BLOCKS         = 8192;
  localparam int EVENTS         = 256;
  localparam int ERRORS_SHOWN   = 12;
  localparam int TRUTH_LINES    = 32768;
  localparam int MISSES_SHOWN   = 20;
  localparam int NONE           = -1;

  // EVENT KINDS
  localparam int ADC_RESET  = 1;
  localparam int CORE_RESET = 2;
  localparam int PKT_RESET  = 4;
  localparam int STALL      = 8;

  // SETTINGS
  string  test_name;
  string  case_name;
  int     seed;
  bit     verbose;
  real    period_ns;
  longint core_ps;
  longint core_high_ps;
  longint core_low_ps;
  longint pkt_ps;
  longint pkt_first_ps;
  real    limit_us;

  // PORTS
  logic        clk_core;
  logic        clk_adc;
  logic        clk_pkt;
  logic        clk_scan;
  logic        test_mode;
  logic        rst_adc_n;
  logic        rst_core_n;
  logic        rst_pkt_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic [6:0]  s_axis_tdest;
  logic [23:0] s_axis_tuser;
  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [6:0]  m_axis_tdest;
  logic [23:0] m_axis_tuser;
  logic [15:0] scan_out;

  mlsd dut (
    .clk_adc       (clk_adc),
    .clk_core      (clk_core),
    .clk_pkt       (clk_pkt),
    .clk_scan      (clk_scan),
    .rst_adc_n     (rst_adc_n),
    .rst_core_n    (rst_core_n),
    .rst_pkt_n     (rst_pkt_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .scan_out      (scan_out)
  );

  // VERDICT
  int    error_count;
  string first_error;
  bit    finished;

  // The time step goes on after $finish, so later calls stay silent.
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    if (error_count == 0) first_error = message;
    error_count += 1;
    if (error_count <= ERRORS_SHOWN) $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
    if (error_count == ERRORS_SHOWN) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    if (verbose) $display("%0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  // ARITHMETIC
  function automatic longint floor_div(longint a, longint b);
    return (a >= 0) ? a / b : -((-a + b - 1) / b);
  endfunction

  function automatic longint ceil_div(longint a, longint b);
    return -floor_div(-a, b);
  endfunction

  function automatic int index_step(int from, int to);  // forward distance, mod 2^16
    return (to - from) & 16'hFFFF;
  endfunction

  function automatic int index_offset(int from, int to);  // signed distance, -32768 to 32767
    int step = index_step(from, to);
    return (step >= 32768) ? step - 65536 : step;
  endfunction

  // CLOCKS
  longint core_cycle;  // rising edges of clk_core so far; edge c lies at c * core_ps
  longint adc_edge;    // rising edges of clk_adc so far; edge e lies on core edge 3e
  longint pkt_edge;    // rising edges of clk_pkt so far; edge e lies at pkt_first_ps + (e - 1) * pkt_ps

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint pkt_time(longint number);
    return pkt_first_ps + (number - 1) * pkt_ps;
  endfunction

  function automatic real core_ns();
    return core_ps / 1000.0;
  endfunction

  // clk_adc rises on every third clk_core edge and falls half way, so both
  // come from one process and never drift apart
  task automatic core_clock();
    #(core_high_ps / 1000.0);
    forever begin
      #(core_low_ps / 1000.0);
      core_cycle = core_cycle + 1;
      if (core_cycle % 3 == 0) adc_edge = adc_edge + 1;
      clk_core = 1'b1;
      if (core_cycle % 3 == 0) clk_adc = 1'b1;
      #(core_high_ps / 1000.0);
      clk_core = 1'b0;
      if (core_cycle % 3 == 1) clk_adc = 1'b0;
    end
  endtask

  task automatic pkt_clock();
    #(pkt_first_ps / 1000.0);
    forever begin
      pkt_edge = pkt_edge + 1;
      clk_pkt = 1'b1;
      #((pkt_ps / 2) / 1000.0);
      clk_pkt = 1'b0;
      #((pkt_ps - pkt_ps / 2) / 1000.0);
    end
  endtask

  // CASE FILES
  logic [99:0] stimulus [STIMULUS_LINES];
  logic [99:0] expected [EXPECTED_LINES];
  int          stimulus_length;
  int          first_frame_line;
  int          loop_length;
  int          expected_length;
  int          start_index;        // index of the frame of the first lock
  int          expected_last_index;
  int          expected_position [int];  // channel * 65536 + index -> place in send order

  function automatic int expected_channel(int position);
    return int'(expected[position][90:84]);
  endfunction

  function automatic int expected_index(int position);
    return int'(expected[position][83:68]);
  endfunction

  function automatic int expected_line(int position);
    return (expected[position][19:0] == 20'hFFFFF) ? NONE : int'(expected[position][19:0]);
  endfunction

  function automatic int file_line(int line);
    if (line < first_frame_line + loop_length) return line;
    return first_frame_line + (line - first_frame_line) % loop_length;
  endfunction

  task automatic load_case(string name);
    string path;
    int frame_line;
    int index;

    for (int line = 0; line < STIMULUS_LINES; line++) stimulus[line] = '0;
    for (int line = 0; line < EXPECTED_LINES; line++) expected[line] = '0;
    path = {"tests/cases/", name, ".in.hex"};
    $readmemh(path, stimulus);
    path = {"tests/cases/", name, ".out.hex"};
    $readmemh(path, expected);

    stimulus_length = NONE;
    for (int line = 0; line < STIMULUS_LINES; line++) begin
      if (stimulus[line][99]) begin
        stimulus_length = line;
        break;
      end
    end
    expected_length = NONE;
    for (int line = 0; line < EXPECTED_LINES; line++) begin
      if (expected[line][99]) begin
        expected_length = line;
        break;
      end
    end
    if (stimulus_length <= 0 || expected_length <= 0) begin
      fail($sformatf("case %s is missing or has no end line", name));
      finish_run();
    end

    first_frame_line = NONE;
    for (int line = 0; line < stimulus_length; line++) begin
      if (stimulus[line][96] && stimulus[line][64] && stimulus[line][94:88] == 0) begin
        first_frame_line = line;
        break;
      end
    end
    if (first_frame_line == NONE) begin
      fail($sformatf("case %s has no frame start", name));
      finish_run();
    end
    loop_length = FRAME_BEATS * ((stimulus_length - first_frame_line) / FRAME_BEATS);

    // The start index follows from any block with a known last beat.
    start_index = NONE;
    for (int position = 0; position < expected_length; position++) begin
      expected_position[expected_channel(position) * 65536 + expected_index(position)] = position;
      expected_last_index = expected_index(position);
      if (expected_line(position) == NONE) continue;
      frame_line = expected_line(position) - 8 * expected_channel(position) - 7;
      if (start_index != NONE && name != "steady") continue;
      if ((frame_line - first_frame_line) % FRAME_BEATS != 0) begin
        fail($sformatf("expected block %0d of case %s does not end on beat 7 of its slot", position, name));
        continue;
      end
      index = (expected_index(position) - (frame_line - first_frame_line) / FRAME_BEATS) & 16'hFFFF;
      if (start_index == NONE) start_index = index;
      else if (start_index != index) fail($sformatf("expected block %0d of case %s breaks the index order", position, name));
    end
    if (start_index == NONE) begin
      fail($sformatf("case %s gives no block with a known last beat", name));
      finish_run();
    end
    $display("case %s: %0d stimulus lines, first frame start on line %0d, %0d expected blocks, start index %04h",
             name, stimulus_length, first_frame_line, expected_length, start_index);
  endtask

  // EVENTS
  int     event_count;
  int     event_kind [EVENTS];
  longint event_end_cycle [EVENTS];
  int     engine_events;        // resets of the input side or of the core after the start
  longint last_core_start_ps;
  longint last_core_end_cycle;
  longint last_output_event_ps; // end of the last reset or stall seen by the output
  int     core_epoch;           // core resets so far
  bit     pkt_reset_since_block;
  bit     core_reset_since_block;

  function automatic int open_event(int kind);
    int number = event_count;
    if (number >= EVENTS) begin
      fail("event table full");
      return 0;
    end
    event_kind[number] = kind;
    event_end_cycle[number] = core_cycle;
    event_count += 1;
    if (kind & (ADC_RESET | CORE_RESET)) begin
      if (number > 0) engine_events += 1;
    end
    if (kind & CORE_RESET) begin
      last_core_start_ps = now_ps();
      last_core_end_cycle = 64'h3FFF_FFFF_FFFF_FFFF;  // far ahead while the reset is held
      core_epoch += 1;
      core_reset_since_block = 1;
    end
    if (kind & PKT_RESET) pkt_reset_since_block = 1;
    if (kind & (PKT_RESET | CORE_RESET | STALL)) last_output_event_ps = now_ps();
    return number;
  endfunction

  function automatic void close_event(int number);
    event_end_cycle[number] = core_cycle;
    if (event_kind[number] & CORE_RESET) begin
      last_core_end_cycle = core_cycle;
    end
    if (event_kind[number] & (PKT_RESET | CORE_RESET | STALL)) last_output_event_ps = now_ps();
  endfunction

  // RESETS
  task automatic pulse_reset(int kind, real length_ns);
    int number = open_event(kind);
    note($sformatf("reset %0d asserted for %0.1f ns", kind, length_ns));
    if (kind & ADC_RESET) rst_adc_n = 1'b0;
    if (kind & CORE_RESET) rst_core_n = 1'b0;
    if (kind & PKT_RESET) rst_pkt_n = 1'b0;
    #(length_ns);
    if (kind & ADC_RESET) rst_adc_n = 1'b1;
    if (kind & CORE_RESET) rst_core_n = 1'b1;
    if (kind & PKT_RESET) rst_pkt_n = 1'b1;
    close_event(number);
  endtask

  // INPUT DRIVER
  // The bench acts as the channelizer: one stimulus line per clk_adc cycle, a
  // valid beat held while s_axis_tready is low. Lines past the end of a looped
  // case repeat its whole frames, so the frame order never breaks.
  bit          stream_on;
  bit          stream_loop;
  int          next_line;
  bit          offered;
  logic [99:0] offered_word;
  int          line_cycle [LINES];   // core cycle of the clk_adc edge that took the line

  // INPUT CHECKS
  bit     input_checks_on;
  bit     adc_reset_fell;
  int     adc_release_edges;
  bit     core_window;
  int     core_window_edges;
  int     core_low_edges;
  int     core_fall_edges;      // clk_adc edges from rst_core_n falling to s_axis_tready low
  int     first_ready_line;     // line taken on the first edge with s_axis_tready high after a core reset

  always @(negedge rst_adc_n) begin
    adc_reset_fell = 1;
    adc_release_edges = NONE;
  end

  always @(posedge rst_adc_n) adc_release_edges = 0;

  always @(negedge rst_core_n) begin
    core_window = 1;
    core_window_edges = 0;
    core_low_edges = 0;
  end

  function automatic void check_input_ready(bit ready);
    bit in_adc_reset = !rst_adc_n || adc_reset_fell;
    adc_reset_fell = 0;
    if (!input_checks_on) return;

    if (in_adc_reset && ready) fail("s_axis_tready high while rst_adc_n is low");
    if (adc_release_edges != NONE && rst_adc_n) begin
      adc_release_edges += 1;
      if (ready) adc_release_edges = NONE;
      else if (adc_release_edges > 4 && !core_window) begin
        fail("s_axis_tready still low 4 clk_adc cycles after rst_adc_n was released");
        adc_release_edges = NONE;
      end
    end

    if (core_window) begin
      core_window_edges += 1;
      if (!ready) begin
        if (core_low_edges == 0) begin
          core_fall_edges = core_window_edges;
          grid_valid = 0;
          lock_state = 0;
        end
        core_low_edges += 1;
        if (rst_core_n && core_cycle > last_core_end_cycle + CLEAR_CYCLES + 60) begin
          fail($sformatf("s_axis_tready still low %0d core cycles after rst_core_n was released",
                         core_cycle - last_core_end_cycle));
          core_window = 0;
        end
      end else if (core_low_edges > 0) begin
        if (3 * core_low_edges < CLEAR_CYCLES)
          fail($sformatf("s_axis_tready rose %0d core cycles after the core reset started, before a 480-cycle context clear could end",
                         3 * core_low_edges));
        core_window = 0;
        first_ready_line = offered && offered_word[96] ? next_line : NONE;
      end else if (core_window_edges >= 4) begin
        fail("s_axis_tready still high 4 clk_adc edges after rst_core_n fell");
        core_window = 0;
      end
    end else if (!ready && adc_release_edges == NONE && !in_adc_reset) begin
      fail("s_axis_tready low outside a reset");
    end
  endfunction

  // LOCK MIRROR
  // The bench follows the specification's input lock, completeness and block
  // index grid, to know which blocks must be flagged and when each block's
  // last beat was taken.
  bit     lock_state;
  int     lock_beat;
  longint lock_frame_edge;      // clk_adc edge of beat 0 of the frame being received
  int     lock_frame_index;
  bit     grid_valid;
  longint grid_cycle;           // core cycle of the frame start that set the grid
  int     grid_index;
  int     slot_beats [CHANNELS];
  longint slot_frame [CHANNELS];
  bit     block_complete [int]; // channel * 65536 + index
  longint last_beat_cycle [int];
  longint lock_cycle_seen [EVENTS];
  int     lock_count;

  function automatic int grid_index_at(longint cycle);
    return (grid_index + int'(floor_div(cycle - grid_cycle, FRAME_CYCLES))) & 16'hFFFF;
  endfunction

  function automatic longint grid_start(int index);
    return grid_cycle + longint'(index_offset(grid_index, index)) * FRAME_CYCLES;
  endfunction

  function automatic void lock_at(longint cycle);
    longint distance;
    if (lock_count < EVENTS) lock_cycle_seen[lock_count] = cycle;
    lock_count += 1;
    if (!grid_valid) begin
      grid_valid = 1;
      grid_cycle = cycle;
      grid_index = start_index;
      block_complete.delete();
      last_beat_cycle.delete();
      note($sformatf("lock at core cycle %0d sets the grid, index %04h", cycle, grid_index));
      return;
    end
    distance = cycle - grid_cycle;
    if (distance % FRAME_CYCLES == 0) return;
    grid_index = (grid_index_at(cycle) + 1) & 16'hFFFF;
    grid_cycle = cycle;
    note($sformatf("lock at core cycle %0d moves the grid, index %04h", cycle, grid_index));
  endfunction

  function automatic void mirror_beat(bit valid, bit ready, logic [99:0] word);
    bit start;
    bit error;
    int slot;
    int beat;
    int key;

    if (!ready || !valid) begin
      lock_state = 0;
      return;
    end
    start = word[64] && word[94:88] == 0;
    if (lock_state) begin
      error = word[94:88] != lock_beat / 8 || word[95] != (lock_beat % 8 == 7) || word[64] != (lock_beat == 0);
      if (error) lock_state = 0;
    end
    if (!lock_state) begin
      if (!start) return;
      lock_state = 1;
      lock_beat = 0;
      lock_at(core_cycle);
    end
    if (lock_beat == 0) begin
      lock_frame_edge = adc_edge;
      lock_frame_index = grid_index_at(core_cycle);
    end

    slot = lock_beat / 8;
    beat = lock_beat % 8;
    if (slot < CHANNELS) begin
      if (beat == 0) begin
        slot_beats[slot] = 1;
        slot_frame[slot] = lock_frame_edge;
      end else if (slot_frame[slot] == lock_frame_edge && slot_beats[slot] == beat) begin
        slot_beats[slot] += 1;
      end
      if (beat == 7) begin
        key = slot * 65536 + lock_frame_index;
        block_complete[key] = slot_frame[slot] == lock_frame_edge && slot_beats[slot] == 8;
        last_beat_cycle[key] = core_cycle;
      end
    end
    lock_beat = (lock_beat + 1) % FRAME_BEATS;
  endfunction

  // Unknown blocks count as incomplete once their slot is over.
  function automatic bit block_lost(int channel, int index);
    int key = channel * 65536 + (index & 16'hFFFF);
    longint slot_end = grid_start(index & 16'hFFFF) + 3 * (8 * channel + 7);
    if (block_complete.exists(key)) return !block_complete[key];
    return slot_end < core_cycle - 30;
  endfunction

  always @(posedge clk_adc) begin
    logic [99:0] word;
    bit ready;

    ready = s_axis_tready === 1'b1;
    check_input_ready(ready);
    mirror_beat(offered && offered_word[96], ready, offered_word);
    if (offered && (ready || !offered_word[96])) begin
      if (next_line < LINES) line_cycle[next_line] = int'(core_cycle);
      next_line += 1;
    end
    offered = stream_on && next_line < LINES && (stream_loop || next_line < stimulus_length);
    if (offered) offered_word = stimulus[stream_loop ? file_line(next_line) : next_line];
    word = offered ? offered_word : '0;

    #(1.0);
    if (!test_mode) begin
      s_axis_tvalid = word[96];
      s_axis_tlast  = word[95];
      s_axis_tdest  = word[94:88];
      s_axis_tuser  = word[87:64];
      s_axis_tdata  = word[63:0];
    end
  end

  task automatic wait_line_taken(int line);
    do begin
      @(posedge clk_adc);
      #(0.2);
    end while (line_cycle[line] == NONE);
  endtask

  // Frame starts of the stream lie every 640 lines from the first one.
  function automatic int frame_line_after(int line);
    return first_frame_line + FRAME_BEATS * int'(ceil_div(line - first_frame_line, FRAME_BEATS));
  endfunction

  function automatic int slot_line_after(int line, int slot);
    return frame_line_after(line - 8 * slot) + 8 * slot;
  endfunction

  // OUTPUT MONITOR
  bit          monitor_on;
  bit          pkt_reset_fell;
  bit          ready_low;         // the scenario holds m_axis_tready low
  bit          ready_random;
  int          hold_after_beat;   // hold m_axis_tready low after the handshake of this beat
  longint      last_ready_low_ps;
  longint      last_beat_ps;
  bit          beat_waiting;      // a beat was valid and not taken at the last edge
  bit          last_handshake;
  bit          last_valid;
  logic [15:0] last_data;
  logic        last_last;
  logic [6:0]  last_dest;
  logic [23:0] last_user;
  longint      beat_edge;         // edge after which the beat on the port became valid
  int          beats_taken;
  int          closes_seen;
  longint      pkt_release_edge;  // clk_pkt edges before rst_pkt_n rose, until the next beat
  int          release_valid_min; // fewest clk_pkt edges from that release to a valid beat

  always @(negedge rst_pkt_n) begin
    pkt_reset_fell = 1;
    pkt_release_edge = NONE;
  end

  always @(posedge rst_pkt_n) pkt_release_edge = pkt_edge;

  always @(posedge clk_pkt) begin
    bit next_ready;

    if (monitor_on) output_edge();
    pkt_reset_fell = 0;
    if (!m_axis_tready) last_ready_low_ps = now_ps();
    next_ready = ready_random ? 1'($urandom_range(0, 1)) : !ready_low;
    #(1.0);
    m_axis_tready = next_ready;
  end

  function automatic void output_edge();
    bit valid = m_axis_tvalid === 1'b1;
    bit handshake;
    int position;

    if (!rst_pkt_n || pkt_reset_fell) begin
      if (valid) fail("m_axis_tvalid high while rst_pkt_n is low");
      beat_waiting = 0;
      last_valid = 0;
      last_handshake = 0;
      if (part_beats > 0) note("rst_pkt_n cut a block short");
      part_beats = 0;
      return;
    end

    if (beat_waiting) begin
      if (!valid) fail("m_axis_tvalid withdrawn before its handshake");
      else if (m_axis_tdata !== last_data || m_axis_tlast !== last_last || m_axis_tdest !== last_dest || m_axis_tuser !== last_user)
        fail($sformatf("m_axis beat changed while waiting: %04h %0d %0d %06h became %04h %0d %0d %06h",
                       last_data, last_last, last_dest, last_user, m_axis_tdata, m_axis_tlast, m_axis_tdest, m_axis_tuser));
    end
    if (valid && (!last_valid || last_handshake)) beat_edge = pkt_edge - 1;

    // The first beat after rst_pkt_n waits for the reset synchronizer (two
    // edges), the write-pointer synchronizer (two edges) and the beat register.
    if (valid && pkt_release_edge != NONE) begin
      if (pkt_edge - pkt_release_edge < release_valid_min) release_valid_min = int'(pkt_edge - pkt_release_edge);
      if (pkt_edge - pkt_release_edge < 6)
        fail($sformatf("m_axis_tvalid seen on clk_pkt edge %0d after rst_pkt_n rose, before edge 6", pkt_edge - pkt_release_edge));
      pkt_release_edge = NONE;
    end

    handshake = valid && m_axis_tready;
    if (handshake) begin
      position = part_beats;
      take_beat(m_axis_tdata, m_axis_tlast, m_axis_tdest, m_axis_tuser, beat_edge, beat_edge != pkt_edge - 1);
      last_beat_ps = now_ps();
      if (hold_after_beat == position) begin
        ready_low = 1;
        hold_after_beat = NONE;
      end
    end
    beat_waiting = valid && !handshake;
    last_valid = valid;
    last_handshake = handshake;
    last_data = m_axis_tdata;
    last_last = m_axis_tlast;
    last_dest = m_axis_tdest;
    last_user = m_axis_tuser;
  endfunction

  // BLOCK ASSEMBLY
  int          part_beats;
  int          part_channel;
  logic [23:0] part_user;
  logic [47:0] part_bits;
  longint      part_edge0;
  longint      part_edge1;
  bit          part_waited;

  typedef struct {
    int          channel;
    int          index;
    int          count;
    bit          flag;
    bit          drop;
    logic [47:0] bits;
    longint      edge0;
    longint      edge1;
    longint      edge2;
    bit          waited;
    int          epoch;
  } block_record;

  block_record blocks [BLOCKS];
  int          block_count;

  function automatic string block_text(int channel, int index, int count, bit flag, bit drop, logic [47:0] bits);
    return $sformatf("channel %0d index %04h count %0d flag %0d drop %0d bits %012h", channel, index, count, flag, drop, bits);
  endfunction

  function automatic void take_beat(logic [15:0] data, logic last, logic [6:0] dest, logic [23:0] user,
                                    longint valid_edge, bit waited);
    longint valid_ps = pkt_time(valid_edge);
    longint start_ps;
    bit     reset_inside;

    beats_taken += 1;
    if (part_beats == 0) begin
      if (last) begin
        fail($sformatf("m_axis_tlast on the first beat of a block (channel %0d, tuser %06h)", dest, user));
        return;
      end
      part_channel = dest;
      part_user = user;
      part_bits = {32'd0, data};
      part_edge0 = valid_edge;
      part_waited = waited;
      part_beats = 1;
      return;
    end

    start_ps = pkt_time(part_edge0);
    reset_inside = last_core_start_ps >= start_ps - 4 * pkt_ps && last_core_start_ps < now_ps();

    // The close beat ends a block cut short by rst_core_n.
    if (last && user[21:16] == 0 && (part_beats == 1 || part_user[21:16] != 0)) begin
      closes_seen += 1;
      note($sformatf("close beat after %0d beats of channel %0d", part_beats, part_channel));
      if (!reset_inside) fail($sformatf("close beat on channel %0d with no core reset during its block", dest));
      if (data != 0 || dest != part_channel || user[15:0] != part_user[15:0] || !user[22] || user[23] != part_user[23])
        fail($sformatf("close beat %04h channel %0d tuser %06h does not close channel %0d tuser %06h",
                       data, dest, user, part_channel, part_user));
      part_beats = 0;
      return;
    end

    if (dest != part_channel || user != part_user) begin
      fail($sformatf("torn block: beat %0d has channel %0d tuser %06h, beat 0 had channel %0d tuser %06h",
                     part_beats, dest, user, part_channel, part_user));
      part_beats = 0;
      return;
    end
    if (last != (part_beats == 2)) begin
      fail($sformatf("torn block: m_axis_tlast %0d on beat %0d of channel %0d", last, part_beats, dest));
      part_beats = 0;
      return;
    end
    if (reset_inside && valid_ps > last_core_start_ps + 4 * pkt_ps)
      fail($sformatf("block of channel %0d index %04h continued after rst_core_n instead of closing", dest, user[15:0]));

    part_bits[16 * part_beats +: 16] = data;
    part_waited |= waited;
    if (part_beats == 1) begin
      part_edge1 = valid_edge;
      part_beats = 2;
    end else begin
      part_beats = 0;
      block_done(part_channel, part_user, part_bits, part_edge0, part_edge1, valid_edge, part_waited);
    end
  endfunction

  // BLOCK CHECKS
  typedef enum int {IN_ORDER, BY_KEY, BY_RULES} check_mode_t;
  check_mode_t check_mode;
  int     next_expected;
  bit     expected_done;
  int     last_position;        // place in send order of the last block matched by key
  int     position_epoch;       // core epoch of last_position
  int     exact_epoch;          // core epoch whose blocks the model predicts
  int     exact_engine_events;  // engine resets up to the start of that epoch
  int     exact_blocks;         // blocks of that epoch matched by key
  bit     drop_seen;
  int     wraps_seen;
  bit     channel_seen [CHANNELS];
  int     channel_index [CHANNELS];
  int     channel_epoch [CHANNELS];
  bit     channel_flag [CHANNELS];
  int     channel_flag_runs [CHANNELS];
  bit     channel_drop_since [CHANNELS];
  bit     channel_wrapped [CHANNELS];
  int     channel_tail [CHANNELS]; // unflagged blocks in a row at the end
  longint channel_last_ps [CHANNELS];

  // LATENCY SAMPLES
  int     sample_count;
  longint sample_cycle [BLOCKS];  // core cycle of the edge that took the block's last beat
  longint sample_edge0 [BLOCKS];
  longint sample_edge1 [BLOCKS];
  longint sample_edge2 [BLOCKS];

  function automatic void add_sample(longint cycle, longint edge0, longint edge1, longint edge2);
    if (sample_count >= BLOCKS) return;
    sample_cycle[sample_count] = cycle;
    sample_edge0[sample_count] = edge0;
    sample_edge1[sample_count] = edge1;
    sample_edge2[sample_count] = edge2;
    sample_count += 1;
  endfunction

  function automatic void block_done(int channel, logic [23:0] user, logic [47:0] bits,
                                     longint edge0, longint edge1, longint edge2, bit waited);
    block_record block;
    longint start_ps = pkt_time(edge0);

    block.channel = channel;
    block.index = int'(user[15:0]);
    block.count = int'(user[21:16]);
    block.flag = user[22];
    block.drop = user[23];
    block.bits = bits;
    block.edge0 = edge0;
    block.edge1 = edge1;
    block.edge2 = edge2;
    block.waited = waited;
    block.epoch = core_epoch - ((last_core_start_ps >= start_ps) ? 1 : 0);
    if (block_count < BLOCKS) blocks[block_count] = block;
    block_count += 1;
    if (block.drop) drop_seen = 1;
    if (verbose) note($sformatf("block %s", block_text(channel, block.index, block.count, block.flag, block.drop, bits)));

    if (channel >= CHANNELS) fail($sformatf("block on channel %0d", channel));
    else if (block.count > 48) fail($sformatf("valid-bit count %0d above 48 on channel %0d", block.count, channel));
    else if (block.count < 48 && (bits >> block.count) != 0)
      fail($sformatf("bits above the valid-bit count are not zero: %s", block_text(channel, block.index, block.count, block.flag, block.drop, bits)));
    if (channel >= CHANNELS) return;

    if (truth_on) check_truth(block);
    if (check_mode == IN_ORDER) compare_in_order(block);
    else check_block(block);

    pkt_reset_since_block = 0;
    core_reset_since_block = 0;
  endfunction

  function automatic void compare_in_order(block_record block);
    int position = next_expected;
    logic [99:0] word;
    int line;

    if (position >= expected_length) begin
      fail($sformatf("block beyond the expected file: %s", block_text(block.channel, block.index, block.count, block.flag, block.drop, block.bits)));
      return;
    end
    word = expected[position];
    if (block.channel != int'(word[90:84]) || block.index != int'(word[83:68]) || block.count != int'(word[96:91])
        || block.flag != word[97] || block.drop != word[98] || block.bits != word[67:20]) begin
      fail($sformatf("block %0d differs: sent %s, expected %s", position,
                     block_text(block.channel, block.index, block.count, block.flag, block.drop, block.bits),
                     block_text(int'(word[90:84]), int'(word[83:68]), int'(word[96:91]), word[97], word[98], word[67:20])));
    end
    next_expected += 1;
    if (next_expected == expected_length) expected_done = 1;

    // Flagged blocks sent after a restart were read on another alignment.
    line = expected_line(position);
    if (line != NONE && line < LINES && line_cycle[line] != NONE && (!block.flag || case_name == "workload" || case_name == "cfg0"))
      add_sample(line_cycle[line], block.edge0, block.edge1, block.edge2);
    channel_last_ps[block.channel] = pkt_time(block.edge0);
  endfunction

  // TRUTH
  // A case with a truth file lists the packet symbols that must be decided
  // right, as sent, whatever the model predicts. Each line names its block
  // by channel and index, and the lines of one block follow each other.
  logic [75:0] truth [TRUTH_LINES];
  int          truth_length;
  bit          truth_on;
  int          truth_first [int];  // channel * 65536 + index -> first line of the block
  int          truth_count [int];
  bit          truth_sent [int];
  int          truth_checked;
  int          truth_skipped;
  int          truth_missed;

  function automatic string symbol_text(int kind, int value);
    case (kind)
      0: return $sformatf("GFSK %0d", value);
      1: return $sformatf("DQPSK %0d", value);
      2: return $sformatf("8DPSK %0d", value);
      default: return "a count that fits no split";
    endcase
  endfunction

  task automatic load_truth(string name);
    logic [75:0] word;
    int key;
    int rate;
    int kind;
    int place;
    int bad = 0;

    for (int line = 0; line < TRUTH_LINES; line++) truth[line] = '0;
    $readmemh({"tests/cases/", name, ".truth.hex"}, truth);
    truth_length = NONE;
    for (int line = 0; line < TRUTH_LINES; line++) begin
      if (truth[line][72]) begin
        truth_length = line;
        break;
      end
    end
    if (truth_length <= 0) begin
      fail($sformatf("truth of case %s is missing or has no end line", name));
      finish_run();
      return;
    end
    if (int'(truth[truth_length][19:0]) != truth_length) begin
      fail($sformatf("truth of case %s has %0d entries, its end line says %0d", name, truth_length,
                     truth[truth_length][19:0]));
      finish_run();
      return;
    end

    // Each line must be a symbol of its rate, at the place that its packet
    // start and symbol number give.
    for (int line = 0; line < truth_length; line++) begin
      word = truth[line];
      rate = int'(word[43:40]);
      kind = int'(word[39:36]);
      place = (int'(word[31:12]) + int'(word[11:0])) & 20'hFFFFF;
      if (word[75:71] != 0 || word[70:64] >= CHANNELS || rate > 2 || (kind != 0 && kind != rate)
          || int'(word[35:32]) >= (1 << (kind == 0 ? 1 : kind + 1)) || place != int'(word[63:44])) begin
        fail($sformatf("entry %0d of the truth of case %s is not a symbol: %019h", line + 1, name, word));
        bad += 1;
      end
      key = int'(word[70:64]) * 65536 + int'(word[63:48]);
      if (!truth_first.exists(key)) begin
        truth_first[key] = line;
        truth_count[key] = 0;
        truth_sent[key] = 0;
      end else if (truth_first[key] + truth_count[key] != line) begin
        fail($sformatf("entry %0d of the truth of case %s is apart from the other entries of its block", line + 1, name));
        bad += 1;
      end
      truth_count[key] += 1;
    end
    if (bad > 0) begin
      finish_run();
      return;
    end
    truth_on = 1;
    $display("case %s: %0d symbols to check against the symbols sent, in %0d blocks", name, truth_length, truth_first.num());
  endtask

  // The valid-bit count and the rate split a block into its GFSK steps, one
  // bit each, and its DPSK steps, whose first bit is the symbol's top bit.
  // A count that fits no split gives NONE.
  function automatic int decided_symbol(block_record block, int rate, int step, output int kind);
    int gfsk;
    int width;
    int offset;
    int value = 0;

    kind = NONE;
    if (block.count == 16) gfsk = 16;
    else if (rate == 0 || block.count < 16 || (block.count - 16) % rate != 0 || block.count > 16 * (rate + 1)) return NONE;
    else gfsk = 16 - (block.count - 16) / rate;
    if (step < gfsk) begin
      kind = 0;
      return int'(block.bits[step]);
    end
    kind = rate;
    width = rate + 1;
    offset = gfsk + (step - gfsk) * width;
    for (int position = 0; position < width; position++) value = value << 1 | int'(block.bits[offset + position]);
    return value;
  endfunction

  function automatic void check_truth(block_record block);
    int key = block.channel * 65536 + block.index;
    logic [75:0] word;
    int step;
    int kind;
    int value;

    if (!truth_first.exists(key)) return;
    truth_sent[key] = 1;
    if (block.flag) begin
      truth_skipped += truth_count[key];
      return;
    end
    for (int line = truth_first[key]; line < truth_first[key] + truth_count[key]; line++) begin
      word = truth[line];
      step = int'(word[47:44]);
      value = decided_symbol(block, int'(word[43:40]), step, kind);
      truth_checked += 1;
      if (kind == int'(word[39:36]) && value == int'(word[35:32])) continue;
      truth_missed += 1;
      if (truth_missed <= MISSES_SHOWN)
        $display("miss: channel %0d, packet from index %04h step %0d, symbol %0d: got %s, sent %s (index %04h, count %0d)",
                 block.channel, word[31:16], word[15:12], word[11:0], symbol_text(kind, value),
                 symbol_text(int'(word[39:36]), int'(word[35:32])), block.index, block.count);
    end
  endfunction

  function automatic void finish_truth();
    int unsent = 0;
    foreach (truth_first[key]) if (!truth_sent[key]) unsent += truth_count[key];
    $display("truth: %0d symbols checked, %0d missed, %0d not checked in flagged blocks, %0d in blocks never sent",
             truth_checked, truth_missed, truth_skipped, unsent);
    if (truth_missed > 0) fail($sformatf("%0d of %0d symbols checked differ from the symbols sent", truth_missed, truth_checked));
    if (unsent > 0) fail($sformatf("%0d symbols of the truth lie in blocks that were never sent", unsent));
    if (truth_checked == 0) fail("no symbol checked against the truth");
  endfunction

  // Blocks sent before any engine event can be compared with the expected
  // file by channel and index; so can every block when only the output side
  // was reset or stalled.
  function automatic void check_block(block_record block);
    int     channel = block.channel;
    int     key = channel * 65536 + block.index;
    longint start_ps = pkt_time(block.edge0);
    bit     predictable;
    bit     skipped;
    int     position;
    int     step;
    logic [99:0] word;

    if (last_core_start_ps > 0 && start_ps > last_core_start_ps + 4 * pkt_ps && core_cycle < last_core_end_cycle + CLEAR_CYCLES)
      fail($sformatf("block sent during the core reset or its context clear: %s",
                     block_text(channel, block.index, block.count, block.flag, block.drop, block.bits)));

    predictable = block.epoch == exact_epoch && engine_events == exact_engine_events;
    if (predictable && position_epoch != block.epoch) begin
      last_position = NONE;
      position_epoch = block.epoch;
    end
    if (predictable && expected_position.exists(key)) begin
      position = expected_position[key];
      word = expected[position];
      if (block.count != int'(word[96:91]) || block.flag != word[97] || block.bits != word[67:20])
        fail($sformatf("block differs from the expected block of its channel and index: sent %s, expected %s",
                       block_text(channel, block.index, block.count, block.flag, block.drop, block.bits),
                       block_text(int'(word[90:84]), int'(word[83:68]), int'(word[96:91]), word[97], word[98], word[67:20])));
      if (position <= last_position)
        fail($sformatf("block sent again or out of order: %s", block_text(channel, block.index, block.count, block.flag, block.drop, block.bits)));
      skipped = position > last_position + 1;
      if (skipped && !block.drop)
        fail($sformatf("%0d blocks missing before %s, which has no drop flag", position - last_position - 1,
                       block_text(channel, block.index, block.count, block.flag, block.drop, block.bits)));
      if (block.drop && !skipped && !pkt_reset_since_block && !core_reset_since_block)
        fail($sformatf("drop flag with no block missing: %s", block_text(channel, block.index, block.count, block.flag, block.drop, block.bits)));
      last_position = position;
      exact_blocks += 1;
    end else if (predictable && index_offset(expected_last_index, block.index) <= 0) begin
      fail($sformatf("block not in the expected file: %s", block_text(channel, block.index, block.count, block.flag, block.drop, block.bits)));
    end else begin
      if (block.drop && start_ps - last_output_event_ps > 10_000_000 && rst_pkt_n && !ready_low && !ready_random)
        fail($sformatf("drop flag with no reset or stall before it: %s", block_text(channel, block.index, block.count, block.flag, block.drop, block.bits)));
    end
    if (pkt_reset_since_block && !core_reset_since_block && !block.drop)
      fail($sformatf("first block after rst_pkt_n has no drop flag: %s", block_text(channel, block.index, block.count, block.flag, block.drop, block.bits)));

    // Indices of a channel run on by one within a core epoch. A step of more
    // is allowed for a flagged block (restart) or after a drop.
    if (block.drop) for (int other = 0; other < CHANNELS; other++) channel_drop_since[other] = 1;
    if (channel_seen[channel] && channel_epoch[channel] == block.epoch) begin
      step = index_step(channel_index[channel], block.index);
      if (step == 0 || step >= 32768)
        fail($sformatf("index of channel %0d went from %04h to %04h", channel, channel_index[channel], block.index));
      else if (step > 1 && !block.flag && !channel_drop_since[channel])
        fail($sformatf("index of channel %0d jumped from %04h to %04h with no flag or drop", channel, channel_index[channel], block.index));
      if (step < 32768 && block.index < channel_index[channel]) channel_wrapped[channel] = 1;
    end
    if (block.flag && (!channel_seen[channel] || !channel_flag[channel])) channel_flag_runs[channel] += 1;
    channel_seen[channel] = 1;
    channel_index[channel] = block.index;
    channel_epoch[channel] = block.epoch;
    channel_flag[channel] = block.flag;
    channel_drop_since[channel] = 0;
    channel_tail[channel] = block.flag ? 0 : channel_tail[channel] + 1;
    channel_last_ps[channel] = start_ps;

    check_flag_and_latency(block);
  endfunction

  // A block whose decisions used a lost block must be flagged. An unflagged
  // block must have its last beat taken at the constant latency.
  function automatic void check_flag_and_latency(block_record block);
    int     channel = block.channel;
    int     key = channel * 65536 + block.index;
    longint start_ps = pkt_time(block.edge0);

    if (!grid_valid || block.epoch != core_epoch) return;
    if (!block.flag && (block_lost(channel, block.index) || block_lost(channel, block.index + 1) || block_lost(channel, block.index + 2)))
      fail($sformatf("block uses a lost input block but is not flagged: %s",
                     block_text(channel, block.index, block.count, block.flag, block.drop, block.bits)));
    if (block.flag || block.waited) return;
    if (!last_beat_cycle.exists(key)) begin
      fail($sformatf("unflagged block whose last beat was never taken: %s",
                     block_text(channel, block.index, block.count, block.flag, block.drop, block.bits)));
      return;
    end
    if (start_ps - last_output_event_ps > 3_000_000)
      add_sample(last_beat_cycle[key], block.edge0, block.edge1, block.edge2);
  endfunction

  // LATENCY
  // The FIFO write is not seen at the ports. For each candidate latency N
  // the write of beat b lies at t_in + (N + 3b) core cycles, and every beat
  // must first be valid after the same count k of clk_pkt edges past its
  // write. The sweeping clk_pkt phase leaves one pair (N, k) that fits every
  // block.
  int  latency_cycles;
  int  latency_spread;
  int  latency_edges;
  real crossing_max;
  bit  latency_found;

  function automatic int edges_after(longint write_ps, longint valid_edge, output bit tie);
    longint offset = write_ps - pkt_first_ps;
    tie = offset >= 0 && offset % pkt_ps == 0;
    return int'(valid_edge - (floor_div(offset, pkt_ps) + 1));
  endfunction

  function automatic bit latency_fits(int cycles, int edges);
    bit tie;
    int count;
    for (int sample = 0; sample < sample_count; sample++) begin
      count = edges_after((sample_cycle[sample] + cycles) * core_ps, sample_edge0[sample], tie);
      if (count != edges && !(tie && count + 1 == edges)) return 0;
      count = edges_after((sample_cycle[sample] + cycles + 3) * core_ps, sample_edge1[sample], tie);
      if (count != edges && !(tie && count + 1 == edges)) return 0;
      count = edges_after((sample_cycle[sample] + cycles + 6) * core_ps, sample_edge2[sample], tie);
      if (count != edges && !(tie && count + 1 == edges)) return 0;
    end
    return 1;
  endfunction

  // With the edge count k fixed, each block puts its write in one clk_pkt
  // cycle. The count with the narrowest miss gives the spread.
  function automatic void refine_spread(output int crossing_cycles);
    longint input_ps;
    longint valid_ps;
    longint low;
    longint high;
    longint worst;
    longint best_spread = 64'sd1_000_000_000;
    for (int edges = 1; edges <= 4; edges++) begin
      low = -64'sd1_000_000_000;
      high = 64'sd1_000_000_000;
      worst = -64'sd1_000_000_000;
      for (int sample = 0; sample < sample_count; sample++) begin
        input_ps = sample_cycle[sample] * core_ps;
        valid_ps = pkt_time(sample_edge0[sample]);
        low = ceil_div(valid_ps - edges * pkt_ps - input_ps, core_ps) > low ? ceil_div(valid_ps - edges * pkt_ps - input_ps, core_ps) : low;
        high = floor_div(valid_ps - (edges - 1) * pkt_ps - 1 - input_ps, core_ps) < high ? floor_div(valid_ps - (edges - 1) * pkt_ps - 1 - input_ps, core_ps) : high;
        worst = floor_div(valid_ps - (edges - 1) * pkt_ps - 1 - input_ps, core_ps) > worst ? floor_div(valid_ps - (edges - 1) * pkt_ps - 1 - input_ps, core_ps) : worst;
      end
      if (low - high < best_spread) begin
        best_spread = low - high;
        latency_cycles = int'(worst);
        latency_edges = edges;
        crossing_cycles = int'(high < low ? high : low);
      end
    end
    latency_spread = best_spread > 1 ? int'(best_spread) : 1;
  endfunction

  function automatic void analyse_latency();
    longint low = -64'sd1_000_000_000;
    longint high = 64'sd1_000_000_000;
    longint worst = -64'sd1_000_000_000;
    longint sample_low;
    longint sample_high;
    longint input_ps;
    longint valid_ps;
    int     fitted_low = NONE;
    int     fitted_high = NONE;
    int     crossing_cycles;
    real    crossing;

    latency_found = 0;
    latency_spread = 0;
    crossing_max = 0.0;
    if (sample_count == 0) begin
      fail("no block to measure the latency on");
      return;
    end
    for (int sample = 0; sample < sample_count; sample++) begin
      input_ps = sample_cycle[sample] * core_ps;
      valid_ps = pkt_time(sample_edge0[sample]);
      sample_low = ceil_div(valid_ps - 4 * pkt_ps - input_ps, core_ps);
      sample_high = floor_div(valid_ps - 1 - input_ps, core_ps);
      if (sample_low > low) low = sample_low;
      if (sample_high < high) high = sample_high;
      if (sample_high > worst) worst = sample_high;
    end
    if (low > high) begin
      latency_cycles = int'(worst);
      latency_spread = int'(low - high);
      crossing_cycles = int'(high);
    end else begin
      for (longint cycles = low; cycles <= high; cycles++) begin
        for (int edges = 1; edges <= 4; edges++) begin
          if (latency_fits(int'(cycles), edges)) begin
            if (fitted_low == NONE) fitted_low = int'(cycles);
            fitted_high = int'(cycles);
            latency_edges = edges;
          end
        end
      end
      if (fitted_high != NONE) begin
        latency_found = 1;
        latency_cycles = fitted_high;
        crossing_cycles = fitted_low;
        if (fitted_low != fitted_high)
          $display("latency: %0d to %0d core cycles fit, the clk_pkt phase did not sweep far enough", fitted_low, fitted_high);
      end else begin
        refine_spread(crossing_cycles);
        $display("latency: no fixed count of clk_pkt edges fits, %0d to %0d core cycles fit the wide window", low, high);
      end
    end

    for (int sample = 0; sample < sample_count; sample++) begin
      input_ps = sample_cycle[sample] * core_ps;
      crossing = real'(pkt_time(sample_edge0[sample]) - input_ps - crossing_cycles * core_ps) / real'(pkt_ps);
      if (crossing > crossing_max) crossing_max = crossing;
      crossing = real'(pkt_time(sample_edge1[sample]) - input_ps - (crossing_cycles + 3) * core_ps) / real'(pkt_ps);
      if (crossing > crossing_max) crossing_max = crossing;
      crossing = real'(pkt_time(sample_edge2[sample]) - input_ps - (crossing_cycles + 6) * core_ps) / real'(pkt_ps);
      if (crossing > crossing_max) crossing_max = crossing;
    end
    $display("latency: %0d core cycles over %0d blocks, spread %0d, beat valid %0d clk_pkt edges after its write, crossing at most %0.3f clk_pkt cycles",
             latency_cycles, sample_count, latency_spread, latency_edges, crossing_max);
  endfunction

  function automatic void check_latency();
    analyse_latency();
    if (latency_spread != 0) fail($sformatf("latency not constant: the windows of the blocks miss each other by %0d core cycles", latency_spread));
    if (crossing_max > 3.0) fail($sformatf("a beat left %0.3f clk_pkt cycles after its write, over 3", crossing_max));
  endfunction

  // Decided symbols per channel in windows of one frame, centred on the
  // channel's block times
  function automatic int symbols_per_frame_min();
    longint frame_ps = longint'(FRAME_CYCLES) * core_ps;
    longint first_ps;
    longint last_ps;
    longint start_ps;
    int     windows;
    int     count;
    int     least = 1 << 30;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      first_ps = NONE;
      for (int number = 0; number < block_count && number < BLOCKS; number++) begin
        if (blocks[number].channel != channel) continue;
        if (first_ps == NONE) first_ps = pkt_time(blocks[number].edge0);
        last_ps = pkt_time(blocks[number].edge0);
      end
      if (first_ps == NONE || last_ps - first_ps < frame_ps / 2) return 0;
      windows = int'((last_ps - first_ps + frame_ps / 2) / frame_ps) + 1;
      for (int window = 0; window < windows; window++) begin
        start_ps = first_ps - frame_ps / 2 + window * frame_ps;
        count = 0;
        for (int number = 0; number < block_count && number < BLOCKS; number++) begin
          if (blocks[number].channel == channel && pkt_time(blocks[number].edge0) >= start_ps
              && pkt_time(blocks[number].edge0) < start_ps + frame_ps) count += 1;
        end
        if (16 * count < least) least = 16 * count;
      end
    end
    return least;
  endfunction

  // END OF RUN CHECKS
  // Every channel must be back to unflagged blocks, with one flagged run at
  // most for each reset that reached the engine.
  function automatic void check_recovery();
    longint frame_ps = longint'(FRAME_CYCLES) * core_ps;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!channel_seen[channel]) begin
        fail($sformatf("channel %0d sent no block", channel));
        continue;
      end
      if (channel_tail[channel] < 1)
        fail($sformatf("channel %0d did not recover: %0d unflagged blocks at the end", channel, channel_tail[channel]));
      if (now_ps() - channel_last_ps[channel] > frame_ps * 3 / 2)
        fail($sformatf("channel %0d sent nothing in the last frame", channel));
      if (channel_flag_runs[channel] > engine_events + 1)
        fail($sformatf("channel %0d had %0d runs of flagged blocks for %0d resets", channel, channel_flag_runs[channel], engine_events));
    end
  endfunction

  task automatic wait_block_end();
    for (int wait_count = 0; wait_count < 200 && part_beats != 0; wait_count++) @(posedge clk_pkt);
  endtask

  function automatic void check_output_idle();
    if (part_beats != 0) fail($sformatf("block of channel %0d left after %0d beats", part_channel, part_beats));
  endfunction

  // WATCHDOG
  task automatic watchdog();
    longint frame_ps;
    forever begin
      #(1000.0);
      frame_ps = longint'(FRAME_CYCLES) * core_ps;
      if ($realtime / 1000.0 > limit_us) begin
        fail($sformatf("watchdog: no verdict after %0.0f us", limit_us));
        finish_run();
      end
      if (monitor_on && last_beat_ps > 0 && now_ps() - last_beat_ps > 3 * frame_ps && now_ps() - last_ready_low_ps > 3 * frame_ps) begin
        fail("watchdog: no beat on m_axis for three frames");
        finish_run();
      end
    end
  endtask

  // START
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    core_ps = longint'(period_ns * 1000.0);
    core_high_ps = core_ps / 2;
    core_low_ps = core_ps - core_high_ps;
    // clk_pkt runs a little fast of 20 ns, so its phase sweeps against
    // clk_core by about 1 ns per block
    pkt_ps = 19900;
    pkt_first_ps = 3217;
    void'($urandom(seed));
    $display("test %s, clk_core %0d ps, clk_adc %0d ps, clk_pkt %0d ps, seed %0d", test_name, core_ps, 3 * core_ps, pkt_ps, seed);
  endtask

  function automatic void clear_state();
    clk_core = 0;
    clk_adc = 0;
    clk_pkt = 0;
    clk_scan = 0;
    test_mode = 0;
    rst_adc_n = 1;
    rst_core_n = 1;
    rst_pkt_n = 1;
    s_axis_tdata = '0;
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    s_axis_tdest = '0;
    s_axis_tuser = '0;
    m_axis_tready = 1;
    core_cycle = 0;
    adc_edge = 0;
    pkt_edge = 0;
    error_count = 0;
    first_error = "";
    finished = 0;
    clear_case_state();
  endfunction

  // Everything that one case sets up, cleared again before a second case
  // in the same run
  function automatic void clear_case_state();
    event_count = 0;
    engine_events = 0;
    last_core_start_ps = 0;
    last_core_end_cycle = 0;
    last_output_event_ps = 0;
    core_epoch = 0;
    pkt_reset_since_block = 0;
    core_reset_since_block = 0;
    stream_on = 0;
    stream_loop = 0;
    next_line = 0;
    offered = 0;
    offered_word = '0;
    for (int line = 0; line < LINES; line++) line_cycle[line] = NONE;
    input_checks_on = 0;
    adc_reset_fell = 0;
    adc_release_edges = NONE;
    core_window = 0;
    core_window_edges = 0;
    core_low_edges = 0;
    core_fall_edges = 0;
    first_ready_line = NONE;
    lock_state = 0;
    lock_beat = 0;
    lock_frame_edge = 0;
    lock_frame_index = 0;
    grid_valid = 0;
    grid_cycle = 0;
    grid_index = 0;
    lock_count = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      slot_beats[channel] = 0;
      slot_frame[channel] = NONE;
      channel_seen[channel] = 0;
      channel_index[channel] = 0;
      channel_epoch[channel] = 0;
      channel_flag[channel] = 0;
      channel_flag_runs[channel] = 0;
      channel_drop_since[channel] = 0;
      channel_wrapped[channel] = 0;
      channel_tail[channel] = 0;
      channel_last_ps[channel] = 0;
    end
    monitor_on = 0;
    pkt_reset_fell = 0;
    ready_low = 0;
    ready_random = 0;
    hold_after_beat = NONE;
    last_ready_low_ps = 0;
    last_beat_ps = 0;
    beat_waiting = 0;
    last_handshake = 0;
    last_valid = 0;
    last_data = '0;
    last_last = 0;
    last_dest = '0;
    last_user = '0;
    beat_edge = 0;
    beats_taken = 0;
    closes_seen = 0;
    pkt_release_edge = NONE;
    release_valid_min = 1 << 30;
    part_beats = 0;
    part_channel = 0;
    part_user = '0;
    part_bits = '0;
    part_edge0 = 0;
    part_edge1 = 0;
    part_waited = 0;
    block_count = 0;
    check_mode = BY_RULES;
    next_expected = 0;
    expected_done = 0;
    last_position = NONE;
    position_epoch = 1;
    exact_epoch = 1;
    exact_engine_events = 0;
    exact_blocks = 0;
    drop_seen = 0;
    wraps_seen = 0;
    sample_count = 0;
    latency_cycles = 0;
    latency_spread = 0;
    latency_edges = 0;
    crossing_max = 0.0;
    latency_found = 0;
    expected_position.delete();
    truth_on = 0;
    truth_checked = 0;
    truth_skipped = 0;
    truth_missed = 0;
    truth_first.delete();
    truth_count.delete();
    truth_sent.delete();
    block_complete.delete();
    last_beat_cycle.delete();
  endfunction

  // All resets fall at time 0 and are held for reset_ns with the clocks
  // running; the stream starts on release and waits on s_axis_tready.
  task automatic start_up(real reset_ns);
    int number = open_event(ADC_RESET | CORE_RESET | PKT_RESET);
    rst_adc_n = 1'b0;
    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    core_window = 1;
    core_window_edges = 0;
    core_low_edges = 0;
    adc_reset_fell = 1;
    #(reset_ns - 30.0);
    input_checks_on = 1;
    monitor_on = 1;
    #(30.0);
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    rst_pkt_n = 1'b1;
    close_event(number);
    stream_on = 1;
  endtask

  function automatic real frames_to_us(real frames);
    return frames * FRAME_CYCLES * core_ns() / 1000.0;
  endfunction

  task automatic wait_frames(real frames);
    #(frames * FRAME_CYCLES * core_ns());
  endtask

  // Wait for a clk_adc edge, then move to a given point of the cycle.
  task automatic align_adc(real core_cycles);
    @(posedge clk_adc);
    #(core_cycles * core_ns());
  endtask

  // RUNS
  task automatic run_in_order();
    check_mode = IN_ORDER;
    limit_us = $realtime / 1000.0 + frames_to_us(real'(stimulus_length) / FRAME_BEATS + 4.0) + 20.0;
    start_up(200.0);
    wait (expected_done);
    if (next_line < stimulus_length) fail($sformatf("stimulus taken only to line %0d of %0d", next_line, stimulus_length));
    check_output_idle();
    check_latency();
    if (test_name == "workload") begin
      $display("FIGURE symbols_per_frame_min %0d", symbols_per_frame_min());
      $display("FIGURE latency_cycles_max %0d", latency_cycles);
      $display("FIGURE latency_cycles_spread %0d", latency_spread);
      $display("FIGURE crossing_pkt_cycles_max %0.3f", crossing_max);
      if (symbols_per_frame_min() < 16) fail($sformatf("a channel decided %0d symbols in a frame, under 16", symbols_per_frame_min()));
    end
  endtask

  // A further case in the same run, from all three resets. The monitor stops
  // at once, so blocks that the engine sends after the first case are not
  // judged.
  task automatic run_next_case(string name);
    clear_case_state();
    case_name = name;
    load_case(name);
    run_in_order();
  endtask

  // A further case whose packet symbols are also checked against the
  // symbols sent
  task automatic run_truth_case(string name);
    clear_case_state();
    case_name = name;
    load_case(name);
    load_truth(name);
    run_in_order();
    finish_truth();
  endtask

  task automatic begin_rule_run(real frames);
    check_mode = BY_RULES;
    limit_us = frames_to_us(frames) + 40.0;
    stream_loop = 1;
  endtask

  // Channel 78 sends its first block after the wrap about 7.5 frames in.
  task automatic wait_wrap();
    int wrapped;
    for (int step = 0; step < 30; step++) begin
      wrapped = 0;
      for (int channel = 0; channel < CHANNELS; channel++) wrapped += channel_wrapped[channel];
      if (wrapped == CHANNELS) break;
      wait_frames(0.05);
    end
  endtask

  task automatic end_rule_run(bit expect_wrap);
    if (expect_wrap) wait_wrap();
    wait_block_end();
    check_output_idle();
    check_recovery();
    check_latency();
    for (int channel = 0; channel < CHANNELS; channel++) if (channel_wrapped[channel]) wraps_seen += 1;
    $display("%0d blocks, %0d matched with the model since the last exact start, %0d close beats, %0d resets of the engine, index wrap seen on %0d channels",
             block_count, exact_blocks, closes_seen, engine_events, wraps_seen);
    if (release_valid_min < (1 << 30)) $display("first beat after rst_pkt_n valid %0d clk_pkt edges after its release at the earliest", release_valid_min);
    if (expect_wrap && wraps_seen != CHANNELS) fail($sformatf("index wrap from 16'hFFFF to 0 seen on %0d channels of 79", wraps_seen));
  endtask

  // Hold rst_adc_n so that the beat at line is the one waiting on release.
  task automatic reset_adc_holding(int line, real length_ns);
    wait_line_taken(line - 1);
    #(0.4 * core_ns());
    pulse_reset(ADC_RESET, length_ns);
  endtask

  task automatic run_reset_adc();
    int line;
    begin_rule_run(12.0);
    start_up(200.0);

    // mid-traffic, in the middle of a slot
    wait_line_taken(first_frame_line + 3 * FRAME_BEATS + 203);
    #(1.4 * core_ns());
    pulse_reset(ADC_RESET, 300.0);
    wait_frames(1.5);

    // the first beat after release is a frame start
    line = frame_line_after(next_line + FRAME_BEATS / 2);
    reset_adc_holding(line, 150.0);
    wait_frames(3.0);

    // a minimum-length reset at each core phase of a clk_adc cycle
    for (int phase = 0; phase < 3; phase++) begin
      align_adc(phase + 0.5);
      pulse_reset(ADC_RESET, 100.0);
      wait_frames(0.3);
    end
    wait_frames(4.0);
    end_rule_run(0);
  endtask

  // O1: rst_adc_n released while each beat position of a slot waits.
  task automatic run_release();
    int line;
    begin_rule_run(9.0);
    start_up(200.0);
    wait_frames(3.0);
    for (int position = 0; position < 8; position++) begin
      line = next_line + 80 + (8 + position - (next_line - first_frame_line) % 8) % 8;
      reset_adc_holding(line, 100.0 + 25.0 * position);
      wait_line_taken(line);
      if (line_cycle[line] - event_end_cycle[event_count - 1] > 3 * 4)
        fail($sformatf("beat %0d of a slot waited %0d core cycles after rst_adc_n was released", position,
                       line_cycle[line] - event_end_cycle[event_count - 1]));
      wait_frames(0.2);
    end
    wait_frames(4.0);
    end_rule_run(0);
  endtask

  task automatic run_reset_core();
    int line;
    begin_rule_run(14.0);
    start_up(200.0);

    // mid-traffic
    wait_frames(3.3);
    align_adc(1.4);
    pulse_reset(CORE_RESET, 300.0);
    wait_frames(2.5);

    // tready falls core_fall_edges clk_adc edges after the reset, so the reset
    // starts that many lines ahead to leave a frame start waiting
    if (core_fall_edges < 1 || core_fall_edges > 4) fail($sformatf("s_axis_tready fell %0d edges after rst_core_n", core_fall_edges));
    // The waiting frame start is where the looped case begins again, so the
    // engine starts afresh on the same stream as the model and every block
    // after this reset must match the expected file bit for bit.
    line = first_frame_line + loop_length * int'(ceil_div(next_line + FRAME_BEATS / 2 - first_frame_line, loop_length));
    wait_line_taken(line - core_fall_edges);
    #(0.4 * core_ns());
    first_ready_line = NONE;
    pulse_reset(CORE_RESET, 150.0);
    exact_epoch = core_epoch;
    exact_engine_events = engine_events;
    exact_blocks = 0;
    wait (first_ready_line != NONE || !core_window);
    @(posedge clk_adc);
    #(0.2);
    if (first_ready_line != line) fail($sformatf("line %0d waited through the core reset, line %0d was meant to", first_ready_line, line));
    if (!grid_valid || lock_cycle_seen[lock_count - 1] != line_cycle[line])
      fail("the frame start taken in the first cycle after the core reset did not lock the input");
    wait_frames(4.5);
    end_rule_run(0);
    if (exact_blocks < 4 * CHANNELS) fail($sformatf("only %0d blocks after the core reset were compared with the model", exact_blocks));
  endtask

  task automatic run_reset_pkt();
    begin_rule_run(8.5);
    check_mode = BY_KEY;
    start_up(200.0);
    wait_frames(3.0);

    // after the handshake of beat 0, so a block is cut short
    hold_after_beat = NONE;
    wait (part_beats == 1);
    #(10.0);
    pulse_reset(PKT_RESET, 300.0);
    wait_frames(0.4);

    // between blocks
    wait (part_beats == 2);
    wait (part_beats == 0);
    #(20.0);
    pulse_reset(PKT_RESET, 100.0);
    wait_frames(0.4);

    // long
    pulse_reset(PKT_RESET, 2000.0);
    wait_frames(0.4);

    // at random points
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      #(real'($urandom_range(0, 4000)) / 10.0);
      pulse_reset(PKT_RESET, 100.0 + real'($urandom_range(0, 400)) / 10.0);
      wait_frames(0.25);
    end
    wait_frames(1.8);
    end_rule_run(1);
  endtask

  task automatic run_stalls();
    int lengths [14] = '{1, 2, 3, 4, 5, 7, 10, 15, 22, 33, 50, 75, 110, 160};
    int number;
    begin_rule_run(8.5);
    check_mode = BY_KEY;
    start_up(200.0);
    wait_frames(2.5);
    foreach (lengths[stall]) begin
      @(posedge clk_pkt);
      number = open_event(STALL);
      ready_low = 1;
      repeat (lengths[stall]) @(posedge clk_pkt);
      ready_low = 0;
      close_event(number);
      #(1200.0);
    end
    number = open_event(STALL);
    ready_random = 1;
    #(5000.0);
    ready_random = 0;
    close_event(number);
    wait_frames(2.2);
    if (!drop_seen) fail("no block was dropped, so the stall check did not run");
    end_rule_run(1);
  endtask

  task automatic run_reset_min();
    begin_rule_run(19.0);
    start_up(100.0);
    wait_frames(3.0);

    for (int phase = 0; phase < 3; phase++) begin
      align_adc(phase + 0.4);
      pulse_reset(ADC_RESET, 100.0);
      wait_frames(0.4);
    end
    for (int phase = 0; phase < 3; phase++) begin
      align_adc(phase + 0.4);
      pulse_reset(PKT_RESET, 100.0);
      wait_frames(0.2);
    end

    // successive core-cycle offsets from the middle of a frame
    for (int offset = 0; offset < 6; offset++) begin
      wait_line_taken(slot_line_after(next_line + 10, 40));
      #((offset + 0.4) * core_ns());
      pulse_reset(CORE_RESET, 100.0);
      wait_frames(0.8);
    end
    for (int offset = 0; offset < 3; offset++) begin
      wait_line_taken(slot_line_after(next_line + 10, 40));
      #((offset + 0.4) * core_ns());
      pulse_reset(ADC_RESET | CORE_RESET | PKT_RESET, 100.0);
      wait_frames(0.8);
    end
    wait_frames(4.5);
    end_rule_run(0);
  endtask

  // CALIBRATED WRITES
  // With the latency known, the write of every coming block follows from the
  // index grid, flagged blocks included, which lets a reset land at a chosen
  // FIFO fill level.
  function automatic longint block_write_cycle(int channel, int index);
    return grid_start(index & 16'hFFFF) + 3 * (8 * channel + 7) + latency_cycles;
  endfunction

  // Core cycle of the write of beat number `beat`, counted from beat 0 of the
  // first block written after `after`
  function automatic longint beat_write_cycle(longint after, int beat);
    int index = grid_index_at(core_cycle - 3 * FRAME_CYCLES);
    int channel = 0;
    longint write;
    int counted = 0;
    if (!grid_valid) return NONE;
    for (int step = 0; step < 5 * CHANNELS; step++) begin
      write = block_write_cycle(channel, index);
      if (write > after) begin
        if (counted + 3 > beat) return write + 3 * (beat - counted);
        counted += 3;
      end
      channel += 1;
      if (channel == CHANNELS) begin
        channel = 0;
        index = (index + 1) & 16'hFFFF;
      end
    end
    return NONE;
  endfunction

  task automatic wait_cycle(longint cycle);
    while (core_cycle < cycle) @(posedge clk_core);
  endtask

  // Stop reading, let `level` beats into the FIFO, then reset one side.
  task automatic fill_and_reset(int level, int kind);
    longint first_write;
    longint target;
    int closes_before = closes_seen;
    int closes;
    int number;
    bit held_before;
    bit held_after;

    first_write = beat_write_cycle(core_cycle + 20, 0);
    if (first_write == NONE) begin
      fail("no coming block to fill the FIFO with");
      return;
    end
    wait_cycle(first_write - 5);
    number = open_event(STALL);
    ready_low = 1;
    target = (level == 0) ? first_write - 2 : beat_write_cycle(first_write - 1, level - 1) + 1;
    wait_cycle(target);
    #(0.4 * core_ns());
    note($sformatf("FIFO level %0d, reset %0d", level, kind));
    held_before = beat_waiting || m_axis_tvalid === 1'b1;
    fork
      pulse_reset(kind, 100.0);
      begin
        repeat (4) @(posedge clk_pkt);
        #(0.2);
        held_after = beat_waiting;
      end
    join
    #(500.0);
    ready_low = 0;
    close_event(number);
    #(1000.0);

    // Beat 0 of a block waits on the port unless the reset came before it
    // crossed. A beat that crossed while the reset was being synchronized
    // may go either way.
    closes = closes_seen - closes_before;
    if (kind == CORE_RESET && (held_before ? closes != 1 : !held_after ? closes != 0 : closes > 1))
      fail($sformatf("rst_core_n at FIFO level %0d, %s beat waiting on the port, gave %0d close beats",
                     level, held_before ? "a" : "no", closes));
  endtask

  // Release rst_pkt_n `offset` core cycles before the write of a block's
  // beat 0, so that some releases let the core side write while the clk_pkt
  // side is still held by its reset synchronizer.
  task automatic release_near_write(int offset);
    longint write = beat_write_cycle(core_cycle + 60, 0);
    if (write == NONE) begin
      fail("no coming block to time the rst_pkt_n release on");
      return;
    end
    wait_cycle(write - offset - 12);
    #(0.4 * core_ns());
    pulse_reset(PKT_RESET, 100.0);
    #(2000.0);
  endtask

  // Channel and index of the first block written after `after`
  function automatic bit next_block(longint after, output int channel, output int index);
    int number = grid_index_at(core_cycle - 3 * FRAME_CYCLES);
    if (!grid_valid) return 0;
    for (int step = 0; step < 5 * CHANNELS; step++) begin
      channel = step % CHANNELS;
      index = (number + step / CHANNELS) & 16'hFFFF;
      if (block_write_cycle(channel, index) > after) return 1;
    end
    return 0;
  endfunction

  // Release rst_pkt_n `lead_ns` before the write of a block's beat 0. The
  // block is either dropped or sent with each beat valid within three
  // clk_pkt cycles of its write, which follows from the latency.
  task automatic release_before_write(real lead_ns);
    int     channel;
    int     index;
    int     first;
    longint write;
    longint start_ps;
    longint late_ps;
    bit     sent;

    if (!next_block(core_cycle + 60, channel, index)) begin
      fail("no coming block to time the rst_pkt_n release on");
      return;
    end
    write = block_write_cycle(channel, index);
    start_ps = write * core_ps - longint'((lead_ns + 120.0) * 1000.0);
    wait_cycle(start_ps / core_ps);
    #(real'(start_ps - now_ps()) / 1000.0);
    first = block_count;
    pulse_reset(PKT_RESET, 120.0);
    #(2000.0);

    sent = 0;
    for (int number = first; number < block_count && number < BLOCKS; number++) begin
      if (blocks[number].channel != channel || blocks[number].index != index) continue;
      sent = 1;
      for (int beat = 0; beat < 3; beat++) begin
        late_ps = pkt_time(beat == 0 ? blocks[number].edge0 : beat == 1 ? blocks[number].edge1 : blocks[number].edge2)
                  - (write + 3 * beat) * core_ps;
        if (late_ps > 3 * pkt_ps)
          fail($sformatf("rst_pkt_n released %0.1f ns before the write of channel %0d index %04h: beat %0d valid %0.1f ns after its write, over three clk_pkt cycles",
                         lead_ns, channel, index, beat, late_ps / 1000.0));
      end
    end
    note($sformatf("rst_pkt_n released %0.1f ns before the write of channel %0d index %04h, block %s",
                   lead_ns, channel, index, sent ? "sent" : "dropped"));
  endtask

  task automatic run_fifo_reset();
    begin_rule_run(34.0);
    start_up(200.0);
    wait_frames(3.5);
    analyse_latency();
    if (!latency_found) fail("latency not found before the FIFO resets");
    for (int level = 0; level < 16; level++) fill_and_reset(level, PKT_RESET);
    for (int offset = -2; offset < 10; offset++) release_near_write(offset);
    for (int step = 0; step < 13; step++) release_before_write(10.0 + 2.5 * step);
    for (int level = 0; level < 16; level += 1) begin
      fill_and_reset(level, CORE_RESET);
      wait (grid_valid);
      wait_frames(0.05);
    end
    wait_frames(4.5);
    end_rule_run(0);
  endtask

  // rst_core_n while m_axis_tready holds one beat of a block on the port
  task automatic close_case(int held_beat, int closes);
    int closes_before = closes_seen;
    int number;
    hold_after_beat = (held_beat + 2) % 3;
    wait (ready_low);
    number = open_event(STALL);
    wait (beat_waiting);
    #(30.0);
    pulse_reset(CORE_RESET, 150.0);
    #(1000.0);
    ready_low = 0;
    close_event(number);
    #(500.0);
    if (closes_seen - closes_before != closes)
      fail($sformatf("rst_core_n with beat %0d waiting gave %0d close beats, not %0d", held_beat, closes_seen - closes_before, closes));
  endtask

  task automatic run_close_beat();
    begin_rule_run(11.0);
    start_up(200.0);
    wait_frames(3.0);
    close_case(1, 1);
    wait_frames(1.3);
    close_case(2, 0);
    wait_frames(1.3);
    close_case(0, 1);
    wait_frames(4.5);
    end_rule_run(0);
  endtask

  // TEST MODE
  // test_mode puts clk_scan on all three clock trees and takes the resets
  // straight from the pins. The bench then drives and samples every port on
  // clk_scan and checks that the core clears its context, locks on a frame
  // start and sends whole, flagged blocks in channel order. The functional
  // clocks keep running, and the stream driver stands aside.
  localparam real SCAN_NS = 40.0;

  task automatic scan_clock();
    forever begin
      #(SCAN_NS / 2);
      clk_scan = 1'b1;
      #(SCAN_NS / 2);
      clk_scan = 1'b0;
    end
  endtask

  task automatic scan_beat(bit valid, bit frame_start);
    @(negedge clk_scan);
    s_axis_tvalid = valid;
    s_axis_tlast  = 1'b0;
    s_axis_tdest  = 7'd0;
    s_axis_tuser  = {23'd0, frame_start};
    s_axis_tdata  = '0;
  endtask

  task automatic run_test_mode();
    int ready_cycle = NONE;
    int beats = 0;
    int blocks_seen = 0;
    int channel = NONE;
    int first_channel = NONE;
    logic [23:0] user;

    limit_us = 80.0;
    test_mode = 1'b1;
    stream_on = 0;
    rst_adc_n = 1'b0;
    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    fork
      scan_clock();
    join_none

    // resets reach the flops without a clock edge
    #(5.0);
    if (s_axis_tready !== 1'b0) fail("s_axis_tready not low under reset in test mode");
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low under reset in test mode");
    repeat (4) @(negedge clk_scan);
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    rst_pkt_n = 1'b1;

    // context clear, counted in clk_scan cycles
    for (int cycle = 1; cycle <= CLEAR_CYCLES + 60; cycle++) begin
      @(posedge clk_scan);
      #(1.0);
      if (s_axis_tready === 1'b1) begin
        ready_cycle = cycle;
        break;
      end
    end
    if (ready_cycle == NONE || ready_cycle < CLEAR_CYCLES)
      fail($sformatf("s_axis_tready rose after %0d clk_scan cycles in test mode, not after the 480-cycle clear", ready_cycle));

    // Three frame starts in a row: one of them meets core phase 0 and
    // starts the engine, which then runs free on empty input.
    repeat (3) scan_beat(1'b1, 1'b1);
    scan_beat(1'b0, 1'b0);
    m_axis_tready = 1'b1;
    for (int cycle = 0; cycle < 800 && blocks_seen < 12; cycle++) begin
      @(posedge clk_scan);
      if (m_axis_tvalid === 1'b1) begin
        if (beats % 3 == 0) begin
          channel = int'(m_axis_tdest);
          user = m_axis_tuser;
          if (first_channel == NONE) first_channel = channel;
          else if (channel != (first_channel + blocks_seen) % CHANNELS)
            fail($sformatf("test mode: block of channel %0d after %0d blocks from channel %0d", channel, blocks_seen, first_channel));
          if (!m_axis_tuser[22]) fail($sformatf("test mode: block of channel %0d on empty input is not flagged", channel));
        end else if (m_axis_tdest != channel || m_axis_tuser != user) begin
          fail($sformatf("test mode: torn block on channel %0d", channel));
        end
        if (m_axis_tlast !== (beats % 3 == 2)) fail($sformatf("test mode: m_axis_tlast %0d on beat %0d of a block", m_axis_tlast, beats % 3));
        if (m_axis_tdata !== 16'd0 && m_axis_tuser[21:16] == 6'd0) fail("test mode: data bits above a count of 0");
        beats += 1;
        if (beats % 3 == 0) blocks_seen += 1;
      end
    end
    $display("test mode: s_axis_tready rose after %0d clk_scan cycles, %0d blocks sent from channel %0d", ready_cycle, blocks_seen, first_channel);
    if (blocks_seen < 12) fail($sformatf("test mode: %0d blocks sent in 800 clk_scan cycles, expected 12", blocks_seen));

    // back to the functional mode under reset
    rst_adc_n = 1'b0;
    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    scan_beat(1'b0, 1'b0);
    test_mode = 1'b0;
    #(100.0);
  endtask

  // MAIN
  initial begin
    clear_state();
    read_settings();
    limit_us = 100.0;
    fork
      core_clock();
      pkt_clock();
      watchdog();
    join_none

    case (test_name)
      "workload", "gaps", "cfg0", "restarts": case_name = test_name;
      default: case_name = "steady";
    endcase
    load_case(case_name);

    case (test_name)
      "workload": run_in_order();
      "cfg0": begin
        run_in_order();
        run_next_case("timing");
        run_truth_case("acquire");
      end
      "gaps": begin
        run_in_order();
        run_next_case("straddle");
        run_next_case("ties");
        run_next_case("relocks");
      end
      "restarts": begin
        run_test_mode();
        run_in_order();
        run_next_case("relock0");
        run_next_case("markers");
      end
      "reset_adc": run_reset_adc();
      "release": run_release();
      "reset_core": run_reset_core();
      "reset_pkt": run_reset_pkt();
      "reset_min": run_reset_min();
      "fifo_reset": run_fifo_reset();
      "close_beat": run_close_beat();
      "stalls": run_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
