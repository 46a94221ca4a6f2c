Fuyuel-MLSD specification
=========================

Fuyuel-MLSD is the demodulator of a Bluetooth BR/EDR capture receiver. It takes
the 80 channel slots of the channelizer on one AXI4-Stream input, runs a
coherent maximum-likelihood sequence detector for each of the 79 RF channels in
a fixed time-shared schedule, and sends the decided bits to the packet assembler
on a second AXI4-Stream output. The block is one flat level named ``mlsd`` in
IHP SG13G2, with the kit's standard cells and ten
``RM_IHPSG13_2P_512x32_c2_bm_bist`` two-port SRAM macros.

This document is the specification that the reference model, the RTL and the
testbench are written from. The ports and fields seen by users are tabled in
the Fuyuel-MLSD interface. Where this document gives a formula, the model and
the RTL compute that formula bit for bit.

The RTL is frozen at commit 42c149d. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, written in its commit.

Notation
--------

- ``a >>> n`` is an arithmetic right shift (floor division by 2^n).
- ``rnd(x, n)`` is ``(x + 2^(n-1)) >>> n`` for ``n > 0`` and ``x`` for
  ``n = 0``. It rounds ``x / 2^n`` to the nearest integer, and a tie rounds up
  (towards plus infinity), so ``rnd(-3, 1)`` is -1 and ``rnd(3, 1)`` is 2. A
  clamp around it applies to the rounded value. The timing, phase and
  frequency loops shift their errors with ``rnd``, because a floor shift turns
  every small negative error into -1 and every small positive one into 0, and
  zero-mean noise then walks the loop by about half a unit per step.
- ``wrap10(x)`` is ``x mod 1024`` read as a 10-bit two's-complement number
  (-512 to 511).
- ``clamp(x, lo, hi)`` limits ``x`` to the closed range.
- Phases are 10-bit unsigned numbers, 1024 to the full circle, taken mod 1024.
- A block is 16 symbols of one channel. Block ``k`` of channel ``s`` is the
  block whose samples arrive in input frame ``k``.

Clocks and modes
----------------

=========== ============ ============== =====================================================
clock       period       source         relation
=========== ============ ============== =====================================================
clk_core    8.333 ns     chip clock     engine, context and the write side of the output FIFO
clk_adc     25.000 ns    chip clock     synchronous to clk_core at 1:3, rising edges aligned
clk_pkt     20.000 ns    host side      asynchronous to both, read side of the output FIFO
clk_scan    40.000 ns    test pins      scan shift only
=========== ============ ============== =====================================================

