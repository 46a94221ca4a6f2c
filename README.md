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
(`doc/verification.rst`). A clean run of the frozen RTL from synthesis,
**rel-10c7d21** (`runs/rel-10c7d21.rst`), reached a finished layout. Sign-off's
slack, electrical, clock, routing and antenna checks, run alone on it, give
setup -0.64 ns at the slow corner (1,325 of 13,999 endpoints), hold +0.035
ns, and one SRAM input over its slew limit (0.610 ns against 0.595 ns at
`u_sbuf.u_ram_1_odd` A_DIN[11], which fails the electrical check). The last
stage now upsizes such drivers, and on a copy of the layout (trial s1) that
cleared the electrical check with setup and hold unchanged. Its full `make signoff` had, when this README was
written, passed every check it had ended (crossings, equiv, gatesim, rtl,
LVS, IR, routing, clocks and 20 more) except electrical, on that pin, with
slack open; DRC and the own checks after it were still running, so
rel-10c7d21 is not a release.

Release 1.0 is commit 279945c, and its layout, **rel-279945c**
(`runs/rel-f57e671.rst`), is the last layout with a full sign-off. It is of
the RTL before the repairs. Its `make signoff SIGNOFF_ARGS=--record` ended SIGNOFF OPEN with
28 checks passed and only slack open. The figures below are from it unless
another run is named. Open items:

- Setup at the slow corner: -0.70 ns, 1,187 of 13,833 endpoints, from the
  ACS path-metric copies (`u_acs.pm_copy[520]` to `u_acs.pm_copy[620]`) and
  the tracker update of the winner's tracker. It is the only item that
  sign-off leaves open (`signoff/pending`).
- Clock skew, taken over every clock sink of a domain and over both ends of
  each clk_adc and clk_core exchange path: not met in any layout so far
  (`signoff/pending`, row clock-skew). On rel-10c7d21 clk_adc reads 0.730 ns
  at the slow corner, with its macro clock pins up to 0.42 ns ahead of the
  mean flop, and clk_core 0.534 ns.
- Output crossing: three clk_pkt cycles hold only in zero-delay simulation.
  On rel-10c7d21 a beat can take up to 2.54 ns more at the slow corner
  (`signoff/pending`, row output-crossing).
- With TRACKERS = 4, a packet's header may stay wrong well past symbol 15
  while the trackers acquire the carrier phase (1.8% of headers), and about
  1% of DPSK packets with short headers leave the header at a false
  frequency and slip to their end (specification, *Packet-start markers*).

![Routed layout](runs/rel-10c7d21/layout.png)

The picture is the routed design of rel-10c7d21: the sample-buffer column on
the west edge, the four context macros in rows along the north and south
edges at the east end, and the engine between them, with the ACS square in
its lower middle, where the eight state copies of the loop stand as blocks.

## Targets and results

RTL figures (throughput, latency, output crossing in simulation, mutants and
coverage) are from the bench on the frozen RTL, 42c149d. Layout figures are
from rel-279945c, the layout of the RTL before the repairs (`make signoff
SIGNOFF_ARGS=--record` at 279945c; sign-off figures in `runs/signoff.csv`,
hand-off reports in `runs/rel-279945c/handoff/`), unless another run is
named. Its own-check figures come from the checks run by hand on its build
folder beside its sign-off, reading sign-off's extraction. Records are in
`runs/`.

