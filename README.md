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
earlier RTL (19 misses of 16,236 symbols) and passes now. A layout of this RTL
is in progress; the figures below are of rel-4655820, the RTL before the mend.

The layout of main is **rel-4655820** (`runs/rel-4655820.rst`): the stages
up to placement of a clean run of the frozen RTL from synthesis, then the
present flow from the clock trees on. Its `make signoff
SIGNOFF_ARGS=--record` ended SIGNOFF OPEN with 29 checks passed (DRC, LVS,
IR, equivalence, crossings, gate-level simulation, RTL comparison among
them) and only slack open. Setup misses by 0.31 ns at the slow corner (226 of
13,999 endpoints), and hold passes (+0.019 ns). Against rel-10c7d21 (-0.64
ns), the last stage now sizes the cells of the failing paths, and the tree
no longer leads the SRAM write clocks. A run of main's previous flow on
rel-10c7d21's databases, rel-8f3e18e, gave the same sign-off result at -0.64
ns.

Release 1.0 is commit 279945c (`runs/rel-f57e671.rst`), of the RTL before
the repairs. Open items:

- Setup at the slow corner: -0.31 ns, 226 of 13,999 endpoints, worst from
  `dec[48]` into the tracker advance (`u_track.advance_n[39]`), then the
  ACS path-metric copies. It is the only item that sign-off leaves open
  (`signoff/pending`).
- Clock skew, taken over every clock sink of a domain and over both ends of
  each clk_adc and clk_core exchange path: clk_adc 0.482 ns, clk_core 0.556
  ns and exchange 0.497 ns meet 0.6 ns at the slow corner, but clk_scan in
  shift mode reads 0.724 ns (`signoff/pending`, row clock-skew).
- Output crossing: three clk_pkt cycles hold only in zero-delay simulation.
  On rel-4655820 a beat can take up to 2.54 ns more at the slow corner
  (`signoff/pending`, row output-crossing).
- Carrier acquisition: with TRACKERS = 4 the model's study now leaves header
  symbols 0 to 8 wrong at most and no packet at a false frequency, as
  TRACKERS = 8 does (specification, *Packet-start markers*). The bench's
  `acquire` check passes on the RTL (16,236 symbols).

![Routed layout](runs/rel-4655820/layout.png)

The picture is the routed design of rel-4655820: the sample-buffer column on
the west edge, the four context macros in rows along the north and south
edges at the east end, and the engine between them, with the ACS square in
its lower middle, where the eight state copies of the loop stand as blocks.

## Targets and results