Each functional clock passes a clock mux at its root. ``test_mode`` high
selects ``clk_scan`` into all three trees. The modes are ``func``
(``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (both high).

Paths between clk_adc and clk_core are ordinary synchronous paths. Data cross
between clk_core and clk_pkt only through the output FIFO, whose Gray-coded
pointers pass two-flop synchronizers.

Frame and schedule
------------------

A frame is 1,920 clk_core cycles, 640 clk_adc cycles or 16 us. It has 80 slots
of 24 core cycles (8 input beats). Slots 0 to 78 carry RF channels 0 to 78 and
slot 79 is the control slot.

Input frame
~~~~~~~~~~~

The channelizer sends each slot's 8 beats back to back in slot order, so beat
``8s + j`` of the frame (``j`` = 0 to 7) carries slot ``s``. Beat 0 of the frame
has ``s_axis_tuser[0]`` set. ``s_axis_tlast`` is set on beat 7 of each slot.
Each beat of an RF slot holds four samples (8-bit I and 8-bit Q each), so the
8 beats of a slot carry the 32 samples, or 16 symbols, of one block. Beat ``j``
of block ``k`` holds symbols ``16k + 2j`` (``tdata[31:0]``) and
``16k + 2j + 1`` (``tdata[63:32]``). A symbol word holds the sample at the
symbol's even half-symbol instant in bits [15:0] and the odd one in bits
[31:16], with I in the low byte and Q in the high byte of each sample. Sample
``2n`` of a channel is the first sample of symbol ``n``.

Input lock
~~~~~~~~~~

The input logic is either unlocked or locked.

- Unlocked, every beat is accepted and discarded. A beat with
  ``s_axis_tuser[0]`` = 1 and ``s_axis_tdest`` = 0 locks the input and is
  taken as beat 0 of a frame.
- Locked, the input expects beat ``b`` (0 to 639) on each clk_adc cycle. A
  frame error is any of: ``s_axis_tvalid`` low, ``s_axis_tdest`` not equal to
  ``b / 8``, ``s_axis_tlast`` not equal to ``(b mod 8 = 7)``, or
  ``s_axis_tuser[0]`` not equal to ``(b = 0)``. On a frame error the input
  unlocks and the beat is discarded, except that a beat that is itself a frame
  start (``tuser[0]`` = 1, ``tdest`` = 0) relocks at once and is taken as beat 0.
- A block is complete when all 8 beats of its slot were accepted while locked
  in one frame. The engine reads each sample word of an incomplete block as
  zero, and the state of a channel thus never depends on stale or power-up
  contents of the sample buffer. Each output block whose decisions used an
  incomplete block is flagged (see *Output*).

``s_axis_tready`` is high whenever neither the input logic nor the core is in
reset or clearing its context. While it is high each beat is accepted, and the
input never stalls the channelizer.

Engine frame
~~~~~~~~~~~~

The engine frame starts ``ENGINE_OFFSET`` core cycles after the core edge on
which the input frame start is accepted, and then runs free. The two frames
never drift, because both clocks come from one source. At each lock, the core
compares the accepted frame start with the engine frame. A relock at the
expected position changes nothing in the engine. If the engine is not
running, or the frame start is not where the engine frame expects it, the
engine restarts.

- The job of the engine slot in which the frame start is accepted runs to its
  end, as does every job that started before it. A job whose cycle 0 begins
  on the core edge that accepts the frame start runs to its end. No job of a later slot of
  the interrupted engine frame starts. A frame start accepted in engine slot
  79 lets that slot end, so all 79 jobs of the frame have run.
- The new engine frame starts ``ENGINE_OFFSET`` core cycles after the new
  frame start, but no earlier than ``JOB_SPACING`` (48) core cycles after the
  last job of channel 0 started. A job stores its context up to job cycle 46
  and the next job of the channel loads from job cycle 0, and 48 is the next
  clk_adc edge, so every slot still starts on a clk_adc edge.
- Every block whose job starts in the first two engine frames after a restart
  is flagged.

Only a frame start accepted in cycles 0 to 18 of engine slot 0 meets the
``JOB_SPACING`` bound. For acceptance in slot cycle ``c`` the new engine frame
starts ``lag = 21 - c`` core cycles late. Its slots 0 to 78 run ``lag`` cycles
behind the grid, and its slot 79 is ``lag`` cycles short, so that the next
engine frame is aligned again and a frame start on the grid is still taken as
expected. Every block that this frame sends is flagged and is written ``lag``
cycles later than ``LATENCY_CYCLES`` would place it.

Each channel has one bit in the context unit that every restart clears and
every start of a job of the channel sets. A job that finds the bit of its
channel clear takes the stored completeness of blocks ``k - 1`` and ``k`` as
incomplete, since a restart came between it and the job that stored them.
The channels whose slots did not run in the interrupted frame keep their
context as it was.

In engine slot ``s`` (s = 0 to 78) of engine frame ``k + 1`` the engine runs
the 16 trellis steps of block ``k`` of channel ``s``, and spends the other 8
cycles of the slot on the context swap. Engine slot ``s`` runs while input slot
``s + 1`` arrives, so the writer is always one channel ahead of the reader.
During engine slot 79 no channel is live. Configuration is written in that
slot and at the end of slot 78 (see *Configuration and markers*).

Ring position
~~~~~~~~~~~~~

Each channel slot ``s`` owns a ring of 19 double words (38 symbols) in the
sample buffer. Symbol ``n`` of channel ``s`` lies at double-word address
``A = 19s + ((n >>> 1) mod 19)``, in the even macro of pair ``A >> 9`` when
``n`` is even and in the odd macro otherwise, at macro address ``A mod 512``.
The ring position of the frame (block count mod 19) is kept by one counter in
the scheduler. The writer takes it over the 1:3 crossing and never derives it
from the block index.

The engine reads one word per cycle on port B. For block ``k`` it reads the 18
words of symbols ``16k - 1`` to ``16k + 16``, with two priming reads in the swap
gap and one read per step. The writer writes block ``k + 1`` of channel ``s + 1``
meanwhile, and the ring holds the 17 double words in use with two to spare.
The two ports of a macro therefore never meet on one address. An assertion in
the sample buffer checks this at every core clock edge in the testbench runs.

Block index
~~~~~~~~~~~

The block index is a 16-bit count of input frames, kept with the ring
position in the scheduler. The input frame of the first lock after a core
reset has index ``INDEX_START`` (16'hFFFC in the package), so that each test of
more than four frames crosses the wrap from 16'hFFFF to 0. The first engine
frame processes the block before it. Once the engine runs, the index grows by
one every 1,920 core cycles on the grid of input frame starts that the last
lock set, whether a frame start came or not. A lock at another position moves
the grid, and the new frame takes the next index. The ring position is 0 for
the input frame of the first lock and moves with the index, mod 19. Block ``k``
of each channel carries the index of input frame ``k``.

Completeness
~~~~~~~~~~~~

When block ``k`` of channel ``s`` is processed, in engine frame ``k + 1``, the
input side gives the completeness of block ``k + 1`` (its slot has just ended),
and the channel's context holds that of blocks ``k - 1`` and ``k``. Word
``16k - 1`` reads as zero when block ``k - 1`` is incomplete, words ``16k`` to
``16k + 15`` when block ``k`` is, and word ``16k + 16`` when block ``k + 1`` is.
The completeness of blocks ``k`` and ``k + 1`` is then stored back.

Detection
---------

Each channel is processed once per frame, 16 steps per block, one trellis step
per core cycle. The steps of one block, in pipeline order, are the sample read,
interpolation, phase extraction, branch metrics, add-compare-select (ACS),
register exchange, and the tracker and timing updates. ``m`` is the step's index
within the block (0 to 15) and ``t = 16k + m``.

Channel parameters
~~~~~~~~~~~~~~~~~~

========== ====== =========== =============================================================
field      bits   reset value meaning
========== ====== =========== =============================================================
hphase     8      164         pi times the GFSK modulation index, in 1/1024 of a circle (h = 0.32)
isi        2      0           second channel tap relative to the first, rho = isi / 8
rate       2      0           payload: 0 basic rate (GFSK), 1 pi/4-DQPSK, 2 8DPSK, 3 as 0
kp         3      2           phase loop gain, a right shift
ki         3      6           frequency loop gain, a right shift
kt         3      4           timing loop gain, a right shift
hlen       12     126         header length in symbols before the payload trellis
========== ====== =========== =============================================================

Step type
~~~~~~~~~

Each step is either a GFSK step or a DPSK step. The packet state of a channel
holds ``inpkt`` (a packet has started), ``cnt`` (13-bit signed symbol count from
the packet start) and the channel's parameters. Step ``m`` of a block is a DPSK
step when ``inpkt`` = 1, ``cnt + m >= hlen`` and ``rate`` is 1 or 2, and a
GFSK step otherwise. After the block, ``cnt`` grows by 16 and saturates at 4095.
Within one block the GFSK steps therefore come first, and ``g`` (0 to 16)
counts them.

Interpolation
~~~~~~~~~~~~~

The channel timing ``tau`` is a 12-bit unsigned number. Its bit 11 is the
integer sample offset ``d`` and bits 10:5 are the fraction ``M`` (0 to 63).
Symbol ``t`` is interpolated between samples ``q = 2t + d`` and ``q + 1`` from
the four samples ``xm1 = x[q-1]``, ``x0 = x[q]``, ``x1 = x[q+1]``,
``x2 = x[q+2]``, the I and Q parts alike with the cubic (Keys, a = -0.5) Farrow
structure::

    V1 = x1 - xm1
    V2 = 2*xm1 - 5*x0 + 4*x1 - x2
    V3 = -xm1 + 3*x0 - 3*x1 + x2
    t1 = (V3*M) >>> 6
    t2 = ((t1 + V2)*M) >>> 6
    t3 = ((t2 + V1)*M) >>> 6
    Y  = clamp(t3 + 2*x0, -512, 511)          interpolant, twice scaled
    d1 = (3*V3*M) >>> 6
    d2 = ((d1 + 2*V2)*M) >>> 6
    D  = clamp(d2 + V1, -1024, 1023)          derivative, twice scaled

Phase extraction
~~~~~~~~~~~~~~~~

The phase ``phi`` of ``(YI, YQ)`` comes from an 8-iteration vectoring CORDIC in
units of 1/4096 of a circle::

    if YI < 0:  x = -4*YI; y = -4*YQ; z = 2048
    else:       x =  4*YI; y =  4*YQ; z = 0
    for i in 0..7, with A = [512, 302, 160, 81, 41, 20, 10, 5]:
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    phi = (((z mod 4096) + 2) mod 4096) >> 2   (10 bits)

The updates of one iteration all use the values from before it.

Timing loop
~~~~~~~~~~~

The timing error of step ``t`` needs no decision::

    e      = YI*DI + YQ*DQ
    dtau_t = clamp(rnd(e, 8 + kt), -64, 63)

The loop closes in three steps. Step ``m`` of a block is interpolated with
``tau_m = tau_start`` plus ``dtau`` of steps 0 to ``m - 3`` of the same block,
added in order, each sum clamped to 0 to 4095. After the block all 16 updates
have been added, and the result is stored as the channel's ``tau``.

Note that this detector is the slope of ``|y|^2``, which is zero for a
constant-envelope GFSK signal. GFSK steps therefore give no timing error, and
the timing of headers and basic-rate payloads rests on the estimate of the
packet-start marker. This is a known weakness (design review, row R5). Over
GFSK steps ``tau`` holds the marker's estimate apart from noise, and it does
not follow a symbol clock that is off the sample clock. At 20 ppm the symbol
instant moves by 0.12 sample (237 units of ``tau``) over a packet of 2,900
symbols.

Trellis states
~~~~~~~~~~~~~~

The trellis has 8 states at each step.

- GFSK steps: state ``i`` holds the last three bits, ``i[0]`` the newest. State
  ``i`` can follow ``p`` when ``i >> 1 = p & 3``. The bit of the branch is
  ``i[0]``, with the sign ``a = 2*i[0] - 1``.
- DPSK steps: state ``i`` is the absolute phase ``i * pi/4`` of the symbol.
  With ``dd = (i - p) mod 8``, pi/4-DQPSK allows odd ``dd`` only and 8DPSK
  allows all eight. For DQPSK, ``dd`` = 1, 3, 5, 7 gives the symbol bits 00,
  01, 11, 10. For 8DPSK, ``dd`` = 0 to 7 gives 000, 001, 011, 010, 110, 111,
  101, 100 (the first transmitted bit on the left).

The first DPSK step of a packet takes its predecessors from GFSK states, so
its ``dd`` is formed against a GFSK state number, and the first two DPSK steps
take their branch metrics from trackers of GFSK steps, without the modulation
phase of the GFSK bits in between. Payload symbols 0 to 2 are therefore wrong
in most packets while the payload trellis settles. Below 35 dB per-sample
SNR, or with another packet's signal rather than noise before the packet,
the last wrong payload symbol is not specified. Under the conditions of the
study in *Packet-start markers* (35 dB, noise alone before each packet) it
was:

=== ========================= =========================
T   126-symbol header         header of 18 to 40 symbols
=== ========================= =========================
8   10 (DQPSK), 15 (8DPSK)    14 (DQPSK), 16 (8DPSK)
4   10 (DQPSK), 15 (8DPSK)    14 (DQPSK), 16 (8DPSK)
=== ========================= =========================

One symbol of ISI enters DPSK branches as the phase offset ``delta[isi][dd]``
of the received symbol ``s_i (1 + rho e^(-j pi dd/4))``:

=== ==================================================
isi delta[isi][dd] for dd = 0 to 7
=== ==================================================
0   0, 0, 0, 0, 0, 0, 0, 0
1   0, 1011, 1004, 1008, 0, 16, 20, 13
2   0, 1000, 984, 990, 0, 34, 40, 24
3   0, 990, 966, 968, 0, 56, 58, 34
=== ==================================================

Trackers
~~~~~~~~

``TRACKERS`` (``T``, 4 to 8, a constant of the package) per-survivor trackers
each hold a phase ``theta`` (10 bits) and a frequency ``omega`` (10-bit signed,
phase per symbol). With ``T`` = 8 tracker ``j`` follows state ``j``.

With fewer, the trackers follow the states that lead in path metric. After a
step, the rank of a state in the winner search (see *Add-compare-select*) is
the number of states in the search whose ``PM`` beats its own, so the winner
has rank 0. Tracker ``k`` takes the update of the state of rank ``k``
(*Tracker update*). Every state of rank ``T`` or more, and every state outside
the search, reads tracker 0 and so takes the winner's phase. ``trk_u(s)`` is
the tracker that state ``s`` reads after step ``u``.

A block starts from the map of the step before it, which the context keeps as
the last winner and, for each tracker ``k`` from 1, the state whose update it
took (the OR of the state numbers of rank ``k``, 0 if there is none). The last
winner reads tracker 0, a state named for a tracker ``k`` reads the lowest
such ``k``, and every other state reads tracker 0. A marker or a reset clears
the names. Where the modulo comparison is not transitive, several states can
share a rank. Tracker ``k`` then takes the OR of their updates, bit by bit, and
a rank that no state holds gives tracker ``k`` the value 0.

Trackers are labelled by the step that they have taken in. Per-survivor
estimates reach the branch metrics late. Step ``m`` of a block uses the
trackers of step ``t - L`` with ``L = min(m + 1, 3)``, and the branch metrics
form a hypothesis over the ``L`` newest bits or phases that the trackers have
not seen yet.

Branch metrics
~~~~~~~~~~~~~~

For each tracker ``j`` and each hypothesis, the metric is a phase distance::

    psi_j = (theta_j + L*omega_j) mod 1024
    GFSK step:  c(i, dd) = alpha_L(i) = hphase * (sum over n < L of (2*i[n] - 1)) mod 1024
    DPSK step:  c(i, dd) = (128*i + delta[isi][dd]) mod 1024
    err = wrap10(phi - psi_j - c(i, dd))
    BM[j][i][dd] = (err >= 0 ? err : -1 - err) >> 4          (5 bits, 0 to 31)

On GFSK steps the metric does not depend on ``dd``. With ``T`` = 8 this is 64
distinct metrics per step on GFSK steps (tracker by hypothesis) and 512 on DPSK
steps.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics ``PM[0..7]`` are 10-bit modulo numbers. ``a`` beats ``b`` when
``(a - b) mod 1024 > 512``, or when ``(a - b) mod 1024`` is 0 or 512 and ``a``
has the lower candidate index. For each state ``i`` and each allowed predecessor
``p``::

    sel_p = p                 if L = 1
            anc1[p]           if L = 2
            anc2[p]           if L = 3
    cand_p = (PM[p] + BM[trk_(t-L)(sel_p)][i][(i - p) mod 8]) mod 1024

The allowed candidate that beats all other allowed candidates wins. With 8
candidates the 28 pairwise comparisons are all made in parallel. Then::

    PM'[i]   = cand_win
    dec[i]   = win
    anc1'[i] = win
    anc2'[i] = anc1[win]

``anc1[i]`` and ``anc2[i]`` are the states one and two steps back on the
survivor into ``i``. The select ``sel_p`` is a registered state label. The
branch metric unit forms the branch term of each state ``i``, predecessor ``p``
and tracker ``j`` (5 bits each) and registers it one step ahead of the ACS. The
loop only picks these terms by the tracker ``trk_(t-L)(sel_p)`` of each predecessor.
The two GFSK branches with ``dd = 4`` (from predecessor 4 into state 0 and from
3 into state 7) read the register of predecessor ``p XOR 4``, because the DPSK
offset of ``dd = 4`` is 0 as for ``dd = 0`` and their terms are always equal.
The registers have no reset, so two of them could differ before the first
step, and the RTL comparison of sign-off could not match the one flop that
synthesis keeps.
The compare works on the path-metric differences ``PM[p] - PM[q]`` in two
parts. The low six bits enter one short signed sum with the branch terms, and
the top four bits are resolved ahead for each carry (+1, 0, -1 or -2) that
this sum can give. The loop thus holds one one-hot pick, a short sum and the
AND-OR select. The winner search takes the whole differences.

Every state keeps its own registered copy of the eight path metrics and of
the eight tracker picks, and forms its own differences from them. Each
state's loop then starts and ends in its own logic, and a step crosses the
ACS only on the nets that load the copies (eight loads for each bit). The
copies are marked ``keep`` in the RTL, and synthesis keeps their flops apart.

The modulo comparison is not transitive once the metrics spread by more than
512, for example after DQPSK steps are followed by 8DPSK steps with no
restart between them. If no allowed candidate then beats all others, the
result is not specified. The RTL gives ``PM'[i] = 0`` and an empty decision,
and the model stops in its strict mode.

The winner ``w_t`` of step ``t`` is the state whose ``PM`` beats all others
after step ``t`` (the lowest index on a tie). On DQPSK steps only the four
states whose parity differs from ``w_(t-1)`` take part. Each DQPSK branch
changes the parity of the state. The trellis therefore splits into two halves
that never exchange paths, and the metrics of the losing half drift out of the
modulo range of the comparison.

Survivors and decisions
~~~~~~~~~~~~~~~~~~~~~~~

Each state keeps a register of 16 three-bit symbol values (register exchange).
At step ``t``, ``R'[i] = {R[dec[i]][14:0], S(dec[i], i)}`` where ``S`` is the
branch's symbol value (``{2'b00, i[0]}`` on GFSK steps, the DQPSK or 8DPSK
symbol value on DPSK steps). Position 0 is the newest.

