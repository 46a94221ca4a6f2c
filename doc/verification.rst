Verification
============

The testbench ``tb/mlsd_tb.sv`` (top ``mlsd_tb``) drives the whole block
through its ports and judges it from the specification and the reference
model. It does not look inside the design. The RTL holds its own assertions,
among them the sample-buffer port check and the check on steps without a
winner in the ACS, and a run fails when one fires.

Testbench
---------

The bench acts as the channelizer and the packet assembler.

- ``s_axis`` plays one line of a case's ``.in.hex`` file per clk_adc cycle.
  A valid beat is held while ``s_axis_tready`` is low, as AXI4-Stream
  requires. Runs on the ``steady`` case loop over its whole frames, so the
  frame order never breaks.
- ``m_axis_tready`` is high unless a run stalls the output.
- A lock mirror follows the specification's input lock, block completeness
  and index grid from the beats that the block accepts. It tells which blocks
  must be flagged and which clk_adc edge took the last beat of every block.
- The monitor takes every beat on ``m_axis``, rebuilds blocks and records the
  clk_pkt edge after which each beat was first valid.

Clocks
~~~~~~

``+period_ns`` sets clk_core. clk_adc comes from the same process at three
times the period, with rising edges on every third clk_core edge, so the two
never drift. clk_pkt runs at 19.9 ns. Against a block period of 24 core
cycles its phase moves by about 1 ns a block, so a few dozen blocks see every
phase of clk_pkt against clk_core.

All resets fall at time 0 and are released after 200 ns (100 ns in
``reset_min``). The stream starts on release and waits on ``s_axis_tready``.

Checks on every run
~~~~~~~~~~~~~~~~~~~

- ``m_axis_tvalid`` is never withdrawn before its handshake, and the beat
  stays steady while it waits, except under ``rst_pkt_n``.
- A block is three beats with one ``m_axis_tdest`` and ``m_axis_tuser``, and
  ``m_axis_tlast`` on beat 2 only. A close beat (zero data, ``tlast``, flag,
  count 0, the destination, index and drop bit of its block) may end a block
  only after ``rst_core_n``. A block cut short by ``rst_pkt_n`` is dropped by
  the monitor. Anything else is a torn block.
- The valid-bit count is at most 48 and the bits above it are zero.
- The first beat after ``rst_pkt_n`` rises is not valid before the sixth
  clk_pkt edge. The reset synchronizer and the write-pointer synchronizer take
  two edges each and the beat register one more.
- ``s_axis_tready`` is low at every clk_adc edge while ``rst_adc_n`` is low
  and high again within 4 clk_adc edges of its release. After ``rst_core_n``
  falls it is low within 4 edges, stays low for at least 480 core cycles and
  rises within 540 core cycles of the release. It is never low outside a
  reset.
- A watchdog ends a run that overruns its time or sees no beat for three
  frames while ``m_axis_tready`` is high.

The last line is ``BENCH PASS`` only when nothing failed. Otherwise it is
``BENCH FAIL`` with the count and the first error, and the first twelve
errors are printed above it.

Runs
----

Each run is selected by ``+test=NAME``. ``reset_min`` also starts every
register at a random value. The sign-off allows twelve runs and all twelve are
taken, so some runs go on with further cases, each from all three resets:
``gaps`` with ``straddle``, ``ties`` and ``relocks``, ``cfg0`` with
``timing`` and ``acquire``, and ``restarts`` with ``relock0`` and ``markers``.

============ ========= ==============================================================
run          case      what it does and checks
============ ========= ==============================================================
workload     workload  Every block compared in order with the model (channel, index,
                       count, flag, drop, bits). Prints the four figures below.
gaps         gaps,     Every block compared in order, across the tvalid gaps, the
             then      wrong tag and both relocks. Unflagged blocks keep one latency.
             straddle, Then all three resets and every block of ``straddle``
             ties and  compared in order, and the same for ``ties`` (below) and
             relocks   ``relocks`` (four restarts in a row, below).
cfg0         cfg0,     Every block compared in order, with configuration of channel 0
             then      in the last beat of slot 79 and of every channel. Then every
             timing    block of ``timing`` (below), and every block of ``acquire``
             and       with each checked packet symbol against the symbol sent
             acquire   (below).
reset_adc    steady    ``rst_adc_n`` alone in mid-traffic, then with a frame start
                       waiting so that the first beat after release locks, then at
                       the minimum length at each core phase of a clk_adc cycle.