| target | specification | measured | source |
|---|---|---|---|
| clk_core at the slow corner | 8.333 ns, setup slack >= 0 | rel-10c7d21 (repaired RTL): -0.64 ns, 1,325 of 13,999 endpoints (not met). rel-279945c: -0.70 ns, 1,187 of 13,833 endpoints (not met): the ACS copies and the tracker update; -0.16 ns placed, -0.26 ns with clock trees, -1.35 ns on the guide route with no overflow, -0.67 ns on the first route's extraction; route-7 (RTL of 6c2907b): -1.74 ns | sign-off's slack check on rel-10c7d21; rel-279945c sign-off; rel-f57e671 stages |
| hold, every mode and corner | no violation | passes in both modes at every corner (worst +0.019 ns, shift mode, fast) | rel-279945c sign-off and hand-off reports |
| throughput | 16 symbols per channel per frame | 16 | bench, workload run |
| latency, last sample to FIFO write | constant, at most 6,000 core cycles | 3,888, spread 0, on the frozen RTL; the same in rel-279945c's gate-level runs | bench; rel-279945c sign-off (gatesim passes) |
| output crossing | at most 3 clk_pkt cycles | 3 cycles in zero-delay simulation; on rel-10c7d21 a beat can take up to 2.54 ns more at the slow corner, 1.60 ns typical and 1.09 ns fast (not met) | bench, workload run; own clock check on rel-10c7d21 |
| scan | 16 chains within 5% | 16 chains of 414 or 415 flops (6,632 in all, spread 0.24%), 2 lockup latches; every chain shifts in the final netlist | rel-279945c, own scan shift run on the final netlist |
| outline | 1.6:1, 52% starting utilization | 2,793.6 x 1,761.5 um die (4.92 mm2), 51.94% for the netlist of the RTL freeze; the present netlist starts at 57.09% in the same outline and ends at 63.00% | rel-279945c, own utilization check |
| instances | about 32,000 (estimate) | 83,280 cells, buffers and ties aside, at TRACKERS = 4 (route-7's RTL: 72,745) | rel-279945c sign-off (size) |
| insertion delay | at most 3.0 ns | 2.68 ns at most (clk_adc, func, slow); 2.34 ns for clk_core | rel-279945c, own clock check |
| skew | 0.6 ns over every clock sink of a domain and over both ends of the clk_adc/clk_core exchange paths | not met. rel-10c7d21 (slow, sign-off's extraction): clk_adc and clk_scan 0.730 ns (not met; flops alone 0.491 ns, macros 0.22 to 0.42 ns ahead of the mean flop), clk_core 0.534 ns, clk_pkt 0.046 ns, exchange 0.518 ns func and 0.491 ns shift; every figure at the typical and fast corners within 0.6 ns. rel-279945c (hand-off reports, flops and macro clock pins at the slow corner): clk_core 0.72 ns, clk_adc 0.89 ns, clk_adc flops alone 0.627 ns, clk_pkt 0.07 ns; present flow at its clock trees: clk_core 0.700 ns, clk_adc 0.790 ns, exchange 0.533 ns (slow) | own clock check on rel-10c7d21 with the extraction of sign-off's checks run alone; rel-279945c hand-off reports; own clock check on the CTS database of f9a1677 |
| clock slew | 150 ps | 111 ps at most at the typical corner, every clock pin in both modes | rel-279945c sign-off |
| hold-fix cells | under 8% of cell area | 0.46%: 422 cells, 6,889.4 um2 (234 macro, 3 scan shift, 0 cross-domain; 185 other: 84 on clk_adc input-port paths, 1 on a shift-mode input-port path, 94 on m_axis output paths, 1 on a clk_adc register path and 5 on shift-mode register paths, each class with its reason in the report) | rel-279945c, own hold-fix check |
| slew, capacitance, fanout | Liberty limits | no pin over (antenna diodes aside from fanout, as sign-off counts) | rel-279945c sign-off |
| antennas | none | no net over the ratio; stricter deck on the GDS (ratio up to 220): 9 gates flagged, worst 201.2, none over 220, every rule run | rel-279945c sign-off and own strict antenna run |
| static IR drop | 3% per rail | 0.18% VSS, 0.20% VDD (2.1 and 2.4 mV) | rel-279945c sign-off |
| routing, LVS | clean | 0 router violations; LVS clean (the macros as black boxes) | rel-279945c sign-off |
| DRC | clean | clean (the kit's deck, 862 rules, macros as black boxes; density not checked by sign-off) | rel-279945c sign-off |
| TopMetal2 spacing | TM2.bR | no violation | rel-279945c, own check |
| RTL comparison | final netlist equal to the RTL | passes against the RTL of 279945c (the state copies) | rel-279945c sign-off |
| mutants, coverage | sign-off bars | 26 of 30 and 18 of 20 caught; lines 99.1%, branches 99.1% | frozen RTL, sign-off's mutants and coverage |
| power | for information | 115.0 mW on the workload (route-7: 112.2 mW) | rel-279945c sign-off |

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
  repair on wires. A setup round on the routed wires by sizing only was
  tried and stopped: once with its `repair_design` buffering the diode nets
  (-3.00 ns on estimates before the sizing), and once, without it, with a
  crash of the resizer in the global router's callback (Signal 11 in
  `grt::GlobalRouter::addDirtyNet` from `SizeUpMove`) (`runs/rel-f57e671.rst`).
- Clock skew. Taken over every clock sink, the SRAM clock pins, which the
  tree leads by 0.3 ns (`CTS_MACRO_LEAD`) for their read paths, set the
  lower end of the clk_adc span (0.730 ns on rel-10c7d21, 0.491 ns over its
  flops alone). No stage balances the leaves on the routed
  layout yet.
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
- With TRACKERS = 4 the trackers also take the marker block's steps before
  the packet start, on noise, and several states share one tracker. Headers
  may then be wrong far past symbol 15, and about 1% of DPSK packets with
  short headers keep a false frequency to their end (model study,
  specification, *Packet-start markers*). TRACKERS = 8 showed neither.
- The model's bit-error study still shows a GFSK floor of about 1e-3 at 22 to
  30 dB, and the last 2 to 6 symbols of a packet whose waveform simply stops
  were decided wrongly in the model's drift runs. Neither has been traced.
- In the model's acquisition study, 2 of 8,716 8DPSK packets at TRACKERS = 8
  had a wrong payload symbol at 32 to 43 symbols after the header; they were
  not looked into.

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
  A clean clone of bafbcba passed `.ci/run` in 13 minutes 58 seconds with
  an empty HOME, beside a sign-off run (and one of f56d2ed in 18 minutes 28
  seconds beside a flow run). Later commits change only documents.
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