The decision for symbol ``t - 16`` is made at step ``t`` and is
``R[w_(t-1)][15]``, read from the registers and winner as they stand after step
``t - 1``. The decisions of block ``k`` are thus made during the 16 steps of
block ``k + 1``. At the first step of a block, the registers and the winner come
from the channel's context, which is why the last winner is stored there.

Tracker update
~~~~~~~~~~~~~~

After step ``u``, each state ``s`` has an update from its predecessor
``p = dec[s]`` through the tracker ``j = trk_(u-1)(p)`` of step ``u - 1``::

    beta  = GFSK step ? hphase*(2*s[0] - 1) + shift : 0
    gamma = GFSK step ? 0 : 128*s + delta[isi][(s - p) mod 8]
    base  = theta_j + omega_j + beta
    eps   = wrap10(phi_u - base - gamma)
    theta'(s) = (base + rnd(eps, kp)) mod 1024
    omega'(s) = clamp(omega_j + rnd(clamp(eps, -64, 63), ki), -512, 511)

The frequency takes the phase error only up to half the 8DPSK symbol spacing.
Larger errors come from acquisition, from the first payload steps (see
*Trellis states*) and from wrong decisions, and without the limit they can
pull ``omega`` so far that the decisions slip and hold it at a false
frequency.

With ``T`` = 8 tracker ``j`` takes the update of state ``j`` and ``shift`` is
0. With ``T < 8`` tracker ``k`` takes the update of the state of rank ``k``
after step ``u``. A predecessor that reads tracker 0 takes the phase of the
winner ``w_(u-1)`` that the tracker followed, moved by the modulation-index
phase of the three bits in which the two states differ::

    shift = j = 0 ? hphase*(S(p) - S(w_(u-1))) : 0,    S(x) = sum over n < 3 of (2*x[n] - 1)

