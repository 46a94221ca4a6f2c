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

**The design is not signed off.** The layout of record is **route-6l**
(`runs/route-6i.rst`), made from the RTL of commit 027f1f3: route-6e's ECO
database (`runs/route-6e.rst`: route-6's routed database through the first
ECO pass, which repairs on the routed extraction and then routes the whole
design again) taken by `make` through the routed ECO stage at commit 9f028ac
(route-6k) and the last-violations stage at a23e950. The routed ECO stage
pads the clk_scan feeds for shift-mode skew, repairs on the extraction of
the rerouted wires, routes again only the nets it changes, and runs diode
rounds until no net is over the antenna ratio. The last stage mends the
hold endpoint and any scan link that the reroutes leave. Its whole `signoff
run` ends SIGNOFF OPEN with 29 checks passed. Setup (slack) is the only
item open, and every other check passes, hold in both modes at every
corner, DRC, LVS, IR, antennas, clocks and the electrical limits among them.

Setup is the item that no layout work closed on that RTL. Its ACS loop
misses by 2.55 ns at the slow corner: the logic alone takes about 5.0 ns
(estimate, no wires, `runs/acs-depth.rst`), and the routed loop about
10 ns, because it runs across the ACS square. The RTL has since been
retimed (c2dba93): the branch metric unit registers the branch term of
each state, predecessor and tracker, so the loop only picks them (1,048
more flops; bench, mutants and coverage pass again, latency unchanged).
On the retimed RTL the first global route read -1.27 ns before repair,
against -3.05 ns for route-6 (place-19, `runs/place-19.rst`). The guide
route, which holds Metal2 back for the detailed router, read -2.03 ns with
49 overflows, and four placement trials that followed read worse (run
record). Routed in detail with no violation (route-7, cbee21f), it reads
-2.03 ns on the flow's own extraction before any ECO repair, where route-6
read -3.01 ns. Its ECO stages and sign-off have not been run, so the
retimed RTL has no layout of record yet. The open item and
its figures are in the table below and in `signoff/pending`.

Release 1.0 has not been made. Its run, `make signoff` from a clean checkout
with every ECO stage on, takes about eight hours here (about four for the
flow to the routed database, an hour and a quarter for the first ECO stage,
an hour for the routed one with its diode rounds, a quarter of an hour for
the last, and an hour and a half for sign-off), which leaves no room inside
one working session here to land its result. A clean checkout of 7b03c44
(the flow with the ECO stage off) did rebuild route-6 bit for bit and wrote
every hand-off view and report with `make handoff` (`runs/clean-1.rst`).
route-6l was made by `make` from route-6e's ECO database in folders of its
own (`make -o 5_3_eco.odb final`, then `make -o 5_4_eco.odb final` at the
later commit), since a `make` in route-6's folder would redo detailed
placement, whose script changed in a refactor after route-6; its views come
from `make handoff` on that folder and its verdict from `signoff run` on it.
A `make signoff` at the present commit builds the retimed RTL, whose layout
is not finished, and not route-6l.

![Routed layout](runs/route-6l/layout.png)

The picture is the routed design of route-6l: the sample-buffer column on the
west edge, the four context macros in rows along the north and south edges at
the east end, and the engine between them, with the ACS square in its lower
middle.

## Targets and results

