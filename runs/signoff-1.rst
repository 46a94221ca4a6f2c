First full sign-off run
=======================

``signoff run signoff/mlsd.toml -D build=build/be`` on the route-1 layout
(netlist of bd4193c, RTL and bench at freeze, 82feaf2), both modes, slow,
typical and fast corners. The run took 59 minutes, nearly all of it in the DRC
deck (3,523 s, single-threaded flat runs). Verdict::

    SIGNOFF FAIL mlsd (not signed off): 11 passed; failed: gatesim, equiv,
    structure, crossings, placement, macros, grid, routing, power, ir, drc,
    lvs, corners, parasitics; open: rtl, antenna, slack, clocks, electrical,
    record; not applicable: frozen, rebuilt, levels

Every check in the failed list failed only on its pending row, which had
been written before any layout existed ("nothing fails under the pending row
... remove the row"). Those rows are gone. Their checks passed on route-1:
placement, macros, grid, routing (router checker), DRC (density not judged),
LVS, IR drop, power (76.97 mW on the workload), corners, parasitics,
structure, crossings, equivalence of the final netlist to the synthesized one
and the gate-level simulations.

The open items, from the tool's lines:

- slack: ``setup/func/slow_1p08V_125C: -9.6287 ns ... u_acs.g_state[0].g_pred[2].tracker[3]_reg/Q to source[11]_reg/D; 1620 of 9278 endpoints miss``;
  func hold -0.113 ns at the fast corner on SRAM address pins; shift hold
  -0.278 ns and removal -0.160 ns at the clk_pkt reset synchronizers. The
  shift mode is never repaired by the flow.
- electrical: 503 slew, 141 capacitance and 1 fanout violations at the slow
  corner, since route-1 repairs nothing after global routing.
- antenna: 286 nets, worst ratio 308.5 against 200.
- clocks: ``slew/func/typ_1p20V_25C: 277.47 ps (at most 150), u_sbuf.write_enable[0]_reg/CLK; 5 of 4383 pins over``.
- rtl: route-1 predates the RTL changes of this pass, so 2,170 registers
  differ from the current RTL. This says nothing about the flow.
- record: no runs/signoff.csv row yet.

The own checks on the same layout (``runs/checks-faults.rst``): hold-fix
cells 0.39% of cell area, TM2.bR clean, starting utilization 52.03%, clocks
within limits in func mode and over them in shift mode (clk_scan insertion
3.88 ns, skew 1.18 ns at the slow corner).
