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

**The design is not signed off.** The layout of record is **route-7**
(`runs/place-19.rst`), the first routed layout of the retimed RTL: synthesized
at c2dba93, placed as place-19 (dcb1d02), routed at cbee21f, and taken by
`make` through the three ECO stages (e48e0c9, fbf7d0e) to the final GDS. Its
final netlist passes sign-off's RTL comparison against the RTL of 6c2907b,
which gives two always-equal pairs of branch term registers one register
each, as synthesis had built them (`runs/rtl-1.rst`). Its whole `signoff
run` at 6c2907b ends SIGNOFF OPEN with 28 checks passed (the lock is not
applicable in a run folder outside the project, and `signoff lock` passes in
the project). Setup (slack) is the only item open, at -1.74 ns, and every
other check passes, hold in both modes at every corner, DRC, LVS, IR,
antennas, clocks and the electrical limits among them. The project's own
checks all pass on it.

The RTL on main has moved on from route-7. Since 99975fd every ACS state
keeps its own registered copies of the path metrics and tracker picks and
forms its own metric differences, and only the ACS cone is fenced in
placement (`runs/place-24.rst`, place-24 to place-27). Placed from the
synthesis of this ACS, place-27 read -0.23 ns after detailed placement and
-1.48 ns on its guide route with no overflow, against -0.13 ns and -2.03 ns
with 49 overflows for route-7's placement. No layout of the new RTL has
been routed yet, so route-7's figures below belong to the RTL of 6c2907b.
Route-7's netlist has no copies and is not a layout of the RTL on main (the
RTL comparison against main was not run).

Setup is the item that no layout work has closed. The ACS loop misses by
1.74 ns at the slow corner on route-7 (route-6l, on the RTL of the freeze:
2.55 ns). The retime in c2dba93, in which the branch metric unit registers
the branch term of each state, predecessor and tracker so that the loop only
picks it, took about 1 ns off the routed loop. What remained was wire: the
worst path crossed the ACS square several times (about 2.8 mm of travel on
route-7), and the repair on the routed extraction gave back part of its gain
when the repaired nets were routed again in the congested square. The state
copies take the ACS loop's crossing down to the nets that load the copies.
On the guide routes of place-24 and place-26, read by register group, the
copies stood at about -1.05 ns, and the worst path moved to the tracker
update of the winner's tracker
(place-27: -1.48 ns from `dec` to `u_track.advance`). Setup rounds on
route-7's routed wires that route again only the nets they change were
tried and withdrawn (`runs/route-7.rst`: -1.49 ns repaired, -4.58 ns
routed, because the unwired nets took detours). The open item and its
figures are in the table below and in `signoff/pending`.