release      steady    ``rst_adc_n`` released while each of the 8 beat positions of a
                       slot waits on the port. The waiting beat must be taken within
                       4 clk_adc cycles of release, in the first cycle that
                       ``s_axis_tready`` is high.
reset_core   steady    ``rst_core_n`` alone in mid-traffic, then timed so that a frame
                       start waits through the context clear and must lock the input
                       in the first cycle after it. That frame start is where the
                       looped case begins again, so the engine starts afresh on the
                       model's stream and every block after it must match the model.
reset_pkt    steady    ``rst_pkt_n`` alone with a block half sent, between blocks,
                       for 2 us and at random points. Every block sent matches the
                       model's block of its channel and index.
reset_min    steady    All resets at 100 ns: ``rst_adc_n`` and ``rst_pkt_n`` at each
                       core phase of a clk_adc cycle, ``rst_core_n`` at six successive
                       core-cycle offsets in mid-frame, and all three together.
fifo_reset   steady    ``m_axis_tready`` held low to fill the output FIFO to each level
                       from 0 to 15 beats, then ``rst_pkt_n`` alone, then ``rst_core_n``
                       alone at each level. Between the two, ``rst_pkt_n`` is released
                       at 12 offsets from -2 to 9 core cycles before the write of a
                       block's beat 0, and at 13 points from 10 to 40 ns before it,
                       after which the block must be dropped or each of its beats
                       valid within three clk_pkt cycles of its write.
close_beat   steady    ``rst_core_n`` while beat 1, beat 2 or beat 0 of a block waits
                       on the port with ``m_axis_tready`` low.
stalls       steady    ``m_axis_tready`` low for 1 to 160 clk_pkt cycles and at random
                       for 5 us. Blocks are dropped whole.
restarts     restarts  First 33 us in test mode (below), then every block compared in
                       order: configuration ignored while unlocked, configuration
                       queued while the engine stops for a restart, two restarts 6
                       core cycles apart, timing updates at their clamps and DPSK
                       steps at loop gains of 0. Then every block of ``relock0``
                       and of ``markers`` (below).
============ ========= ==============================================================

Test mode
~~~~~~~~~

The ``restarts`` run starts with ``test_mode`` high and ``clk_scan`` at 40 ns,
while ``scan_en`` stays low. The functional clocks keep running, so only the
clock muxes decide which clock the block sees. The bench drives and samples
the ports on ``clk_scan`` and checks the following.

- Both handshake outputs are low while the reset pins are low, before any
  clock edge, because ``test_mode`` bypasses the reset synchronizers.
- ``s_axis_tready`` rises 480 to 540 ``clk_scan`` cycles after release.
- Three frame starts in a row start the engine (one of them meets the core
  phase of a clk_adc edge), and within 800 cycles the output sends 12 whole
  blocks in channel order, each flagged, with ``m_axis_tlast`` on beat 2.

All three resets are then asserted, ``test_mode`` falls and the run goes on
as an ordinary ``start_up``.

Metric straddle
~~~~~~~~~~~~~~~

The ACS compares two candidates from the low six bits of their path-metric
difference plus the branch terms, with the top four bits resolved ahead for
each carry out of that short sum (the specification, section
*Add-compare-select*). For predecessors 0 and 3 of state 5, a carry of +1
with candidate 3 winning needs ``PM[0]`` below a multiple of 64, ``PM[3]`` at
or above it, and a branch metric of candidate 0 larger than that of candidate
3 by more than ``PM[3] - PM[0]``. Both candidates are allowed on 8DPSK steps
only. None of the other cases has such a step.

The ``straddle`` case has six, one on each of its channels. Each of the six
channels carries an 8DPSK phase walk with Gaussian phase noise from block 0,
at a phase loop gain of 0, so that each survivor's tracker takes the whole
phase error and the metrics of neighbouring states part by up to a branch
metric. A walk has one sample a symbol. The odd samples are zero, so the
derivative and the timing error are zero and ``tau`` stays at 0. The walks'
seeds were picked with the model, and in two of the six steps state 5 lies on
the survivor from which the symbol is decided. The generator stops when no
such step on the decided path is left, for example after a change of
``TRACKERS``. Its check was seen to fail on the ``cfg0`` stream, which has
none.