RTL figures (throughput, latency, output crossing in simulation, mutants and
coverage) are from the bench on the frozen RTL, 42c149d. Layout figures are
from rel-4655820 (`make signoff SIGNOFF_ARGS=--record` at 4655820; sign-off
figures in `runs/signoff.csv`, own checks from the same run, reading
sign-off's extraction), unless another run is named. Figures of release
1.0's layout, rel-279945c, are named as such. Records are in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| clk_core at the slow corner | 8.333 ns, setup slack >= 0 | -0.31 ns, 226 of 13,999 endpoints, TNS -13.2 ns (not met): the tracker advance and the ACS copies; -1.30 ns on the guide route with no overflow, -0.65 ns after the routed ECO round. rel-8f3e18e (previous flow, same RTL): -0.64 ns, 1,325 endpoints. rel-279945c: -0.70 ns | rel-4655820 sign-off and stage reports; rel-8f3e18e and rel-279945c sign-off |
| hold, every mode and corner | no violation | passes in both modes at every corner (worst +0.019 ns) | rel-4655820 sign-off |
| throughput | 16 symbols per channel per frame | 16 | bench, workload run |
| latency, last sample to FIFO write | constant, at most 6,000 core cycles | 3,888, spread 0, on the frozen RTL; gate-level runs of rel-4655820 pass | bench; rel-4655820 sign-off (gatesim 24 of 24) |
| output crossing | at most 3 clk_pkt cycles | 3 cycles in zero-delay simulation; on the layout a beat can take up to 2.54 ns more at the slow corner, 1.60 ns typical and 1.09 ns fast (not met) | bench, workload run; own clock check on rel-4655820 |
| scan | 16 chains within 5% | 16 chains of 419 or 420 flops (6,716 in all, spread 0.24%), 2 lockup latches; every chain shifts in the final netlist | rel-4655820, own floorplan check and scan shift run |
| outline | 1.6:1, 52% starting utilization | 2,793.6 x 1,761.5 um die (4.92 mm2), 51.94% for the netlist of the RTL freeze; the present netlist starts at 57.04% in the same outline and ends at 63.03% | rel-4655820, own utilization check |
| instances | about 32,000 (estimate) | 83,280 cells, buffers and ties aside, at TRACKERS = 4 (route-7's RTL: 72,745) | rel-279945c sign-off (size) |
| insertion delay | at most 3.0 ns | 2.45 ns at most (clk_scan, shift, slow); 2.22 ns for clk_core | rel-4655820, own clock check |
| skew | 0.6 ns over every clock sink of a domain and over both ends of the clk_adc/clk_core exchange paths | not met in shift mode. Slow corner: clk_adc 0.482 ns, clk_core 0.556 ns, clk_pkt 0.054 ns, exchange 0.497 ns func and 0.448 ns shift, clk_scan 0.724 ns (not met); every figure within 0.6 ns at the typical and fast corners. rel-8f3e18e: clk_adc and clk_scan 0.730 ns | own clock check on rel-4655820 and rel-8f3e18e |
| clock slew | 150 ps | passes at every clock pin in both modes | rel-4655820 sign-off and own clock slew check |
| hold-fix cells | under 8% of cell area | 0.63%: 575 cells, 9,389.7 um2 (403 macro, 3 scan shift, 0 cross-domain, 169 other, each class with its reason in the report) | rel-4655820, own hold-fix check |
| slew, capacitance, fanout | Liberty limits | no pin over (antenna diodes aside from fanout, as sign-off counts) | rel-4655820 sign-off |
| antennas | none | no net over the ratio; stricter deck on the GDS (ratio up to 220): 2 gates flagged, worst 200.3, none over 220 | rel-4655820 sign-off and own strict antenna run |
| static IR drop | 3% per rail | passes (rel-279945c: 0.18% VSS, 0.20% VDD) | rel-4655820 sign-off |
| routing, LVS | clean | 0 router violations; LVS clean (the macros as black boxes) | rel-4655820 sign-off |
| DRC | clean | clean (the kit's deck, macros as black boxes; density not checked by sign-off) | rel-4655820 sign-off |
| TopMetal2 spacing | TM2.bR | no violation | rel-4655820, own check |
| RTL comparison | final netlist equal to the RTL | passes against the frozen RTL | rel-4655820 sign-off |
| mutants, coverage | sign-off bars | 26 of 30 and 18 of 20 caught; lines 99.1%, branches 99.1% | frozen RTL, sign-off's mutants and coverage |
| power | for information | 114.6 mW on the workload | rel-4655820 sign-off |

The design is one flat level, so its flat timing is the level's own timing.

### Why it is not signed off

- Setup. The per-state copies of the loop registers took the ACS loop's
  crossing of its square down to the nets that load the copies, and the
  guide route's overflow from 49 to 0 (`runs/place-24.rst`). Routed, the
  loop misses by 0.70 ns against 1.74 ns on route-7. The worst endpoint is
  a path-metric copy. On the f57e671 run, read by register group after the
  routed ECO's first extraction, the copies stood at -0.55 ns and the
  tracker update of the winner's tracker at -0.79 ns (TRACKERS = 4, so the
  last tracker takes an 8-way pick of all eight state updates).
  On the f57e671 run the ECO stage's setup repair strung 9 to 16 buf_1 in
  series on side branches of the tracker paths, which its whole-design
  reroute made critical (-0.79 ns); with the ECO stage off the layout ends
  at -0.70 ns, but about 1,200 first-route endpoints never had a setup
  repair on wires. A setup round by sizing only on the routed wires
  crashed in the global router's callback on rel-f57e671 (Signal 11 in
  `grt::GlobalRouter::addDirtyNet` from `SizeUpMove`). Run inside an
  incremental global route, it now closes most of the routed misses in the
  last stage: rel-4655820 ends at -0.31 ns from -0.65 ns after the routed
  round, with the worst paths at the tracker advance, where sizing alone
  found no more.
- Clock skew. With the write clocks on time, clk_adc meets 0.6 ns (0.482
  ns). In shift mode clk_scan spans the clk_adc and clk_core trees, whose
  shift feeds are not padded to the functional latency, and the read clock
  pins, led 0.3 ns for their read paths (`CTS_MACRO_LEAD`), sit up to 0.43
  ns ahead of the mean flop. No stage balances the shift trees yet.
- Output crossing. The write pointer reaches its first clk_pkt synchronizer
  stage later than the clk_core edge that writes it by the clk_core
  insertion, clock-to-output and wire, less the clk_pkt insertion. The worst
  bit also carries a 0.68 ns delay cell from shift-mode hold repair.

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
  marker estimates. Marker frequency errors larger than a few units of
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
  flow from synthesis through global placement and scan stitching, with the
  floorplan check, the early constraint check of both modes and the scan
  shift run on that database, the four-state run, the reset-release bench
  (`make reset-release`, both chains of a reset synchronizer forced apart)
  and the model's timing-drift check on 2,900-symbol packets (`make drift`).
  Its flow runs in `build/ci` with synthesis left without the generic ABC
  pass's SAT sweep, which takes 21 of the 24 minutes of the layout flow's
  synthesis and changes the cell area by under 0.1% (`runs/ci-3.rst`).
  A clean clone of 15dbd9d's tree passed `.ci/run` in 10 minutes 6 seconds
  with an empty HOME, beside two strict antenna runs (bafbcba took 13
  minutes 58 seconds beside a sign-off run). Later commits change only
  documents and run records.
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
  full and then the project's own checks (`make own-checks`): hold-fix cells
  by class, clock insertion and skew in both modes at every corner, clock
  slew (the SDC sets no clock slew limit, and the check says so), the
  outline's utilization for the netlist of the RTL freeze and the present
  netlist's starting utilization, TopMetal2 spacing, the stricter antenna deck on the final GDS
  (about 40 minutes), the four-state run and the scan shift simulation.
  `make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`. `make own-checks-faults` runs each own check on the bad input
  that must make it fail.
- `signoff run signoff/mlsd.toml -D build=FOLDER` judges a layout built in
  another folder.
- `python3 model/gen_cases.py` remakes the test cases, and
  `python3 model/acquisition.py` runs the model's study of acquisition at a
  random carrier phase (specification, *Packet-start markers*).

Build results go to `build/`, which is not kept in the repository.
