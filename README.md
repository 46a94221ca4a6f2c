# Fuyuel-MLSD

Fuyuel-MLSD is the demodulator of a Bluetooth BR/EDR capture receiver. It takes
the 80 channel slots of a channelizer on one AXI4-Stream input (64-bit, 40 MHz),
runs a coherent maximum-likelihood sequence detector for each of the 79 RF
channels in a fixed time-shared schedule at 120 MHz, and sends the decided bits
to a packet assembler on a 16-bit AXI4-Stream output at 50 MHz. GFSK headers go
through an eight-state trellis with per-survivor phase tracking, and pi/4-DQPSK
and 8DPSK payloads through an eight-state absolute-phase trellis with one symbol
of ISI. The block is one flat level, `mlsd`, in IHP SG13G2 with ten
`RM_IHPSG13_2P_512x32_c2_bm_bist` SRAM macros.

**The design is not signed off.** The RTL on main (frozen at 42c149d) repairs
five defects that the layout of release 1.0 still has:

- a relock at another alignment early in engine slot 0 let the restarted job
  of channel 0 load its context before the interrupted job had stored it;
  the restarted engine frame now starts up to 21 cycles late and takes them
  back in its slot 79 (specification, *Engine frame*);
- the timing loop shifted its error with a floor, which drifted tau by about
  half a unit a step and cost bits late in long basic-rate packets; it now
  rounds, as the phase and frequency loops do (specification, *Notation*);
- stored completeness and waiting markers were tagged with a 2-bit restart
  count that wraps after four restarts; a per-channel bit and a cleared
  marker queue now hold them to their own alignment;
- a block written just after rst_pkt_n rose could leave up to 72 ns after
  its write; the clk_core side of the output FIFO now opens only once the
  clk_pkt side has left reset, and such a block is dropped;
- s_axis_tready could rise one clk_adc cycle before the input register left
  reset, when the two chains of its reset synchronizer resolved a release on
  different edges; each synchronizer's asynchronous output now waits for both.

Each repair has a test that failed before it and passes after it
(`doc/verification.rst`).

The RTL on main then mends the carrier acquisition of the default build
(TRACKERS = 4), which left some headers wrong far past symbol 10 and some
DPSK payloads at a false frequency: the trackers now follow the states that
lead in path metric, a predecessor that reads the winner's tracker takes the
winner's phase moved by the phase of the bits in which the two states differ,
and the frequency update takes the phase error only up to +-64 (specification,
*Trackers* and *Tracker update*). The bench's `acquire` check failed on the
earlier RTL (19 misses of 16,236 symbols) and passes now. The tracker bank
forms the moved phases ahead and lets the winner pick them, decodes kp and ki
one-hot, and forms the frequency sums for each side of the limit beside the
adders; the ACS ranks the states one-hot. These changes of form keep the
function (`doc/verification.rst`, section *Restructured RTL*).

The layout of main is **rel-f788a4e** (`runs/rel-f788a4e.rst`): `make views`
from an empty build folder at f788a4e and the sign-off and own checks of
`make signoff SIGNOFF_ARGS=--record` on it. Sign-off passed every check that had finished when this was written (equivalence, RTL comparison, gate-level simulation, crossings, routing, LVS, IR and electrical among them) but slack, with DRC still running. Setup misses by
0.58 ns at the slow corner (281 of 14,472 endpoints, TNS -33.9 ns), all in
the tracker update from `dec` into `u_track.advance` and `advance_n`; hold
passes in both modes at every corner. The target of no worse than -0.31 ns
(the layout of the RTL before the acquisition mend, rel-4655820) is not
reached: the mend's first layouts missed by 1.67 ns (rel-7d45752) and 1.05 ns
(rel-3b530cc).

Release 1.0 is commit 279945c (`runs/rel-f57e671.rst`), of the RTL before
the repairs. Open items:

- Setup at the slow corner: -0.58 ns, 281 of 14,472 endpoints, worst from
  `dec[41]` into the tracker advance (`u_track.advance[39]`), against a
  target of no worse than -0.31 ns and of setup met. It is the only item
  that sign-off leaves open (`signoff/pending`).
- Clock skew and insertion in shift mode: at the slow corner clk_scan reads
  0.621 ns of skew and 3.105 ns of insertion, both at the write clock of
  `u_sbuf.u_ram_1_even` (limits 0.6 and 3.0 ns; `signoff/pending`, row
  clock-skew). The clk_adc/clk_core exchange meets (0.465 ns functional,
  0.457 ns shift, slow corner).