RTL figures are from `signoff run signoff/mlsd.toml --only
lock,design,bench,mutants,coverage` on the RTL of 027f1f3, which passes all
twelve bench runs, the mutant bars (29 of 30 caught) and coverage; the
sign-off run of route-6l passes the same checks again, and so does the
retimed RTL of c2dba93 (the same figures, latency 3,888 cycles). Layout figures are
from the whole sign-off run of route-6l (`signoff run signoff/mlsd.toml -D
build=... --record`, figures in `runs/signoff.csv`; verdict SIGNOFF OPEN, 29 checks passed, open: slack)
and the project's own checks on its extracted parasitics, unless another run
is named. Records are in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| clk_core at the slow corner | 8.333 ns, setup slack >= 0 | -2.55 ns, 524 of 10,233 endpoints, all in the ACS loop (not met); -0.62 ns placed, -0.84 ns with clock trees, -2.78 ns on the guide route, -3.01 ns routed before the ECO stages (route-6); -2.54 ns after the first (route-6e); retimed RTL: -0.13 ns placed, -0.26 ns with clock trees, -1.27 ns on the first global route, -2.03 ns on the guide route (place-19), -2.03 ns routed before the ECO stages (route-7, flow's extraction) | route-6l sign-off; route-6 stages and sign-off; route-6e sign-off; place-19 stages |
| hold, every mode and corner | no violation | passes in both modes at every corner (worst +0.006 ns, func, fast, at `m_axis_tuser[20]`); route-6i and route-6k: -0.010 ns at one macro address pin | route-6l sign-off and hand-off reports; route-6i and route-6k sign-off |
| throughput | 16 symbols per channel per frame | 16 | bench, workload run |
| latency, last sample to FIFO write | constant, at most 6,000 core cycles | 3,888, spread 0, on the RTL and in the gate-level runs | bench; route-6l sign-off (gatesim passes) |
| output crossing | at most 3 clk_pkt cycles | 3.0 | bench, workload run |
| scan | 16 chains within 5% | 16 chains of 302 flops (4,832 scan flops, 2 lockup latches), spread 0.0%; every chain shifts in the final netlist | route-6l, own scan shift run on the final netlist |
| outline | 1.6:1, 52% starting utilization | 2,793.6 x 1,761.5 um die (4.92 mm2), 0.5194 for the netlist of the RTL freeze; the retimed netlist starts at 0.5382 in the same outline | route-6 floorplan; place-19 floorplan |
| instances | about 32,000 (estimate) | 69,638 without ABC buffers at TRACKERS = 4; 72,776 after the retime | synthesis of 027f1f3; of c2dba93 |
| insertion delay | at most 3.0 ns | 2.58 ns at most (clk_scan, shift, slow); 2.33 ns for clk_core | route-6l, own clock check |
| skew | 0.6 ns per domain and at the clk_adc/clk_core exchange flops | clk_core 0.45 ns, clk_adc 0.36 ns, clk_pkt 0.03 ns, exchange 0.46 ns (func, slow); clk_scan 0.45 ns and exchange 0.44 ns in shift mode (slow); route-6f: 0.632 ns in shift mode | route-6l, own clock check; route-6f |
| clock slew | 150 ps | passes at every clock pin in both modes; route-6f: 211.4 ps at one register | route-6l sign-off; route-6f sign-off |
| hold-fix cells | under 8% of cell area | 0.65%: 514 cells, 8,390.0 um2 (338 macro, 5 scan shift, 0 cross-domain; 171 other: 67 on clk_adc input-port paths, 1 on a shift-mode input-port path, 94 on m_axis output paths, 9 on shift-mode register paths ending at data pins, each class with its reason in the report) | route-6l, own hold-fix check |
| slew, capacitance, fanout | Liberty limits | no pin over; route-6f: 9 macro input pins over slew | route-6l sign-off; route-6f sign-off |
| antennas | none | no net over the ratio; route-6f: 3 nets; stricter deck on the GDS (ratio up to 220): no gate over, every rule run (route-6f: 6 gates, worst 319.5) | route-6l sign-off and own strict antenna run |
| static IR drop | 3% per rail | 0.25% VSS, 0.17% VDD | route-6l sign-off |
| routing, LVS | clean | 0 router violations; LVS clean (the macros as black boxes) | route-6l sign-off |
| DRC | clean | clean (the kit's deck, macros as black boxes; density not checked by sign-off) | route-6l sign-off |
| TopMetal2 spacing | TM2.bR | no violation | route-6l, own check |
| power | for information | 100.0 mW on the workload; route-6f: 99.9 mW | route-6l sign-off |

The design is one flat level, so its flat timing is the level's own timing.

### Why it is not signed off

- Setup. The worst path runs from a branch-metric term register through
  the tracker pick, the path-metric add, the compare and the select to
  `u_acs.pm_n`: 34 logic cells with 7.10 ns of cell delay and 16 repeaters
  with 3.11 ns on route-6f, against about 7.9 ns available. The paths that
  start and end at the loop registers miss by 1.5 to 2.1 ns themselves, so
  no clock skew closes the loop. Timed alone without wires its logic takes
  about 5.0 ns, and four restructured forms kept it there; registering the
  branch terms by tracker (about 1,050 more flops) takes 0.6 to 0.95 ns off
  the worst path (estimates, `runs/acs-depth.rst`). The rest is wire: the
  routed path runs 3.9 mm inside the ACS square. Placement with the slow
  corner's capacitance already left the loops 0.62 ns short on ideal clocks,
  two ECO stages of repair on the extracted routes took the routed result
  from -3.01 to -2.54 ns, and a placement that fenced the ACS by state made
  placed timing worse (-3.38 against -0.42 ns after two repair rounds,
  `runs/route-6f.rst`). The retime is now in the RTL (c2dba93). Its first
  layout (place-19) read -0.13 ns placed, -0.26 ns with clock trees and
  -1.27 ns on the first global route before repair, against -0.62, -0.84
  and -3.05 ns for route-6, but -2.03 ns on the guide route with 49
  overflows: the nets of the ACS square lose about 0.76 ns once Metal2 is
  held back for the detailed router. Fences by state, the ACS fence formed
  first and the branch term registers fenced with the ACS all read worse.
  The record `runs/place-19.rst` lists the trials and their figures.
- Release 1.0 and a `make signoff` from a clean checkout have not been run
  (see above).

### Known weakness

The decision-free timing detector gives no timing error on GFSK steps,
because it is the slope of the envelope, which GFSK keeps constant. Header
and basic-rate timing rest on the packet-start marker's estimate
(specification, section *Timing loop*; design review, row R5).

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
  shift run on that database, and the four-state run. Its flow runs in
  `build/ci` with synthesis left without the generic ABC pass's SAT sweep,
  which takes 21 of the 24 minutes of the layout flow's synthesis and
  changes the cell area by under 0.1% (`runs/ci-3.rst`). A clean clone of
  7df1e5a passed `.ci/run` in 21 minutes 23 seconds beside two flow runs,
  and one of a9402a3 in 29 minutes 13 seconds beside a detailed route,
  against 39 to 51 minutes before.
- `make place`, `make cts`, `make route`, `make eco`, `make eco-routed`,
  `make eco-last` and `make layout` run the flow through placement, the
  clock trees, routing, the three stages of repairs after routing and the
  finish with the GDS. Each stage saves a database, and a stage is redone
  only when the content of its inputs changes. The ECO stage repairs
  shift-mode hold on placement estimates, then functional slew,
  capacitance, fanout, setup and hold on the routed database's own
  extraction, adds diodes for the gates over the antenna ratio, and routes
  the whole design again. The routed ECO stage then pads the clk_scan feeds
  for shift-mode skew, repairs on the extraction of the new wires, routes
  again only the nets it changes, and runs diode rounds until no net is
  over the antenna ratio. The last stage puts a delay cell at any hold
  endpoint and buffers along any scan link that the reroutes leave over
  their limits (`doc/physical.rst`, section *Repairs after routing*).
  `make layout ECO_ROUTED_STAGE=0` stops after the first ECO stage (the
  routed and last stages are then off), as route-6e was made, and
  `ECO_STAGE=0` as well reproduces route-6.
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
- `python3 model/gen_cases.py` remakes the test cases.

Build results go to `build/`, which is not kept in the repository.