Ties across a multiple of 64
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every state compares each pair of its candidates ``p < q`` in its own logic.
When the two candidates are equal, ``p`` wins through a tie term, and there is
one term for each carry out of the low sum. On a tie the low sum is 64, 0 or
-64. Ties on a carry of 0, where the top bits of the two metrics agree, occur
in every case. A tie on a carry of +1 needs ``PM[p]`` below a multiple of 64,
``PM[q]`` at or above it and ``BM[p] - BM[q]`` equal to ``PM[q] - PM[p]``. A
carry of -1 is the same with ``p`` and ``q`` the other way round. The term of
carry -2 never decides a compare (see *Mutants and coverage*).

By the model, the other cases have ties of carry +1 or -1 on the decided path
only in some states (carry +1 in states 1, 2 and 4, carry -1 in states 0, 1,
3, 4, 5 and 6). With a tie term stuck at 0, ``q`` wins the tie instead of
``p``, or no candidate wins when a third one ties as well. The state then
takes another predecessor and another symbol, and on the decided path that
symbol reaches the block.

The ``ties`` case carries a walk as in ``straddle`` on every channel. Slot 79
holds eight configuration beats a frame, so the channels are configured over
frames 0 to 9 and every walk starts with its marker in frame 9. The case has
15 frames. The 79 seeds were picked with the model from seeds 100,000 to
199,999, each for the tie terms that it adds on the decided path.

The generator requires the following on the decided path, and stops when one
is missing.

- In every state, a tie on a carry of +1 and one on a carry of -1.
- A tie of predecessors 5 and 6 into state 3 on a carry of +1, which no other
  case has.

The present files have 188 tie terms on the decided path, 87 of them of carry
+1 or -1. The check was seen to fail on the ``straddle`` stream, which lacks
15 of the 16 pairs of state and carry as well as the tie into state 3.

Relocks in engine slot 0
~~~~~~~~~~~~~~~~~~~~~~~~

In ``relock0`` channel 0 runs 8DPSK with a 4-symbol header. Three times, a
marker on beat 0 of slot 0 starts a packet, and the frame start that follows
is accepted 0, 9 and 18 core cycles after engine slot 0 of that frame begins
(input beats 9, 12 and 15 with ``ENGINE_OFFSET`` = 27). Job 0 has then taken
the marker, and the restarted job 0 must work from the context that it stores.
The generator checks from the engine schedule that each relock lands there.

Markers in the late frame
~~~~~~~~~~~~~~~~~~~~~~~~~

The marker queue has two entries, and the second is used only when a marker
of slot ``s + 1`` arrives while that of slot ``s`` still waits for its job. On
the grid this never happens with ``ENGINE_OFFSET`` = 27, so none of the other
cases writes the second entry. It happens in the engine frame that starts 21
core cycles late after a frame start in the first cycle of engine slot 0.

``markers`` has one such relock, in frame 1, and in the late frame markers in
slots 2 and 3, 20 and 21, 45 and 46, 77 and 78. In slots 21 and 78 a second
marker replaces the first while the marker of the slot before still waits.
The marked channels run 8DPSK or pi/4-DQPSK after a 4-symbol header, so a
marker lost or taken by the wrong job changes the valid-bit count of the
blocks that follow. The generator checks from the engine schedule that each
second marker arrives at least 12 core cycles before engine slot ``s`` of the
late frame begins. The check was seen to fail on the ``relock0`` stream,
which has no such pair.

Four restarts in a row
~~~~~~~~~~~~~~~~~~~~~~

``relocks`` carries random samples on every channel. Four frame starts in a
row each cut the frame that the last restart began, in engine slots 20, 36,
27 and 38, so channels 39 to 78 run no job from the first restart to the
fourth. Their stored completeness must not count again, and the ring words
of the blocks that they missed must read as zero.

Timing update on GFSK steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``timing`` case carries GFSK with 40 LSB rms of noise on every channel,
32 channels at timing loop gains of 0 to 3 and the others at 4. On GFSK steps
tau then moves on noise alone, and the rounding of the timing update shows in
the decisions.

A packet of full length is too long for the bench, so ``make drift``
(``python3 model/gen_cases.py --drift``) runs the model on 2,900-symbol
basic-rate packets (BT 0.5, h = 0.32, amplitude 80 to 100 LSB, noise 2 to 4
LSB rms, exact marker estimates) on 12 channels, at symbol clocks from -20 to
+20 ppm, for seeds 1 and 2. It fails when a decided bit differs from the sent
one, the first and last 16 symbols of a packet aside, or when tau leaves the
marker's estimate by more than 256 units (1/8 sample). It takes about three
minutes.

