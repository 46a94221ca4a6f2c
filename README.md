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

**The design is not signed off.** The RTL is frozen at commit 027f1f3. The
layout of record is route-5: that RTL placed with the context macros in two
rows along the north and south edges (route-4), its clock trees, global
routing with a repair on the global routes, and a detailed route with no
router violation (route-5b), streamed to GDS and put through the whole
`signoff run` (commits 1610832 and earlier; the stage scripts are those of
this revision, and `runs/route-5.rst` says which step ran how). It misses
setup at the slow corner by 3.57 ns, and hold, slew and capacitance limits,
antennas, clock slew and static IR drop are also open. The ECO stage then
ran end to end on it (route-5e, commit 5aee72c's scripts): a partial
sign-off of that layout reads setup -1.90 ns, hold within 22 ps of closing,
36 pins over slew and 12 antenna nets. Only route-5 has had the whole
sign-off run. Routing, DRC, LVS,
equivalence, crossings, the gate-level runs, power and the grid pass. The
open items and their figures are in the table below and in
`signoff/pending`.

![Routed layout](runs/route-5/layout.png)

The picture is the routed design of route-5: the sample-buffer column on the
west edge, the four context macros in rows along the north and south edges at
the east end, and the engine between them, with the ACS square in its lower
middle.

## Targets and results

RTL figures are from `signoff run signoff/mlsd.toml --only
lock,design,bench,mutants,coverage` on the RTL of 027f1f3, which passes all
twelve bench runs, the mutant bars (29 of 30 caught) and coverage. Layout
figures are from the sign-off run of route-5 (`signoff run signoff/mlsd.toml
-D build=... --record`, figures in `runs/signoff.csv`) and the project's own
checks on its extracted parasitics, unless another run is named. Records are
in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| clk_core at the slow corner | 8.333 ns, setup slack >= 0 | -3.57 ns, 504 of 10,232 endpoints (not met); -1.90 ns after the ECO stage; -0.03 ns placed, -0.33 ns with clock trees, -1.07 ns at global route after repair | route-5 sign-off; route-5e partial sign-off; route-4, route-4c |
| hold, every mode and corner | no violation | -0.27 ns slow, -0.16 ns typical, -0.10 ns fast, at the sample-buffer `A_DIN` pins; m_axis output hold -0.02 ns (not met); after the ECO stage -0.022 ns at worst on 1 to 4 endpoints, output hold met | route-5 sign-off; route-5e partial sign-off |
| throughput | 16 symbols per channel per frame | 16 | bench, workload run |
| latency, last sample to FIFO write | constant, at most 6,000 core cycles | 3,888, spread 0, on the RTL and in the gate-level runs | bench; route-5 sign-off (gatesim passes) |
| output crossing | at most 3 clk_pkt cycles | 3.0 | bench, workload run |
| scan | 16 chains within 5% | 16 chains of 302 flops, spread 0.0%; every chain shifts | route-5, own scan shift run |
| outline | 1.6:1, 52% starting utilization | 2,793.6 x 1,761.5 um die (4.92 mm2), 0.5194 | route-4 floorplan |
| instances | about 32,000 (estimate) | 69,638 without ABC buffers at TRACKERS = 4 | synthesis of 027f1f3 |
| insertion delay | at most 3.0 ns | 2.82 ns at most (clk_scan, shift, slow); 2.31 ns for clk_core | route-5, own clock check |
| skew | 0.6 ns per domain and at the clk_adc/clk_core exchange flops | clk_core 0.59 ns, clk_adc 0.39 ns, clk_pkt 0.05 ns; exchange 0.75 ns at the slow corner and clk_scan 0.84 ns in shift mode (not met) | route-5, own clock check |
| clock slew | 150 ps | 295 ps at typical at `u_sbuf.capture[47]_reg/CLK`, 7 of 4,860 pins (not met) | route-5 sign-off |
| hold-fix cells | under 8% of cell area | 0.31%: 235 cells, 3,837.5 um2 (145 macro, 0 scan shift, 0 cross-domain, 90 at the m_axis outputs), before the ECO stage | route-5, own hold-fix check |
| slew, capacitance | Liberty limits | 62 pins over slew and 12 over capacitance at the slow corner (not met); 36 and 11 after the ECO stage | route-5 sign-off; route-5e |
| antennas | none | 250 nets over the ratio (not met); 12 after the ECO stage | route-5 sign-off; route-5e |
| static IR drop | 3% per rail | 9.5% VSS, 8.2% VDD at the pin rows of the south-east context macro (not met) | route-5 sign-off |
| routing, LVS | clean | 0 router violations; LVS clean | route-5 sign-off |
| DRC | clean | clean (the kit's deck; density not checked by sign-off) | route-5 sign-off |
| TopMetal2 spacing | TM2.bR | no violation | route-5, own check |
| power | for information | 95.6 mW on the workload | route-5 sign-off |

The design is one flat level, so its flat timing is the level's own timing.

### Why it is not signed off

- Setup. The ACS and tracker loops close at placement (-0.03 ns) but lose
  about 1 ns to the global routes in the dense ACS region, and more once
  the routes are held off Metal2 for the detailed router. The routed nets
  come out 1.25 times the Steiner estimate on average and 1.8 times for
  short nets (`runs/route-4.rst`), and some nets of the loop reach 0.24 to
  0.28 pF. The ECO stage (repair on the routed database) takes sign-off
  setup from -3.57 to -1.90 ns (route-5e).
- Hold, slew, capacitance and antennas are what the ECO stage repairs
  (`flow/eco_shift.tcl`, `flow/eco.tcl`). route-5 was signed off without it,
  because its detailed routing took 1 hour 25 minutes; route-5e, with it,
  has had only the partial sign-off named above.
- Clock slew and skew are built by `flow/cts.tcl`, whose revision for
  clk_scan balance and a slew target is not yet part of the flow.
- IR drop: the cause at the south-east macro's pin rows is not yet found.
  The grid passed with the former east column (route-2).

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
  shift run on that database, and the four-state run. It took 46 minutes on
  a loaded machine (runs/ci-2.rst), above the aim of 20, because synthesis
  alone takes 21 to 28 minutes.
- `make place`, `make cts`, `make route`, `make eco` and `make layout` run the
  flow through placement, the clock trees, routing, the repairs after routing
  and the finish with the GDS. Each stage saves a database, and a stage is
  redone only when the content of its inputs changes.
- `make handoff` (or `make views`) writes the hand-off views from the final
  database into `build/flow/handoff/`: GDS, netlists, LEF, Liberty and SPEF of
  the slow, typical and fast corners (each from a session of its own), the
  SDC of both modes and the timing reports of both modes at the three
  corners, with a one-line summary of each.
- `make signoff` builds every stage, runs `signoff run signoff/mlsd.toml` in
  full and then the project's own checks (`make own-checks`): hold-fix cells
  by class, clock insertion and skew in both modes at every corner, clock
  slew (the SDC sets no clock slew limit, and the check says so), starting
  utilization, TopMetal2 spacing, the four-state run and the scan shift
  simulation. `make own-checks-faults` runs each own check on the bad input
  that must make it fail.
- `signoff run signoff/mlsd.toml -D build=FOLDER` judges a layout built in
  another folder.
- `python3 model/gen_cases.py` remakes the test cases.

Build results go to `build/`, which is not kept in the repository.
