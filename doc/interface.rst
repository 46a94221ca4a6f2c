Fuyuel-MLSD interface
=====================

The block ``mlsd`` takes the channelizer's stream on one 64-bit AXI4-Stream
input (``s_axis_``, clk_adc) and sends decided bits to the packet assembler on
one 16-bit AXI4-Stream output (``m_axis_``, clk_pkt). The block has no
register file. Channel parameters are written in-band by configuration beats
on the input stream, so the ports below are the whole interface.

Ports
-----

All signal ports are sampled or launched on the rising edge of the named clock.

================= === ===== ============ ===== ===================================================
port              dir width timing       side  meaning
================= === ===== ============ ===== ===================================================
clk_adc           in  1                  north input clock, 40 MHz
clk_core          in  1                  north engine clock, 120 MHz
clk_pkt           in  1                  east  output clock, 50 MHz
clk_scan          in  1                  south scan shift clock, 25 MHz
rst_adc_n         in  1     asynchronous west  input-side reset, active low
rst_core_n        in  1     asynchronous west  core reset, active low
rst_pkt_n         in  1     asynchronous east  output-side reset, active low
test_mode         in  1     static       south selects clk_scan into every clock tree and bypasses the
                                               reset synchronizers
scan_en           in  1     clk_scan     south shift enable
scan_in           in  16    clk_scan     south scan chain inputs
scan_out          out 16    clk_scan     south scan chain outputs
s_axis_tdata      in  64    clk_adc      west  four samples, or a configuration word in slot 79
s_axis_tvalid     in  1     clk_adc      west  beat valid
s_axis_tready     out 1     clk_adc      west  beat accepted when high with ``s_axis_tvalid``
s_axis_tlast      in  1     clk_adc      west  last beat of a slot
s_axis_tdest      in  7     clk_adc      west  slot number, 0 to 79
s_axis_tuser      in  24    clk_adc      west  frame start and packet-start marker fields
m_axis_tdata      out 16    clk_pkt      east  16 decided bits
m_axis_tvalid     out 1     clk_pkt      east  beat valid
m_axis_tready     in  1     clk_pkt      east  beat taken when high with ``m_axis_tvalid``
m_axis_tlast      out 1     clk_pkt      east  last beat of a block
m_axis_tdest      out 7     clk_pkt      east  RF channel, 0 to 78
m_axis_tuser      out 24    clk_pkt      east  block index, valid-bit count, flag and drop
================= === ===== ============ ===== ===================================================

In the RTL ``scan_out`` is tied low and ``scan_en`` and ``scan_in`` are not
read. They reach the flops once the chains are stitched after global
placement.

Port timing budgets
~~~~~~~~~~~~~~~~~~~

Delays are taken from the mean clock arrival at the port registers.

==================== ========= ===============================================
ports                clock     budget
==================== ========= ===============================================
``s_axis_*`` inputs  clk_adc   input delay 11.0 ns max, 1.0 ns min
``s_axis_tready``    clk_adc   output delay 12.0 ns max, 0 ns min
``m_axis_*`` outputs clk_pkt   output delay 9.0 ns max, external hold 0.5 ns
``m_axis_tready``    clk_pkt   input delay 9.0 ns max, 0 ns min
other ports          own clock 25% of the clock period, in and out
==================== ========= ===============================================

Clocks and resets
-----------------

=========== ========= ===========================================================
clock       period    relation
=========== ========= ===========================================================
clk_core    8.333 ns  reference
clk_adc     25.000 ns synchronous to clk_core at 1:3, rising edges aligned at the pins
clk_pkt     20.000 ns asynchronous to clk_adc and clk_core
clk_scan    40.000 ns shift mode only (``test_mode`` = 1, ``scan_en`` = 1)
=========== ========= ===========================================================

In the functional mode ``test_mode`` and ``scan_en`` are held low.

============ =========================== ===========================================
reset        domain                      minimum length
============ =========================== ===========================================
rst_adc_n    input side (clk_adc)        100 ns
rst_core_n   engine and context          100 ns
             (clk_core, taken on clk_adc
             as well)