Carrier acquisition
~~~~~~~~~~~~~~~~~~~

``acquire`` puts two packets on every channel (158 in all), each at a random
carrier phase after random GFSK bits, with a clean stepped-phase waveform and
the marker's exact frequency (see the case table in ``tests/cases``). Besides
the comparison with the model, the bench checks each packet symbol that the
specification expects right once the trackers have acquired against the
symbol sent: every symbol past header symbol 10 and past payload symbol 17,
16,236 in all. The check reads ``acquire.truth.hex``, which the generator
forms from the symbols sent. On the RTL of rel-4655820 (the last tracker
shared by states 3 to 7 and following the winner, no limit on the frequency
update) the run failed with 19 misses: a header still wrong at symbol 45 and
8DPSK payloads slipping to their end. On the present RTL it passes. The check
was also seen to fail on a truth file with one value flipped and on a damaged
file (missing, cut, an entry removed). Over the seeds 1 to 160 of the case's
generator, the 142 that fit two packets on every channel (22,436 packets), the
present model missed one symbol at both 4 and 8 trackers: payload symbol 18 of
one DQPSK packet after a 19-symbol header. The model of rel-4655820 missed
symbols in 69 of those seeds at 4 trackers and 29 at 8, with a window of 44
payload symbols for 8DPSK, and mostly on 8DPSK payloads at a false frequency.

Reset release
~~~~~~~~~~~~~

Zero-delay simulation releases both chains of a reset synchronizer on the
same edge. ``make reset-release`` runs ``tb/reset_release_tb.sv`` in Icarus,
which holds one first stage of the synchronizer at 0 over the first edge after
the release, in either order. It covers ``rst_adc_n`` with a frame start
waiting on ``s_axis`` and ``rst_pkt_n`` with blocks coming, the two places
where the two outputs of one synchronizer guard a port. It fails when a beat
is taken while the input register is in reset, when ``m_axis_tvalid`` is high
while the output register is in reset, or when no beat follows a release.

Rules after resets and stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model does not reset or stall, so these runs are judged by the
specification's rules.

- Blocks sent before the first reset of the engine match the model's block of
  the same channel and index, in the model's order, with gaps only where
  blocks were dropped. In ``reset_pkt`` and ``stalls`` the engine is never
  disturbed, so this holds for every block. In ``reset_core`` it holds again
  for every block after the second core reset, and the run fails if fewer
  than 316 blocks were compared there.
- Drop flag: a block that follows missing blocks carries it, the first block
  after ``rst_pkt_n`` carries it, and it never appears without a drop, reset or
  stall behind it.
- Within one core epoch the indices of a channel grow by one. A larger step
  is allowed on a flagged block (a restart) or after a drop. A repeated or
  falling index fails. ``reset_pkt`` and ``stalls`` must see every channel
  cross from 16'hFFFF to 0.
- A block whose own, next or look-ahead block was lost at the input (from
  the lock mirror) must be flagged.
- No block may start between ``rst_core_n`` and the end of its context clear,
  and a block in progress at ``rst_core_n`` continues only with the beat that
  waited on the port, followed by one close beat if the block was partly
  sent.
- ``close_beat`` and ``fifo_reset`` count the close beats: one when a beat
  waited on the port at the reset, none when nothing had crossed.
- At the end every channel sends unflagged blocks again, has sent a block in
  the last frame and has had at most one run of flagged blocks for each reset
  of the engine.
- Every unflagged block sent away from a reset or stall of the output keeps
  the run's one latency, measured as below from the edge that took its last
  beat.

Latency and crossing
--------------------

The specification counts the latency from the clk_adc edge that accepts a
block's last beat (``t_in``) to the core edge that writes its beat 0 into the
output FIFO. The write is not seen at the ports, so we recover it.

- For each block we take ``t_in`` and, for each beat ``b``, the clk_pkt edge
  ``t_v`` after which the beat was first valid. Only beats that did not wait
  on ``m_axis_tready`` are used.
- A candidate latency ``N`` puts the write of beat ``b`` at
  ``t_in + (N + 3b)`` core cycles. The brief window
  ``t_v - 4 T_pkt <= write < t_v`` of every beat 0 bounds ``N``.