The branch metrics read tracker 0 without this shift.

On GFSK steps ``theta`` therefore carries the modulation-index phase memory of
its survivor. On DPSK steps it carries the carrier phase alone.

Packet-start markers
~~~~~~~~~~~~~~~~~~~~

A marker on a beat of slot ``s`` (``s_axis_tuser[1]``) in input frame ``k``
starts a packet in block ``k`` of channel ``s``. The marker's sample position
(``tuser[3:2]``) and the beat ``j`` give the symbol offset
``o = (4j + pos) >> 1``. The marker is merged into the context of the channel
when the context is stored back after block ``k - 1``, and takes effect from
step 0 of block ``k`` as follows.

- Each tracker gets ``theta = 0`` and ``omega = fest >>> 2``, where ``fest`` is
  the 12-bit signed frequency estimate in ``tuser[23:12]``, in 1/4096 of a
  circle per symbol.
- ``tau = test << 4``, where ``test`` is the 8-bit timing estimate in
  ``tuser[11:4]``.
- Each ``PM`` is set to 0, ``inpkt = 1``, ``cnt = -o``, and the last winner is 0.

The marker carries no carrier phase, so a packet may start at any phase, and
the trackers acquire it in the header. They also take the ``o`` steps of block
``k`` before the packet start, on whatever the channel holds, and each such
step can move ``omega`` by ``rnd(64, ki)``, 1 at the reset ``ki``. Header
decisions are therefore wrong until
the trackers have acquired. The model gave the figures below at 35 dB
per-sample SNR, with a random carrier phase, noise alone before each packet,
the marker's timing and frequency of the packet, and the reset loop gains.
Headers of 126 symbols (seeds 1000 to 1023) and of 18 to 40 symbols (seeds
2000 to 2023) were run with ``model/acquisition.py``.