rst_pkt_n    output side (clk_pkt)       100 ns
============ =========================== ===========================================

Each reset is active low and can be asserted at any time. 100 ns is 4 clk_adc,
12 clk_core and 5 clk_pkt cycles, long enough for both synchronizers of the
reset and its crossing into the other domains. The handshake flops behind
``s_axis_tready`` and ``m_axis_tvalid`` clear as soon as their reset pin falls.
All other flops, apart from the synchronizers, are reset on clock edges.

Input stream
------------

Frame order
~~~~~~~~~~~

A frame is 640 beats (16 us). Beat ``b = 8s + j`` carries beat ``j`` (0 to 7)
of slot ``s`` (0 to 79). Slots 0 to 78 carry RF channels 0 to 78, and slot 79
carries configuration beats. The block expects one beat on every clk_adc cycle
once a frame has started.

================ ==================================
field            value on beat ``8s + j``
================ ==================================
s_axis_tvalid    1
s_axis_tdest     ``s``
s_axis_tlast     1 when ``j`` = 7
s_axis_tuser[0]  1 when ``s`` = 0 and ``j`` = 0
================ ==================================

The input is unlocked after a reset. Unlocked, every beat is accepted and
discarded until a beat with ``tuser[0]`` = 1 and ``tdest`` = 0 arrives. That
beat locks the input and is taken as beat 0 of a frame. Locked, a beat that
breaks any rule of the table above is a frame error (a cycle with
``s_axis_tvalid`` low counts as one). On a frame error the input unlocks and
the beat is discarded. A beat that is itself a frame start relocks at once and
is taken as beat 0.

A block is the 8 beats of one RF slot in one frame. It is complete when all 8
beats were accepted while locked in that frame. Samples of an incomplete block
are read as zero by the engine, and every output block whose decisions used it
is flagged.

Sample beat
~~~~~~~~~~~

Block ``k`` of a channel holds samples ``32k`` to ``32k + 31``, two per symbol.
Beat ``j`` holds samples ``32k + 4j + i`` for ``i`` = 0 to 3, each an 8-bit
signed I and Q pair.

============= ======================================
tdata bits    content
============= ======================================
[7:0]         I, sample ``4j``
[15:8]        Q, sample ``4j``
[23:16]       I, sample ``4j + 1``
[31:24]       Q, sample ``4j + 1``
[39:32]       I, sample ``4j + 2``
[47:40]       Q, sample ``4j + 2``
[55:48]       I, sample ``4j + 3``
[63:56]       Q, sample ``4j + 3``
============= ======================================

Even samples fall on the symbol instant, so ``tdata[31:0]`` is symbol
``16k + 2j`` and ``tdata[63:32]`` is symbol ``16k + 2j + 1``.

Input user fields
~~~~~~~~~~~~~~~~~

============ =========== ==================================================================
tuser bits   field       meaning
============ =========== ==================================================================
[0]          frame start beat 0 of slot 0
[1]          marker      a packet starts in this beat
[3:2]        position    sample of the beat (0 to 3) at which the packet starts
[11:4]       timing      unsigned timing estimate in 1/128 sample (0 to 255)
[23:12]      frequency   signed frequency estimate in 1/4096 of a circle per symbol
============ =========== ==================================================================

Bits [23:2] are read only when ``tuser[1]`` = 1 on an accepted beat of an RF
slot while the input is locked. A marker on beat ``j`` starts the packet at
symbol offset ``(4j + position) >> 1`` of the block. Markers in slot 79 are
ignored.

Configuration beat
~~~~~~~~~~~~~~~~~~

A beat of slot 79 with ``tdata[63]`` = 1 and a channel number of 0 to 78 sets
the parameters of that channel. All other beats of slot 79 are ignored.