- The crossing is a synchronizer, so each beat must first be valid after the
  same number ``k`` of clk_pkt edges past its write. We try every ``N`` in the
  bound and ``k`` from 1 to 4. Because the clk_pkt phase sweeps, exactly one
  pair fits every beat of every block when the latency is constant.
- If no pair fits, we fix ``k`` at the count with the narrowest miss, take
  each block's window of one clk_pkt cycle, and report by how many core cycles
  the windows fail to meet as the spread. The worst block's window gives the
  latency then.

========================== ============================================================
figure                     meaning
========================== ============================================================
latency_cycles_max         ``N``, core cycles
latency_cycles_spread      0 when one ``N`` fits every block, else the width of the miss
crossing_pkt_cycles_max    largest ``(t_v - write) / T_pkt`` over all beats
symbols_per_frame_min      decided symbols (16 a block) of each channel in windows of
                           1,920 core cycles centred on its blocks, least over channels
                           and windows
========================== ============================================================

The workload run prints these as ``FIGURE`` lines. Every run with latency
samples fails when the spread is not 0 or a beat crosses in more than three
clk_pkt cycles, and the workload also fails under 16 symbols a frame.

Restructured RTL
----------------

Where a change reorders the logic of the tracker bank or the ACS without
changing their function, ``scripts/equiv_rtl.sh BASE`` proves both modules
equal to those of an earlier commit by Yosys ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_induct -seq 2``, and fails on any
unproven point, a Yosys error or a missing input. The ACS of ``BASE`` is read
with ``acs_l == 1`` taken as ``!upd_valid``, the relation that the ACS
asserts on every step, since the present ACS reads ``upd_valid`` there.

Against 3e6ccfa (the RTL of rel-3b530cc), the present RTL, with the one-hot
shifts and the limit picks beside the frequency adders in the tracker bank
and the one-hot rank in the ACS, was proven equal at 5,466 points (tracker
bank) and 19,247 points (ACS), and the bench passed 18 of 18 items with a
latency of 3,888 cycles. The script was seen to fail on two bad inputs: a
base whose ports differ (8c665c7, "Can't match gate port") and a copy of
the present RTL with the ``state5_no_winner`` fault planted in the ACS (40
of 18,009 points unproven).

Not checked
-----------

- Block data after ``rst_adc_n``, and after the core resets of ``reset_min``,
  ``fifo_reset`` and ``close_beat``. The model does not reset, so those blocks
  are judged by the rules above, not bit for bit.
- Whether a configuration beat cut by ``rst_adc_n`` is applied whole or
  dropped whole. Either is allowed, and the steady case has no configuration.
- Context contents after a reset during a store-back, other than through the
  flags, indices and latency of the blocks that follow.
- The fill level in ``fifo_reset`` is counted on the core side from the
  predicted writes. A beat written in the few core cycles that the reset
  takes to cross may fall either side.
- Scan shift. ``scan_en`` is held at 0, and ``scan_out`` is tied low until
  the chains are stitched.
- Block contents in test mode, where all three domains share one clock and
  the input frame no longer spans one engine frame.
- Steps without a winner in the netlist and mutant runs, which keep no
  assertions (see *Steps without a winner*).

Mutants and coverage
--------------------

The sign-off draws 30 mutants over all modules and 20 in control logic and
runs the twelve runs on each. The draw follows the RTL. The figures below are
from ``signoff run signoff/mlsd.toml --only lock,design,bench,mutants,coverage``
in the sign-off run of rel-f788a4e, on the RTL with the ranked trackers, the
moved phases picked by the winner's class, the one-hot shifts and limit picks
of the tracker update and the one-hot ranks (commit f788a4e), with the
``acquire`` case in the ``cfg0`` run. The draw of 3b530cc gave the same
counts, and its survivors were the same five changes under other numbers. In this RTL
every ACS state keeps its own registered copies of the eight path metrics and
the eight tracker picks, and forms its own metric differences, compares and
tie terms from them (the specification, section *Add-compare-select*). The
branch metric unit forms the branch term of every state, predecessor and
tracker and registers it, so the ACS only picks it by tracker. The two GFSK
branches with ``dd = 4`` read the register of predecessor ``p XOR 4``, whose
term they always equal. The tracker error is formed from registered
``phase - delta + 1`` by predecessor. For a predecessor that reads the
winner's tracker on a GFSK step, that word is picked among seven moved phases
by the count of the winner's set bits, which the ACS gives one-hot. The ACS
holds the assertion on steps without a winner.