=== ======= ==============================================================
T   headers header symbols that were wrong
=== ======= ==============================================================
8   29,038  symbols 0 to 4 only
4   29,038  symbols 0 to 8 only (7 at most with headers of 18 to 40 symbols)
=== ======= ==============================================================

The table gives the study's figures only. At per-sample SNR
below 35 dB, or with another packet's signal rather than noise before the
packet, the number of wrong header symbols and the last one that may be
wrong are not specified.

A header can also end at a false frequency, about 16 or more (1/1024 of a
circle per symbol) away from the true one. The decisions then slip often
enough that the mean phase error stays near zero, so the false frequency
holds, and the payload slips by pi/4 (8DPSK) or pi/2 (DQPSK) every few
symbols to the end of the packet. The limit on the frequency update (see
*Tracker update*) keeps the large errors of acquisition and of the first
payload steps from pulling ``omega`` that far. In the runs above no DPSK
packet at either tracker count had a wrong symbol in its last 32, and no
basic-rate packet had a wrong payload bit (7,488 DPSK and 3,888 basic-rate
packets after 126-symbol headers, 11,628 and 6,034 after the short ones).

The survivor registers are kept, since they still hold the undecided symbols of
block ``k - 1``. A second marker for the same block replaces the first.

Configuration
~~~~~~~~~~~~~