- Output crossing: three clk_pkt cycles hold only in zero-delay simulation.
  On rel-f788a4e a beat can take up to 2.39 ns more at the slow corner
  (`signoff/pending`, row output-crossing).
- Carrier acquisition: with TRACKERS = 4 the model's study now leaves header
  symbols 0 to 8 wrong at most and no packet at a false frequency, as
  TRACKERS = 8 does (specification, *Packet-start markers*). The bench's
  `acquire` check passes on the RTL (16,236 symbols).

![Routed layout](runs/rel-f788a4e/layout.png)

The picture is the routed design of rel-f788a4e: the sample-buffer column on
the west edge, the four context macros in rows along the north and south
edges at the east end, and the engine between them, with the ACS square in
its lower middle, where the eight state copies of the loop stand as blocks.

## Targets and results

RTL figures (throughput, latency, output crossing in simulation) are from
the bench on the RTL of f788a4e. Layout figures are from rel-f788a4e
(`make views` at f788a4e, then the sign-off run of `make signoff
SIGNOFF_ARGS=--record`; sign-off figures in `runs/signoff.csv`, own checks
on the same build, reading sign-off's extraction), unless another run is
named. rel-3b530cc is the previous layout of the acquisition mend, and
rel-4655820 the layout of the RTL before it. Records are in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| clk_core at the slow corner | 8.333 ns, setup slack >= 0 | -0.58 ns, 281 of 14,472 endpoints, TNS -33.9 ns (not met): the tracker update; -0.21 ns after detailed placement, -1.15 ns on the guide route, -0.72 ns after the routed ECO round. rel-3b530cc: -1.05 ns; rel-4655820 (RTL before the mend): -0.31 ns | rel-f788a4e sign-off and stage reports; rel-3b530cc and rel-4655820 sign-off |
| hold, every mode and corner | no violation | passes in both modes at every corner (sign-off's slack check; +0.021 ns at the fast corner in the flow's finish report) | rel-f788a4e sign-off |
| throughput | 16 symbols per channel per frame | 16 | bench, workload run |
| latency, last sample to FIFO write | constant, at most 6,000 core cycles | 3,888, spread 0; gate-level runs of rel-f788a4e pass | bench; rel-f788a4e sign-off (gatesim 24 of 24) |
| output crossing | at most 3 clk_pkt cycles | 3 cycles in zero-delay simulation; on the layout a beat can take up to 2.39 ns more at the slow corner, 1.49 ns typical and 1.01 ns fast (not met) | bench, workload run; own clock check |
| scan | 16 chains within 5% | 16 chains of 434 or 435 flops (6,952 in all, spread 0.2%), 2 lockup latches; every chain shifts in the placed netlist | own floorplan check and scan shift run |
| outline | 1.6:1, 52% starting utilization | 2,793.6 x 1,761.5 um die (4.92 mm2), 51.94% for the netlist of the RTL freeze; the present netlist starts at 58.82% in the same outline and ends at 65.40% | own utilization check |
| instances | about 32,000 (estimate) | 90,808 cells at synthesis, buffers aside, at TRACKERS = 4; sign-off's size check passes | synthesis report; rel-f788a4e sign-off (size) |
| insertion delay | at most 3.0 ns | not met in shift mode: 3.105 ns at the write clock of `u_sbuf.u_ram_1_even` (clk_scan, slow); 2.28 ns for clk_core and 2.63 ns for clk_adc in functional mode | own clock check |
| skew | 0.6 ns over every clock sink of a domain and over both ends of the clk_adc/clk_core exchange paths | not met for clk_scan in shift mode. Slow corner: clk_adc 0.557 ns, clk_core 0.488 ns, clk_pkt 0.018 ns, clk_scan 0.621 ns (shift, not met), exchange 0.465 ns func and 0.457 ns shift (0.603 ns func on rel-3b530cc). Every figure is within 0.6 ns at the typical and fast corners (clk_scan 0.422 and 0.302 ns, exchange 0.303 and 0.232 ns). | own clock check |
| clock slew | 150 ps | passes at every clock pin in both modes; the SDC sets no clock slew limit of its own | rel-f788a4e sign-off and own clock slew check |
| hold-fix cells | under 8% of cell area | not measured: the check's functional session timed out at 1,800 s twice, both times beside sign-off's DRC, which counts as a failure (rel-3b530cc: 0.63%) | own hold-fix check |
| slew, capacitance, fanout | Liberty limits | no pin over (antenna diodes aside from fanout, as sign-off counts) | rel-f788a4e sign-off |
| antennas | none | no net over the ratio; stricter deck on the GDS (ratio up to 220): 4 gates flagged, worst 200.4, none over 220 | rel-f788a4e sign-off and own strict antenna run |
| static IR drop | 3% per rail | 0.16% VSS, 0.18% VDD | rel-f788a4e sign-off |
| routing, LVS | clean | 0 router violations; LVS clean (the macros as black boxes) | rel-f788a4e sign-off |
| DRC | clean | still running when this was written; rel-3b530cc, from the same flow, was clean (the kit's deck, macros as black boxes) | rel-f788a4e sign-off |
| TopMetal2 spacing | TM2.bR | no violation | own check |
| RTL comparison | final netlist equal to the RTL | passes | rel-f788a4e sign-off |
| mutants, coverage | sign-off bars | 27 of 30 and 18 of 20 caught; coverage passes its bars (5 branches not reached, listed in `doc/verification.rst`) | RTL of f788a4e, sign-off's mutants and coverage |
| power | for information | in sign-off's power check, which passes; the figure is not copied here (rel-3b530cc: 125.8 mW on the workload) | rel-f788a4e sign-off |

The design is one flat level, so its flat timing is the level's own timing.

### Why it is not signed off

- Setup. The tracker update sets the clock: from the decision through the
  picks, the error sum, the shifts by kp and ki and the sums of theta, omega
  and beta into `advance` and `advance_n`. The one-hot shifts and the limit
  picks beside the frequency adders took it from -1.05 ns (rel-3b530cc) to
  -0.58 ns; with the one-hot ranks the tracker copies of the ACS loop are no
  longer among the ten worst paths of the finish stage. What remains is mostly the carry chains
  of those sums, which synthesis maps as ripple carries; parallel-prefix
  adders over the whole design did not finish synthesis
  (`runs/synth-kogge-stone.rst`), and they were not tried on the tracker
  bank alone.
- Clock skew and insertion in shift mode. The write clock chain of
  `u_sbuf.u_ram_1_even` came out of the clock-tree stage 0.21 ns behind the
  clk_adc registers at the slew target, and the shift-mode pads of the
  routed ECO stage, which bring the three trees together on clk_scan, add
  to it: 0.621 ns of skew and 3.105 ns of insertion at the slow corner. The
  tree is built anew in each run, and no stage pulls a late macro clock pin
  back after routing.
- Output crossing. The write pointer reaches its first clk_pkt synchronizer
  stage later than the clk_core edge that writes it by the clk_core
  insertion, clock-to-output and wire, less the clk_pkt insertion. The
  clock-tree stage leads the pointer's flops by 0.34 ns, which leaves
  2.39 ns beyond three clk_pkt cycles at the slow corner.

### Known weaknesses

- The decision-free timing detector gives no timing error on GFSK steps,
  because it is the slope of the envelope, which GFSK keeps constant. Header
  and basic-rate timing rest on the packet-start marker's estimate, and tau
  does not follow a symbol-clock offset (about 0.1 sample at 20 ppm over a
  2,900-symbol packet, without bit errors in `make drift`) (specification,
  *Timing loop*; design review, row R5).
- The trackers still take the marker block's steps before the packet start
  on whatever the channel holds. With the frequency limit this no longer
  shows in the model's acquisition study, but holding the trackers over those
  steps was not adopted: in the model, before the limit existed, it cut the
  late headers at TRACKERS = 4 but added a false frequency at TRACKERS = 8. Over 142 seeds of the `acquire` generator (22,436 packets)
  the model decided payload symbol 18 of one DQPSK packet wrong, at both 4
  and 8 trackers, one symbol past the specification's window.
- The model's bit-error study still shows a GFSK floor of about 1e-3 at 22 to
  30 dB, and the last 2 to 6 symbols of a packet whose waveform simply stops
  were decided wrongly in the model's drift runs. Neither has been traced,
  and the bit-error study was not rerun after the tracker changes.
- The acquisition figures rest on the model's study at 35 dB with exact
  marker estimates and noise alone before each packet. Below 35 dB, or with
  another packet's signal before the packet, the specification gives no
  last wrong header or payload symbol. Marker frequency errors larger than a few units of
  omega now take longer to pull in, since the frequency moves by at most
  `rnd(64, ki)` per symbol (1 at the reset `ki`); no study was run on that.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mlsd.sv` is the top |
| `tb/` | self-checking testbench (`mlsd_tb.sv`) and the four-state run |
| `model/` | bit-true reference model and the case generator |
| `tests/cases/` | stimulus and expected blocks, generated by `model/gen_cases.py` |
| `tests/faults/` | deliberate faults that the project's own checks must catch |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with `settings.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, physical plan, integration notes, review, verification |
| `runs/` | run table and records |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
Python 3 with NumPy, KLayout's Python module (`$PYTHON_EXE`) for the GDS and
the own checks, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS signs the
design off. The platform files of the OpenROAD
flow scripts (`$FLOW_HOME/platforms/ihp-sg13g2`) are read in place.

## Commands

- `make ci` is the test command, and `.ci/run` calls it. It runs the lock,
  design, bench, mutant and coverage checks of `signoff`, and beside them the
  flow from synthesis through detailed placement, with the floorplan check,
  the early constraint check of both modes and the scan shift run on the
  database after scan stitching, the placement timing check
  (`check-place-timing`: setup at the slow corner after detailed placement,
  floor -0.31 ns), the four-state run, the reset-release bench
  (`make reset-release`, both chains of a reset synchronizer forced apart)
  and the model's timing-drift check on 2,900-symbol packets (`make drift`).
  Its flow runs in `build/ci` with synthesis left without the generic ABC
  pass's SAT sweep, which takes 21 of the 24 minutes of the layout flow's
  synthesis and changes the cell area by under 0.1% (`runs/ci-3.rst`).
  A clean clone of 4a482b8, with the RTL and flow of the present layout,
  passed `.ci/run` in 72 minutes 45 seconds with an empty HOME, beside a
  layout run on the same machine; its placement read -0.269 ns.
- `make place`, `make cts`, `make route`, `make eco`, `make eco-routed`,
  `make eco-last` and `make layout` run the flow through placement, the
  clock trees, routing, the three stages of repairs after routing and the
  finish with the GDS. Each stage saves a database, and a stage is redone
  only when the content of its inputs changes. The ECO stage is off
  (`ECO_STAGE = 0` in `flow/settings.mk`, reasons there and in
  `runs/rel-f57e671.rst`), and `make eco` then passes the routed database
  on unchanged. With `ECO_STAGE=1` it repairs shift-mode hold on placement
  estimates, then functional slew, capacitance, fanout, setup and hold on
  the routed database's own extraction, adds diodes for the gates over the
  antenna ratio, and routes the whole design again. The routed ECO stage
  pads the clk_scan feeds for shift-mode skew, repairs slew, capacitance
  and hold on the extraction of the routed wires, routes again only the
  nets it changes, and runs diode rounds until no net is over the antenna
  ratio. The last stage puts a delay cell at any hold endpoint, buffers
  along any scan link that the reroutes leave over their limits, and a
  stronger cell at any driver within 2% of its capacitance limit or driving
  an SRAM input over 0.58 ns of slew
  (`doc/physical.rst`, section *Repairs after routing*).
  `make layout ECO_ROUTED_STAGE=0 ECO_STAGE=1` stops after the first ECO
  stage (the routed and last stages are then off), as route-6e was made,
  and `ECO_ROUTED_STAGE=0` alone reproduces route-6.
- `make handoff` (or `make views`) writes the hand-off views from the final
  database into `build/flow/handoff/`: GDS, netlists, LEF, Liberty and SPEF of
  the slow, typical and fast corners (each from a session of its own), the
  SDC of both modes and the timing reports of both modes at the three
  corners, with a one-line summary of each.
- `make signoff` builds every stage, runs `signoff run signoff/mlsd.toml` in
  full and then the project's own checks (`make own-checks`): setup after
  detailed placement against -0.31 ns, hold-fix cells by class, clock insertion and skew in both modes at every corner, clock
  slew (the SDC sets no clock slew limit, and the check says so), the
  outline's utilization for the netlist of the RTL freeze and the present
  netlist's starting utilization, TopMetal2 spacing, the stricter antenna deck on the final GDS
  (about 40 minutes), the four-state run and the scan shift simulation.
  `make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`. `make own-checks-faults` runs each own check on the bad input
  that must make it fail.
- `signoff run signoff/mlsd.toml -D build=FOLDER` judges a layout built in
  another folder.
- `bash scripts/equiv_rtl.sh BASE` proves the tracker bank and the ACS equal
  to those of commit BASE (Yosys `equiv_induct`), for changes of form that
  keep the function (`doc/verification.rst`, section *Restructured RTL*).
- `python3 model/gen_cases.py` remakes the test cases, and
  `python3 model/acquisition.py` runs the model's study of acquisition at a
  random carrier phase (specification, *Packet-start markers*).

Build results go to `build/`, which is not kept in the repository.