============ ========= ===== ================================================
tdata bits   field     reset meaning
============ ========= ===== ================================================
[63]         valid           1 for a configuration beat
[62:56]      channel         RF channel, 0 to 78
[55:33]                      ignored
[32:21]      hlen      126   header length in symbols
[20:18]      kt        4     timing loop gain (right shift)
[17:15]      ki        6     frequency loop gain (right shift)
[14:12]      kp        2     phase loop gain (right shift)
[11:10]      rate      0     payload: 0 basic rate, 1 pi/4-DQPSK, 2 8DPSK, 3 basic rate
[9:8]        isi       0     second channel tap, ``isi / 8`` of the first
[7:0]        hphase    164   pi times the modulation index, 1/1024 of a circle
============ ========= ===== ================================================

A configuration beat accepted while locked in input frame ``k`` applies from
block ``k`` of its channel onwards. A core reset returns every channel to the
reset values.

Output stream
-------------

A block is sent as three beats with the same ``m_axis_tdest`` and
``m_axis_tuser``. Decided bits are packed from bit 0 in decision order. A GFSK
symbol gives one bit, a pi/4-DQPSK symbol ``S[1]`` then ``S[0]``, and an 8DPSK
symbol ``S[2]``, ``S[1]`` and then ``S[0]``. Bits above the valid-bit count are
zero.

====== ================ ============
beat   m_axis_tdata     m_axis_tlast
====== ================ ============
0      bits 15:0        0
1      bits 31:16       0
2      bits 47:32       1
====== ================ ============

============ ========== ===============================================================
tuser bits   field      meaning
============ ========== ===============================================================
[15:0]       index      block index, the count of input frames, wrapping at 16'hFFFF
[21:16]      count      valid bits of the block, 0 to 48
[22]         flag       the decisions may be wrong (see below)
[23]         drop       at least one block of any channel was dropped since the last
                        block sent
============ ========== ===============================================================

Block ``k`` of each channel carries the index of input frame ``k``. After a
core reset the input frame of the first lock has index 16'hFFFC, so the first
block sent carries 16'hFFFA. The index then grows by one every 1,920 core
cycles on the grid of frame starts that the last lock set, whether a frame
start came or not, and a lock at another position takes the next index.
Block ``k`` is flagged when any of blocks ``k``, ``k + 1`` and ``k + 2`` of the
channel is incomplete, or when its job starts in the first two engine frames
after an engine restart.

Handshake and latency
---------------------

- ``s_axis_tready`` is high unless the input side is in reset, the core is in
  reset, or the core is clearing its context. While it is high each beat is
  accepted, and the input never stalls the channelizer.
- The block holds ``m_axis_tvalid`` and all output fields steady until the
  beat is taken. Only ``rst_pkt_n`` withdraws a beat.
- ``m_axis_tready`` must stay high. The output FIFO holds 16 beats, and a
  stall that fills it drops blocks. The beat offered on ``m_axis`` is held
  apart from the 16 entries.

The latency of block ``k`` of channel ``s`` runs from the clk_adc edge that
accepts beat 7 of slot ``s`` in input frame ``k`` to the core edge that writes
beat 0 of that block into the output FIFO. It is ``LATENCY_CYCLES`` core cycles
for every channel, rate and packet. Only the flagged blocks of the late engine
frame after a relock in engine slot 0 are written later (see *Ordering*).
Beats 1 and 2 are written 3 and 6 core cycles after beat 0, and each beat
appears on ``m_axis`` within three clk_pkt cycles of its write while
``m_axis_tready`` is high. The decisions of block ``k`` are made while block
``k + 1`` is processed, so the latency is two frames (3,840 cycles) plus
``ENGINE_OFFSET`` and the pipeline. With ``ENGINE_OFFSET``
set to 27 it is 3,888 cycles, against the specification's limit of 6,000.

Resets at the ports
-------------------

================ ================================================================
reset alone      seen at the ports
================ ================================================================
``rst_adc_n``    ``s_axis_tready`` falls at once and rises on a clk_adc edge once
                 the reset synchronizer has released. The input unlocks and
                 relocks at the next frame start. Blocks whose beats were lost
                 are flagged. The output keeps running, and a relock at the old
                 alignment does not restart the engine.