Beats of slot 79 are configuration beats. A beat with ``tdata[63]`` = 1 and
``tdata[62:56]`` = channel ``c`` (0 to 78) sets the parameters of channel ``c``
from ``tdata[32:0]``. Other beats of slot 79 are ignored. A configuration beat
of input frame ``k`` applies to block ``k`` of the channel and after it. It is
written into the parameter macro after channel 78 has read its parameters in
engine frame ``k`` and before channel 0 reads them in the next (see
*Schedule*). A beat for channel 0 in the last beat of slot
79 therefore takes effect as for any other channel. The core commits a
configuration beat only when the whole beat has crossed and the input side is
out of reset. A core reset returns every channel to the reset values.

Context
-------

The state of a channel between its slots lives in four macros of 6 words per
channel (address ``6s + w``). Port B reads the next channel's words and port A
writes the last channel's words in the swap gap, one word per macro and cycle.
The prefetch register holds the parameters and ``tau`` that the front of the
pipeline needs first.

================ ===============================================================
macro            content per channel (192 bits)
================ ===============================================================
survivor         survivor registers of states 0 to 3 (4 x 48)
metric           path metrics (8 x 10), survivor registers of states 4 and 5, last winner (3)
tracker          ``T`` trackers (theta 10, omega 10), ``tau`` (12)
parameter        parameters (33), packet state (``inpkt``, ``cnt``, ``g`` and rate of the
                 last block, completeness of the last two blocks), survivor
                 registers of states 6 and 7
================ ===============================================================

After ``rst_core_n`` the context unit writes all 480 words of each macro to
their reset values (480 cycles), so no channel starts from power-up contents.
The reset value of every path metric, tracker, ``tau``, survivor, last winner
and packet field is zero, as is every unused bit, and the parameters take the
reset values of the parameter table.

Output
------

The decisions of a block are sent as three 16-bit beats. The bits are packed in
decision order from bit 0. A GFSK symbol gives ``S[0]``, a DQPSK symbol
``S[1]`` then ``S[0]``, and an 8DPSK symbol ``S[2]``, ``S[1]``, ``S[0]``. Beat 0
carries bits 15:0, beat 1 bits 31:16 and beat 2 bits 47:32. Unused bits are
zero. ``m_axis_tlast`` marks beat 2. ``m_axis_tdest`` is the channel, and
``m_axis_tuser`` carries the block index, the count of valid bits, and two
flags:

- The flag (``tuser[22]``) is set when any of blocks ``k``, ``k + 1`` and
  ``k + 2`` of the channel was incomplete (block ``k + 2`` gives the look-ahead
  word), or when its job starts in the first two engine frames after an
  engine restart.
- The drop bit (``tuser[23]``) is set when a block of the same channel or of
  another channel was dropped since the last block sent.