============================ ============================= =======
figure                       result                        bar
============================ ============================= =======
mutants over all modules     27 of 30 caught, 2 proved     85%
                             equivalent (90.0%)
mutants in control logic     18 of 20 caught, 1 proved     70%
                             equivalent (90.0%)
RTL lines                    1,180 of 1,190 (99.2%)        90%
RTL branches                 581 of 586 (99.1%)            90%
simulation of the 12 runs    8.4 s in all                  40 s
============================ ============================= =======

The ``markers`` case adds 102 us of simulated time to the ``restarts`` run,
which now ends at 715 us.

In the draw of 3b530cc, mutant 20 inverted the tie term of the state-5 compare for a carry of +1 in
``acs``, so candidate 0 beats candidate 3 whenever their low sum carries +1
and they do not tie. The ``gaps`` run caught it in its ``straddle`` part.
The first block to differ is channel 5, index 16'hFFFD, sent with bits
``00001cf37658`` where ``21a1dcf37658`` is expected. The upper bits are
zero, as a survivor register reads after a step without a winner in its state (the specification, section
*Add-compare-select*). Mutants are simulated without assertions, so the run
fails on this block compare and not at the ACS assertion. With no mutant on,
the same build passes the ``gaps`` run.

Mutant 22 of that draw stuck the tie term of predecessors 5 and 6 of state 3 for a carry
of +1 at 0, so candidate 6 wins where the two tie across a multiple of 64. No
other case has such a step, and the ``gaps`` run caught it in its ``ties``
part. The first block to differ is channel 69, index 16'h0006, sent with bits
``012ddb09f13b`` where ``012dfb09f13b`` is expected.

Mutant 95 of that draw stuck the restart term in the load of the channel field of entry
1 of the marker queue in ``context``, so that field keeps its reset value of
0. Entry 1 is written only in the late engine frame after a relock in engine
slot 0 (see *Markers in the late frame*), so only the ``markers`` case reaches
it. The marker of slot ``s + 1`` then waits in entry 1 for a job of channel
0. The ``restarts`` run caught it there, and the first block to differ was
channel 3, index 16'hFFFD, sent with bits ``000000006666`` where
``000000001999`` is expected.

Three mutants over all modules and two in control logic survive. None of them
changes the ports under the specification's inputs, for the reasons below.
A survivor of an earlier draw (``tracker_bank``, the load enable of
``phase``) is in neither, and its reason stays under *Steps without a winner*.

================================== ==========================================================
survivor                           why no run catches it
================================== ==========================================================
``sync_bit``, first stage of bit 0 The clk_core side holds ``write_gray`` at 0 from the third
of the write-pointer synchronizer  clk_core edge after ``rst_pkt_n`` falls until after the
in ``axis_out`` never reset        clk_pkt side has left reset, since ``core_open`` waits for
(survivor 12)                      ``pkt_released`` through its own synchronizer. A reset of
                                   100 ns gives the stage at least two clk_pkt edges in that
                                   span, so it holds 0, its reset value, when the second
                                   stage is released. ``rst_core_n`` alone leaves these
                                   synchronizers running.
``acs``, ``rst_sync_n`` stuck at   Every copy loads ``pred_tracker_next`` in every cycle,
1 in the reset of                  and without ``acs_valid`` that is the context's map, which
``pred_tracker_copy``              gives tracker 0, the reset value, while the last winner
(survivor 1)                       and the tracker names are at their reset. The reset clears
                                   them and ``acs_valid`` on the same edge, so a copy that
                                   misses its reset differs only in the cycle after that
                                   edge, which is not a step, and holds tracker 0 again from
                                   the next edge. The copies
                                   reach state only through the state's compare, whose
                                   results are kept in a step (``pm``, ``dec``, the ancestor
                                   trackers and ``pred_tracker_next``) or read in the cycle
                                   after one (``source``, which the trackers take only under
                                   ``upd_valid``).