``rst_core_n``   ``s_axis_tready`` falls on the clk_adc edge on which the core's
                 reset starts and stays low until the 480-cycle context clear has
                 ended. The input unlocks, and the next frame start restarts the
                 engine with block index 16'hFFFC and reset parameters. Its
                 first blocks are flagged. A beat offered on ``m_axis`` is held
                 until it is taken, and the beats behind it in the FIFO are lost.
                 If a block was partly sent, one close beat follows (below).
                 The drop state clears with the core, so the drop bit of the
                 first block sent after the reset counts only drops after the
                 reset.
``rst_pkt_n``    ``m_axis_tvalid`` falls at once, and a partly sent block is not
                 completed. The FIFO is emptied, blocks finished before both
                 sides are out of reset are dropped, and the next block sent
                 carries the drop flag. Because the engine is not disturbed,
                 each block sent after release matches the one that a run
                 without the reset would send for that channel and index.
================ ================================================================

The close beat has ``m_axis_tdata`` = 0, ``m_axis_tlast`` = 1, flag = 1 and
count = 0. It carries the ``m_axis_tdest``, index and drop bit of the block
that it closes, because a stream packet keeps one destination. After the close
beat the output sends only whole blocks.

Ordering
--------

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

=============================== ===================================================
case                            outcome
=============================== ===================================================
sample-buffer write and read    The writer fills slot ``s + 1`` while the engine
                                reads slot ``s``, and a channel's 19-word ring holds
                                the 17 words in use with two to spare. The two ports
                                of a macro never access one address in the same
                                cycle. The RTL asserts this at every core edge.
configuration and context swap  Configuration is written from cycle 3 of engine
                                slot 78, after channel 78 has read its parameters,
                                to the end of engine slot 79. Channel 0 reads its
                                parameters in slot 0, after slot 79 has ended, so a
                                beat for channel 0 in the last beat of slot 79
                                applies from block ``k`` like a beat for any other
                                channel.
repeated configuration          Of two beats for one channel in one frame, the
                                later one wins.
configuration and input reset   A configuration beat or marker accepted, or a
                                block completed, in the 12 core cycles before
                                ``rst_adc_n`` falls may be kept or lost. A
                                configuration beat is applied whole or dropped
                                whole.
marker and context store-back   A marker of input frame ``k`` is merged when the
                                channel's context is stored after block ``k - 1``,
                                so it takes effect from step 0 of block ``k``.
                                A second marker for the same block replaces the
                                first.
marker and configuration        A marker and a configuration beat of frame ``k``
                                for one channel both apply from block ``k``. The
                                marker sets the packet state and the beat sets the
                                parameters.
output FIFO full                A block needs three free entries when its
                                decisions are complete. Otherwise the whole block
                                is dropped, and the next block sent, of any
                                channel, carries the drop flag.
relock at the same alignment    The engine runs on. Blocks with missing beats are
                                flagged, and the latency is unchanged.
relock at another alignment     The job of the engine slot in which the frame
                                start is accepted runs to its end, as do the jobs
                                before it, and no job of a later slot of that
                                engine frame starts. A job whose cycle 0 begins
                                on the core edge that accepts the frame start
                                runs to its end. Markers waiting for those
                                later slots are dropped. The engine restarts
                                ``ENGINE_OFFSET`` cycles after the new frame start,
                                or later after a relock in engine slot 0. Blocks
                                whose jobs start in the first two engine frames
                                after the restart are flagged, and the latency is
                                ``LATENCY_CYCLES`` again after them.
relock in engine slot 0         Job 0 runs to its end and stores channel 0's
                                context, with a marker that it took merged. The
                                new engine frame starts no earlier than 48 core
                                cycles after job 0 began, which is up to 21 cycles
                                after ``ENGINE_OFFSET``, and its slot 79 is short by
                                as many cycles, so the next frame is aligned again.
                                The writer skips the beats of input slot 0 until
                                the slot's last read. Channel 0's block of the new
                                frame then reads as incomplete, and every block
                                whose decisions use it is flagged.
=============================== ===================================================