The core side writes the three beats of a block into a beat-wide FIFO of 16
beats (the beat offered on ``m_axis`` is held apart from them) at fixed offsets 0, 3 and 6 core cycles after the block's last decision.
Beats are then 25 ns apart, longer than the 20 ns clk_pkt period. No backlog
builds while ``m_axis_tready`` stays high, and each beat leaves within three
clk_pkt cycles of its write. A block that finds fewer than three free entries is
dropped whole and the next block sent carries the drop flag. The assembler must
keep ``m_axis_tready`` high for the latency to stay constant.

Latency
-------

The latency of block ``k`` is counted in core cycles from the clk_adc edge that
accepts its last beat to the core edge that writes its beat 0 into the output
FIFO. It is ``LATENCY_CYCLES`` for every channel, rate and packet, since each
event on the path sits at a fixed offset of the frame. The only exception is
the late engine frame after a relock in engine slot 0, whose blocks are all
flagged (see *Engine frame*). The output crossing adds at most three clk_pkt
cycles.

================== ===========================================================
constant           value
================== ===========================================================
ENGINE_OFFSET      set by the RTL, see the schedule table
LATENCY_CYCLES     set by the RTL, see the schedule table
================== ===========================================================

Resets
------

``rst_adc_n``, ``rst_core_n`` and ``rst_pkt_n`` are active low. Each is taken by
two synchronizers in its domain. One asserts asynchronously and releases on a
clock edge, and serves the port handshake flops and synchronizers. The other
asserts and releases on clock edges and serves all other flops, so that a reset
near an edge reaches all flops of a word on the same edge. Flops that drive
macro pins or feed another domain are reset synchronously. ``test_mode``
bypasses the synchronizers.

The minimum length of each reset is 100 ns (4 clk_adc, 12 clk_core and 5 clk_pkt
cycles). That covers both synchronizers and the crossing of each reset into the
other domains.

================ ===================================================================
reset alone      effect
================ ===================================================================
rst_adc_n        The input logic clears and unlocks, ``s_axis_tready`` is low, and
                 the completeness of the blocks in progress is lost. The core
                 ignores data from the input side while the synchronized input
                 reset flag is set. The engine and the output keep running, and the
                 blocks that used lost input are flagged. After release the input
                 relocks at the next frame start.
rst_core_n       The reset is taken first on clk_adc. ``s_axis_tready`` falls on the
                 clk_adc edge on which the internal reset of the core starts, and
                 no beat is accepted for a core in reset. The engine stops, the
                 context is cleared (480 cycles) and the input unlocks.
                 ``s_axis_tready`` stays low until the clear ends, and the next
                 frame start then restarts the engine. The output FIFO is emptied
                 on both sides. The clk_pkt side sees the core reset through a
                 synchronizer, keeps the beat that it offers until it is accepted,
                 and then, if a block was partly sent, closes it with one beat of
                 zeros with ``tlast`` and the flag set and a valid-bit count of
                 zero.
rst_pkt_n        The clk_pkt side of the FIFO and ``m_axis_tvalid`` clear. The core
                 side sees the reset through a synchronizer, empties the FIFO and
                 drops blocks until both sides are out of reset. The next block
                 sent carries the drop flag.
================ ===================================================================

Test
----

Every flop but the synchronizer first stages is a scan flop on one of 16 chains
(``scan_in[i]`` to ``scan_out[i]``) whose lengths are within 5% of each other.
``scan_en`` selects shift. The RTL ties ``scan_out`` low, and the chains are
stitched after placement. The macros' BIST ports are tied off.

Schedule
--------

Each engine slot ``s`` from 0 to 78 starts one job, which processes block
``k`` of channel ``s``. Its events sit at fixed job cycles, counted from slot
cycle 0 of slot ``s``, so job cycle ``c`` of 24 or more falls into a later slot
and up to three jobs are in flight at once. A job that has started runs to its
end on its own timeline, also when the engine stops behind it. Two jobs of one
channel start at least ``JOB_SPACING`` core cycles apart (see *Engine frame*).

The front of the pipeline runs two steps in every three cycles, so that its
16 steps and 18 sample reads fill the 24 cycles of a slot. Step ``m`` enters
interpolation in job cycle ``8 + e(m)`` with ``e(m) = 3 (m >> 1) + (m mod 2)``.
The timing update of step ``m`` is ready four or five cycles later, in time for
step ``m + 3``. The timing loop thus lags three steps as above while the
hardware loop spans four cycles. The back end then takes one step per cycle.

========================= =====================================================
job cycle                 event
========================= =====================================================
0                         job taken from the scheduler (slot, ring position,
                          block index, fresh flag, the channel's bit of the
                          restart rule, completeness of block ``k + 1``,
                          pending marker of the slot), packet word and ``tau``
                          read
1, 2                      parameter words read
1-4, 6, 7, 9, 10, 12, 13, sample words of symbols ``16k - 1`` to ``16k + 16``
15, 16, 18, 19, 21-24     requested, in this order
3                         packet word and ``tau`` in the prefetch register, the
                          restart rule applied to the stored completeness