Release 1.0 has not been made. Its run is `make signoff
SIGNOFF_ARGS=--record` from a clean checkout. One of f57e671, the first
commit with the state copies on main, was started in a build folder kept
between working sessions and had not finished when this README was
written; `make` takes it up again from the stage that was cut. Its stages
so far read -0.16 ns after detailed placement, -0.26 ns with the clock
trees and -1.35 ns on the guide route with no overflow (`runs/runs.csv`,
rows rel-f57e671), led by `dec` into the tracker update. A clean run
of 71b51d9 (the RTL of 6c2907b synthesized anew) reached detailed routing in
an hour and a half (-2.25 ns on its guide route, 29 overflows) and was
stopped when the copies went to main. A clean checkout of 7b03c44 (the flow
with the ECO stage off) did rebuild route-6 bit for bit and wrote every
hand-off view and report with `make handoff` (`runs/clean-1.rst`). route-7
was made by `make` in folders of its own, continued with `make -o` from the
database of the stage before when a later commit had moved the stamps of
earlier stages. Its views come from `make handoff` on that folder (the
Liberty models written again at 53bf261, without the SDC's driving cell) and
its verdict from `signoff run` on it.

![Routed layout](runs/route-7/layout.png)

The picture is the routed design of route-7: the sample-buffer column on the
west edge, the four context macros in rows along the north and south edges at
the east end, and the engine between them, with the ACS square in its lower
middle.

## Targets and results

RTL and layout figures are from the whole sign-off run of route-7 at
6c2907b (`signoff run signoff/mlsd.toml -D build=... --record`, figures in
`runs/signoff.csv`; verdict SIGNOFF OPEN, open: slack) and the project's own
checks on its extracted parasitics, unless another run is named. Records are
in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| clk_core at the slow corner | 8.333 ns, setup slack >= 0 | -1.74 ns, 1,065 of 12,329 endpoints, all in the ACS loop (not met); -0.13 ns placed, -0.26 ns with clock trees, -1.27 ns on the first global route, -2.03 ns on the guide route and routed before the ECO stages (place-19, route-7); route-6l on the RTL of the freeze: -2.55 ns | route-7 sign-off and stages; route-6l sign-off |
| hold, every mode and corner | no violation | passes in both modes at every corner (worst +0.028 ns, fast, at a context macro's data pin) | route-7 sign-off and hand-off reports |
| throughput | 16 symbols per channel per frame | 16 | bench, workload run |
| latency, last sample to FIFO write | constant, at most 6,000 core cycles | 3,888, spread 0, on the RTL and in the gate-level runs | bench; route-7 sign-off (gatesim passes) |
| output crossing | at most 3 clk_pkt cycles | 3.0 | bench, workload run |
| scan | 16 chains within 5% | 16 chains of 367 to 368 flops, spread 0.27%; every chain shifts in the final netlist | route-7, own scan shift run on the final netlist |
| outline | 1.6:1, 52% starting utilization | 2,793.6 x 1,761.5 um die (4.92 mm2), 0.5194 for the netlist of the RTL freeze; the retimed netlist starts at 0.5382 in the same outline and ends at 0.6072 | route-7 floorplan and own utilization check |
| instances | about 32,000 (estimate) | 72,745 cells, buffers and ties aside, at TRACKERS = 4 (69,601 for the RTL of the freeze) | route-7 sign-off (size) |
| insertion delay | at most 3.0 ns | 2.49 ns at most (clk_scan, shift, slow); 2.28 ns for clk_core | route-7, own clock check |
| skew | 0.6 ns per domain and at the clk_adc/clk_core exchange flops | clk_core 0.39 ns, clk_adc 0.36 ns, clk_pkt 0.03 ns, exchange 0.37 ns (func, slow); clk_scan 0.43 ns and exchange 0.40 ns in shift mode (slow) | route-7, own clock check |
| clock slew | 150 ps | 73 ps at most at the typical corner, every clock pin in both modes | route-7 sign-off |
| hold-fix cells | under 8% of cell area | 0.66%: 559 cells, 9,123.0 um2 (369 macro, 5 scan shift, 0 cross-domain; 185 other: 77 on clk_adc input-port paths, 1 on a shift-mode input-port path, 98 on m_axis output paths, 9 on shift-mode register paths ending at data pins, each class with its reason in the report) | route-7, own hold-fix check |
| slew, capacitance, fanout | Liberty limits | no pin over | route-7 sign-off |
| antennas | none | no net over the ratio; stricter deck on the GDS (ratio up to 220): 6 gates flagged, worst 200.3, none over 220, every rule run | route-7 sign-off and own strict antenna run |
| static IR drop | 3% per rail | 0.16% VSS, 0.18% VDD | route-7 sign-off |
| routing, LVS | clean | 0 router violations; LVS clean (the macros as black boxes) | route-7 sign-off |
| DRC | clean | clean (the kit's deck, 862 rules, macros as black boxes; density not checked by sign-off) | route-7 sign-off |
| TopMetal2 spacing | TM2.bR | no violation | route-7, own check |
| RTL comparison | final netlist equal to the RTL | passes against 6c2907b; failed against c2dba93 from detailed placement on (`runs/rtl-1.rst`) | route-7 sign-off |
| mutants, coverage | sign-off bars | 29 of 30 and 18 of 20 caught; lines 98.2%, branches 97.9% | route-7 sign-off |
| power | for information | 112.2 mW on the workload (route-6l: 100.0 mW) | route-7 sign-off |

The design is one flat level, so its flat timing is the level's own timing.

### Why it is not signed off

- Setup. On route-7 the worst path runs from `u_acs.pm_n[20]` through the
  path-metric compare, the select and the tracker pick of the next step to
  `u_acs.pred_tracker_n[20]` (-1.74 ns at the slow corner), and 1,065
  endpoints miss, all in the ACS loop. Timed alone without wires the loop's
  logic takes about 5.0 ns (estimate, `runs/acs-depth.rst`), and the
  branch-term retime of c2dba93 took about 1 ns off the routed loop against
  route-6 (-2.03 against -3.01 ns before the ECO stages). The rest is wire.
  Before the ECO stages the worst path of route-7 crossed the ACS square
  several times (about 2.8 mm from the branch term register to the tracker
  select register), and the ECO stage's repair on the extraction (-1.15 ns)
  lost 0.6 ns again when the repaired nets were routed once more through the
  congested square (`runs/place-19.rst`). Fences by state, the ACS fence
  formed first and the branch term registers fenced with the ACS all read
  worse in placement. Per-state copies of the loop registers met the ACS
  loop in placement and took the overflow of the guide route from 49 to 0.
  With a tracker fence beside the ACS fence the tracker update fell short
  (place-24 to place-26, -1.87 to -1.97 ns on the guide route), and with
  only the ACS fenced (place-27, now on main) the guide route read -1.48 ns,
  led by the tracker update of the winner's tracker. No layout with the
  copies has been routed.
- Release 1.0 has not been made (see above), and the RTL on main has no
  routed layout yet.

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
  one of a9402a3 in 29 minutes 13 seconds beside a detailed route, and one
  of 60cca8d (the RTL of 6c2907b) in 21 minutes 10 seconds beside a sign-off
  run, one of e7e1e40 in 16 minutes 57 seconds beside a flow run and two
  placement trials, and one of f57e671 (the state copies) in 25 minutes 1
  second beside the synthesis of a clean flow run, against 39 to 51 minutes
  before.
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
  stronger cell at any driver within 2% of its capacitance limit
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
- `python3 model/gen_cases.py` remakes the test cases.

Build results go to `build/`, which is not kept in the repository.