``acs``, ``upper_zero`` of state   The bit enters only the tie term of carry -2,
6, predecessors 2 and 3, carry -2, ``upper_zero & low_zero`` with ``low_sum[7:6]`` = 2'b10.
stuck at 0 (survivor 22)           ``low_sum`` is the 7-bit difference of the low six bits
                                   (-63 to 63) plus one 5-bit branch term and less another
                                   (0 to 31 each), so it lies between -94 and 94 and never
                                   wraps in its 8 bits. A carry of -2 with ``low_sum[5:0]``
                                   = 0 would need -128, so the term is always 0. This holds
                                   for the carry -2 term of every state and pair.
``branch_metrics``, ``bm_valid``   The ACS reads a branch term only in the step after the
stuck at 1 as the load enable of   cycle with ``bm_valid``, where the register holds the
a branch term register (state 7,   value loaded then whether or not it loads in other cycles.
predecessor 1, tracker 1)          Values taken in other cycles reach only registers that
(survivor 101)                     load on a step, or ``source``, which the trackers read
                                   only after a step. The enable only saves power.
``interpolator``, ``issue_q``      ``v1_q`` is read into ``s2_v1`` in the cycle after each
stuck at 1 as the load enable of   issue, and holds the value loaded at the issue there
``v1_q`` of part 1, offset 1       whether or not it loads in other cycles. Values taken in
(survivor 110)                     other cycles reach only registers that load on a valid
                                   step. The enable only saves power.
================================== ==========================================================

Each state holds 28 pairs with four tie terms each, 896 terms in all, and
the 224 of carry -2 are equivalent as survivor 22 is. By the model, the ties
on the decided path of all cases of rel-4655820 reached 124 of the 224 terms
of carry 0 and 97 of the 448 terms of carry +1 or -1, 87 of the latter in
``ties``. In the present ``ties`` case 127 tie terms decide a step on the
decided path, 21 of them on a carry of +1 or -1. The other present cases
were not counted this way. Such ties
in the walks are nearly all between predecessors that are neighbours in phase
(``q - p`` = 1 or 7), whose pairs give 80 of the 97 terms. Ties between other
pairs are rare, so a later draw can still leave a tie term of carry +1 or -1
standing. Such a survivor needs directed steps of its own, found in the same
way.

Five branches are not reached: the ``cnt`` saturation at 4095, which needs a
packet of 256 frames, and the four clamps of the derivative and the
interpolant, which no present case reaches.

Steps without a winner
~~~~~~~~~~~~~~~~~~~~~~

The survivor of the earlier draw matters only after a step in which no
allowed candidate beats every other, in some state or in the winner search. The specification allows
such a step once the metrics spread by more than 512 (for example DQPSK steps
followed by 8DPSK steps with no restart between them), so it cannot be ruled
out for every input, only for the runs.

The ACS checks every step in the update stage with the assertion below. Every
state must take a predecessor (``dec[s]`` not zero) and the winner search must
find a winner (``winner_now`` not zero). The check is in the RTL because the
bench may not look inside the design.

.. code-block:: systemverilog

  always_ff @(posedge clk) begin
    if (rst_sync_n && upd_valid) begin
      for (int s = 0; s < 8; s++) begin
        assert (dec[s] != 8'd0);
      end
      assert (winner_now != 8'd0);
    end
  end

The assertion runs in the bench and coverage runs, and in the run of the table
above no run stopped at it, so every step of the twelve runs had a winner.
Netlists and mutants keep no assertions. In the gate-level runs and under
mutants a step without a winner shows only through the blocks, as it did for
mutant 20 of the draw of 3b530cc.

The assertion was seen to fail on two deliberate faults, each planted in a
copy of the project by ``signoff run signoff/mlsd.toml --only faults``.

- ``state5_no_winner``: no candidate wins into state 5.
- ``search_no_winner``: state 5 never wins the winner search.

With either fault every one of the twelve runs stopped at the assertion
before it printed a verdict, at 5.666 us and 5.691 us into ``workload``:

.. code-block:: text

  [5666000] %Error: acs.sv:277: Assertion failed in mlsd_tb.dut.u_acs.unnamedblk4: 'assert' failed.
  [5691000] %Error: acs.sv:279: Assertion failed in mlsd_tb.dut.u_acs: 'assert' failed.

The generator adds a check of its own. It runs the model in its strict mode,
which stops at such a step, on every case at every tracker count from 4 to 8,
and every block of ``workload``, ``gaps``, ``straddle``, ``ties``, ``cfg0``
and ``restarts`` is compared with the model. The rule runs loop the ``steady``
case past what the model predicts, and there the assertion is the only check.