4, 5                      parameters in the prefetch register
7 + e(m)                  Farrow terms of step ``m`` for both sample offsets
8 + e(m) to 10 + e(m)     ``tau_m``, then the filter (``Y``, ``D``)
11 + e(m)                 timing error and ``dtau_m``, CORDIC stage 1
15 + e(m)                 ``phi_m``
14-19                     words of the trackers, path metrics, survivors and
                          last winner read
17-22                     those words loaded into the live registers
22                        back end takes over the job
23 + m                    branch metrics of step ``m``
24 + m                    ACS of step ``m``
25 + m                    trackers, register exchange and winner after step
                          ``m``, decision of symbol ``m`` of block ``k - 1``
31, 33, 34                updates of steps 13 to 15 added, final ``tau``
41                        ``blk_valid`` for block ``k - 1``
41-46                     context of block ``k`` stored, the marker merged
========================= =====================================================

``blk_valid`` is therefore high in cycle 17 of slot ``s + 1`` (engine-frame
cycle ``24s + 41``), and beat 0 of the block is written at the end of that
cycle. With beat 7 of slot ``s`` accepted 21 core cycles after slot ``s`` of the
input frame begins, ``LATENCY_CYCLES = ENGINE_OFFSET + 3861``.

Context layout
~~~~~~~~~~~~~~

Channel ``s`` has words ``6s`` to ``6s + 5`` in each macro. Word ``w`` holds
bits ``32w + 31`` to ``32w`` of the 192-bit vector below. ``R[i]`` is the
survivor register of state ``i`` (position 0 in bits 2:0), and tracker ``j``
is ``{omega, theta}`` in bits ``20j + 19`` to ``20j``.

========== ================================================================
macro      192-bit vector, most significant part first
========== ================================================================
survivor   ``R[3], R[2], R[1], R[0]``
metric     13 zero bits, last winner (3), ``R[5], R[4]``, ``PM[7]`` to ``PM[0]``
tracker    ``T`` trackers (bits ``20T + 31`` to 32, zero above), 2 zero bits, the
           states of trackers 6 to 1 (3 bits each, 0 with ``T`` = 8), ``tau``
parameter  ``R[7], R[6]``, packet word, 31 zero bits, ``hlen[11]``, the other
           32 parameter bits as in the configuration beat
========== ================================================================

========= ============================================================
bits      packet word
========= ============================================================
0         ``inpkt``
13:1      ``cnt``
18:14     ``g`` of the last block
20:19     rate of the last block
21        completeness of the older of the last two blocks
22        completeness of the newer
31:23     zero
========= ============================================================

The loads of job ``s`` use port B and its stores use port A, in the job cycles
of the schedule table, one word per macro and cycle. Every word is loaded
after the previous job of the channel has stored it, since the two jobs start
at least ``JOB_SPACING`` core cycles apart. The parameter words 0 and 1 are
never stored by a job, only written by the clear and by configuration.

Configuration and markers
~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration beats wait in a queue of eight and are written into words 0 and
1 of the parameter macro from cycle 3 of engine slot 78 to the end of slot 79,
in any cycle in which no job stores into that macro (job cycles 41 to 44), or
at once while the engine is stopped. Channel 78 reads its parameters in
cycles 1 and 2 of slot 78, and channel 0 in cycles 1 and 2 of slot 0, after
slot 79 has ended. No prefetch therefore meets a configuration write, and
nothing needs to be forwarded. The window opens in slot 78 because slot 79
alone can be too short for a full queue (16 writes) after a late restart.

Up to two markers wait for their slot. Job ``s`` takes the one of slot ``s`` in
job cycle 0 and merges it into the stores of cycles 41 to 46, so it takes
effect from step 0 of block ``k + 1``. A restart drops the markers that wait,
so a marker of a slot that the interrupted frame did not run is never taken.
Markers and configuration beats of input slot ``s`` must arrive before engine
slot ``s`` begins, which ``ENGINE_OFFSET`` covers.

Floorplan and clocking
----------------------

The block is a 1.6:1 rectangle, 2,793.6 x 1,761.5 um, at 52% starting
utilization, with the data flow running west to east.

- The six sample-buffer macros form a column of three face-to-face pairs
  along the west edge, behind a 60 um strip for the input logic, with 100 um
  channels that hold the capture flops and write registers.
- The four context macros stand in two rows at the east end, flush with the
  north and south core edges, pins facing the engine (north row ``R0``, south
  row ``MX``). The middle of the east edge holds the output FIFO, the clk_pkt
  domain and the output pins.
- The engine fills the band between them in data-flow order.
- ``clk_adc`` and ``clk_core`` enter side by side on the north edge, and
  ``clk_scan`` and the test pins on the south edge, in the open span between
  the column and the rows. Each functional clock has its own tree from its
  root mux, and ``clk_scan`` reaches the three muxes.

The floorplan and clocking notes derive the sizes, the track budget of each
passage, the clock trees and the budgets. The constraints are
``constraints/func.sdc`` and ``constraints/shift.sdc``.
