Design review
=============

The plan was reviewed before design work, with only the requirements and the
plan to hand. Each finding is a concrete case, worked through the plan, that
breaks it. A second review, of the reset, relock and timing-loop rules of the
specification, gave rows R1 to R5.

Rows M1 to M8 were found later, in the reference model and the RTL, and are
kept here in the same form. Row F1 comes from a review of the floorplan
revision that moved the context macros from an east column into two rows
along the north and south edges. That review also checked the fit of the
column and rows, the nets over the macros, the tracks at each pin edge, the
context read path, the clk_core tree, hold and scan, and found no other
fault.

The status column gives what has been run. All twelve bench runs (see
Verification, section Runs) pass on the RTL in the sign-off bench check, with
16 symbols per frame at least, a latency of 3,888 core cycles with a spread of
0, and a crossing of at most three clk_pkt cycles. The sample-buffer port
assertion is part of the RTL and runs in every bench run. The four-state run
passes. The flow has been run to routed layouts (route-5, route-5e with the
earlier ECO stage, route-6 without one, route-6e with the reworked ECO
stage, route-6f and route-6i with the routed ECO stage after it, route-6l
with the last-violations stage after that, route-7, the first layout of
the retimed RTL, with all three ECO stages, and rel-279945c, the layout of
release 1.0 and the first layout of the per-state ACS copies, with the ECO
stage off), with clock trees, routing and IR analysis, and each has been
through the whole sign-off run.

Rows O1 to O6 cover ordinary operation, E1 to E8 limits, errors and mode
changes, and B1 to B6 budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 14 12

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - O1
     - ``rst_adc_n`` is released while the channelizer holds beat 200. With
       ``s_axis_tready`` low until a frame start, the held beat blocks the
       stream and the frame start never comes.
     - serious
     - ``s_axis_tready`` rises when the reset synchronizer releases. Beats
       before the first frame start are accepted and discarded.
     - release, reset_adc
     - fixed, release and reset_adc pass
   * - O2
     - Whole blocks in the FIFO and a serializer on the clk_pkt side let beat
       2 leave up to five clk_pkt cycles after its write.
     - serious
     - A beat-wide FIFO, written at 0, 3 and 6 core cycles after the block is
       complete (25 ns apart).
     - workload (crossing figure, clk_pkt phase sweeping)
     - fixed, workload passes (crossing at most 3 clk_pkt cycles)
   * - O3
     - With a two-step tracker lag, the tracker of state (1,0,0) follows a
       path whose bit ``t - 3`` differs from the survivor's, a phase error of
       2 pi h (115 degrees at h = 0.32).
     - serious
     - Each candidate selects its tracker by the registered state label one
       or two steps back on its path. The metrics are formed for every
       tracker and open-bit hypothesis. With ``TRACKERS`` = 4 the trackers
       follow the four states that lead in path metric, and the other
       states read the winner's tracker.
     - workload (GFSK packets at h = 0.28, 0.32 and 0.35, bit-exact against
       the model), ACS loop timing at placement
     - fixed, workload passes. Each packet has one random carrier offset
       (up to 0.06 cycle per symbol, given by its marker), with no sweep
   * - O4
     - The cubic interpolator needs 17 or 18 words for 16 steps, and the plan
       read 16.
     - moderate
     - Two priming reads in the swap gap, with the timing prefetched together
       with the parameters.
     - workload (timing offsets near 0 and 2 samples)
     - fixed, workload passes
   * - O5
     - The timing loop cannot close in three cycles with a
       decision-directed timing detector, which lags five steps.
     - moderate
     - A detector that needs no decision (the Farrow derivative), closed at
       the interpolator. See R5.
     - workload, bit-exact against the model, which closes the loop in three
       cycles
     - fixed, workload passes (see R5)
   * - O6
     - For the first steps of a slot the lagging winner search returns the
       previous channel's winner.
     - moderate
     - The last winner (3 bits) is kept in the channel's context.
     - workload (first symbols of every block)
     - fixed, workload passes
   * - E1
     - A tvalid gap of ``m`` cycles, or ``rst_adc_n`` alone, moves the input
       frame by ``3m`` core cycles while the engine runs free. The latency
       moves with it, and from 11 cycles on both macro ports reach one word.
     - serious
     - The frames are compared at every lock. On a mismatch the engine
       restarts at the fixed offset and the blocks in flight are flagged.
     - gaps, reset_adc, sample-buffer port assertion in the RTL (every run)
     - fixed, gaps and reset_adc pass, assertion never fired
   * - E2
     - ``rst_core_n`` alone with both FIFO pointers at 5 makes the clk_pkt
       side resend three stale entries. ``rst_pkt_n`` alone with a block half
       sent resends it while the core overwrites entries being read.
     - serious
     - Either reset empties both sides of the FIFO. The output waits until
       both sides are out of reset, and lost blocks are reported by the drop
       flag.
     - fifo_reset, reset_core, reset_pkt
     - fixed, fifo_reset, reset_core and reset_pkt pass
   * - E3
     - ``rst_core_n`` falling 1 ns before a store-back edge moves WEN and ADDR
       inside the macro's setup and hold window and writes a torn word.
       ``rst_adc_n`` between the core edges of a configuration crossing
       commits half of it.
     - serious
     - Flops that drive macro pins or feed another domain are reset
       synchronously. The core ignores the input side while its reset flag is
       set and commits a configuration beat only whole.
     - reset_min (resets at every core phase of a transfer)
     - fixed, reset_min passes
   * - E4
     - With the ring position kept in two domains, ``rst_core_n`` alone at
       ``k`` = 7 mod 19 leaves the reader seven blocks behind the writer. A
       position derived from the 16-bit index jumps at the wrap, since 2^16
       mod 19 is 5.
     - serious
     - One mod-19 counter in ``u_sched``, passed to the writer over the 1:3
       crossing.
     - reset_core (bit-exact blocks after), reset_pkt and stalls (every
       channel crosses the index wrap from 16'hFFFF to 0)
     - fixed, reset_core, reset_pkt and stalls pass
   * - E5
     - The output crossing exceeds three clk_pkt cycles, as in O2, found from
       the reset side.
     - moderate
     - As O2.
     - as O2
     - fixed, as O2
   * - E6
     - A configuration beat for channel 0 in the last beat of slot 79 meets
       channel 0's parameter prefetch. The macro access is undefined, or the
       channel runs with mixed parameters.
     - moderate
     - Configuration is written from cycle 3 of engine slot 78 to the end of
       slot 79, and channel 0 reads its parameters in slot 0 after slot 79 has
       ended, so the two never meet.
     - cfg0, workload (channel 0 in the last beat of slot 79)
     - fixed, cfg0 and workload pass
   * - E7
     - In shift mode the clk_pkt tree (about 1.0 ns) and the clk_core tree
       (about 2.8 ns) both carry clk_scan, 1.8 ns apart against a 0.6 ns
       limit.
     - moderate
     - Every tree is built to one latency target, with the root muxes at the
       tree centres and clk_scan routed short to them.
     - skew and insertion script in both modes at every corner, scan shift
       simulation
     - not met on rel-279945c: clk_scan insertion at most 2.68 ns, but its
       skew in shift mode is 0.627 ns at the slow corner (0.48 and 0.38 ns
       at the typical and fast corners), set by the clk_adc leaves at the
       sample buffer's first macro pair, as in functional mode. Route-7 met
       it (0.43, 0.29 and 0.21 ns) with the routed ECO's pad on the
       clk_scan feed of the clk_adc root (route-6f 0.632 ns before that
       pad, Floorplan and clocking, section Clock trees). Every chain shifts
       in the final netlist of rel-279945c (own scan shift run)
   * - E8
     - Power-up contents of the context macros give path metrics with no
       winner and unknown rate fields, and the four-state run fails.
     - moderate
     - After ``rst_core_n`` the context unit writes all 480 words of each
       context macro.
     - four-state run (Icarus, 6,000 core cycles from unknown flops and
       memories, control outputs and beat user fields, not the data bits)
     - fixed, four-state run passes, and fails with ``s_axis_tready`` left
       unreset
   * - B1
     - A 60 um channel with 20 um halos on both faces leaves 5 rows
       (13,000 um2) for about 10,600 um2 of flops and delay cells. Flops
       pushed 350 um away load ``B_DOUT`` to its 0.064 pF limit.
     - serious
     - A 5 um halo on the pin side gives 13 rows, a third full. The channels
       carry no blockage, and capture flops sit within 50 um of their pins.
     - first placement, floorplan check
     - fixed, floorplan check passes on route-5's placement. The channels
       are now 100 um wide for routing, not for cells (route-2, route-3a)
   * - B2
     - One delay cell per ``DIN`` pin gives (0.35 + 0.60) x 0.95 = 0.90 ns of
       hold against 1.06 ns required at the slow corner, and -0.05 ns of slack
       at the fast corner.
     - serious
     - Macro clock pins tapped about 0.3 ns early, else two cells per data
       pin. Budget 9,000 to 15,000 um2.
     - first routed pass (hold at every corner), hold-fix report
     - met on rel-279945c, where hold passes in both modes at every corner,
       worst +0.019 ns at the fast corner in shift mode (route-7 passed with
       +0.028 ns at a survivor macro data pin, route-6l passed too, route-6i missed one macro address pin by 10 ps
       after its reroute, route-6e one shift-mode endpoint by 14 ps at the
       Gray synchronizer of the output FIFO, route-6 -0.141 ns at
       sample-buffer read-side macro pins)
   * - B3
     - clk_adc and clk_core rooted apart on the west edge reach about 1.3 mm
       and 3.4 mm, 0.6 to 1.2 ns apart plus 0.24 ns of OCV. Shift-mode
       insertion is 2.4 to 3.6 ns.
     - serious
     - Clock pins side by side at the middle of the north edge, one latency
       target, clk_adc padded at its root, clk_scan short to the roots.
     - skew and insertion script after the first clock tree, both modes,
       every corner
     - not met on rel-279945c: insertion at most 2.68 ns, clk_core skew
       0.32 ns and functional exchange skew 0.50 ns, but clk_adc skew
       0.627 ns at the slow corner, and clk_scan 0.627 ns in shift mode with
       exchange skew 0.45 ns. Route-7 met it (clk_core 0.39 ns, exchange
       0.37 ns, clk_scan 0.43 ns, route-6l 0.45 and 0.44 ns in shift mode,
       route-6f 0.632 ns, route-5 0.75 and 0.84 ns)
   * - B4
     - Recomputed from Liberty cells the hold fixes come to about
       57,000 um2 (scan shift 38,700 um2) against 56,000 um2.
     - moderate
     - Early macro clocks, chains stitched within one tree and the smallest
       delay cell that meets bring the estimate to 40,000 to 48,000 um2. No
       budget line was added for input-port hold, because port delays count
       from the mean clock arrival at the registers.
     - hold-fix report on the first routed pass
     - 422 cells on rel-279945c, 6,889 um2 or 0.46% of the cell area (234
       macro, 3 scan shift, 0 cross-domain and 185 other, of which 179 at
       ports, 1 between clk_adc registers and 5 between clk_scan
       registers). Route-7 had 559 cells, 9,123 um2 or 0.66%, and route-6l
       514 cells, 8,390 um2 or 0.65%
   * - B5
     - Below 0.567 mm2 of cells the 52% outline is shorter than the 1,579 um
       that the sample-buffer column and its halos need.
     - moderate
     - Fallback of 44 um channels and 10 um back-to-back gaps.
     - floorplan check at the first synthesis and again at RTL freeze
     - not needed. At the RTL of 027f1f3 the core is 1,723.7 um tall and
       the column with 100 um channels 1,658.6 um (place-17, floorplan
       check passes)
   * - B6
     - The ACS has about 6.9 ns of logic, not 7.5 ns, once clock-to-Q and
       setup are counted. The macro read leaves 0.84 ns, not 1 ns, before
       skew.
     - moderate
     - Budget table corrected, early macro clocks, local skew between a macro
       and its capture flops held to about 0.2 ns.
     - first placement (slow-corner timing within 5% of the period)
     - met at placement, not when routed. With the slow corner's
       capacitance the retimed RTL reads -0.13 ns after detailed placement
       against -0.42 ns (place-19, route-6 on the RTL of the freeze
       -0.62 ns), and sign-off reads -1.74 ns routed on route-7 (route-6l
       -2.55 ns, route-6e -2.54 ns, route-6 without the ECO stages
       -3.01 ns). Timed alone without wires the logic of the loop takes
       about 5.0 ns (estimate, run record ACS-depth: logic depth of the
       path-metric loop), so the rest of the miss is wire. With the state
       copies of the loop registers, the release layout rel-279945c reads
       -0.16 ns after detailed placement and -0.70 ns routed at sign-off,
       led by the path-metric copies and the tracker update
   * - R1
     - ``rst_core_n`` alone left ``s_axis_tready`` high, so beats were taken
       for a core in reset, and the engine came out of reset unaligned with
       the input frame.
     - serious
     - ``s_axis_tready`` is low from the clk_adc edge on which the core reset
       starts until the context clear ends. The input unlocks, and the next
       frame start restarts the engine.
     - reset_core
     - fixed, reset_core passes
   * - R2
     - ``rst_core_n`` alone withdrew ``m_axis_tvalid`` asynchronously, which
       AXI4-Stream forbids.
     - serious
     - The core reset is synchronized into clk_pkt, and the offered beat is
       held until taken. A partly sent block is closed by one zero beat with
       ``tlast``, the flag and a count of 0.
     - close_beat, reset_core
     - fixed, close_beat and reset_core pass
   * - R3
     - After a relock at the same alignment, blocks with missing samples were
       sent unflagged.
     - serious
     - Completeness is kept per block and carried to the engine, which reads
       an incomplete block as zero and flags every block whose decisions used
       it.
     - gaps
     - fixed, gaps passes
   * - R4
     - Synchronously reset flops still saw the asynchronous edge of the
       reset, so a word crossing between domains could tear.
     - serious
     - ``reset_sync`` has a second two-flop synchronizer with no clear for the
       synchronous resets. The 100 ns minimum reset length covers both
       synchronizers.
     - reset_min
     - fixed in ``reset_sync``, reset_min passes
   * - R5
     - The decision-free detector ``Re(y* y')`` gives no timing error on
       GFSK steps, because it is the slope of ``|y|^2``, which is zero for
       constant-envelope GFSK.
     - moderate
     - None yet. The specification keeps the derivative detector on all
       steps, and header and basic-rate timing rest on the estimate of the
       marker.
     - none. Bit-exact runs show that the RTL matches the model, not that the
       loop tracks.
     - open, a known weakness
   * - M1
     - The frequency loop shifted with a floor, which turns every small
       negative error into -1 and every small positive one into 0. The
       frequency drifted and the phase slipped with no noise at all, and the
       model error rates for GFSK and 8DPSK stopped falling with SNR.
     - serious
     - The loop shifts round to nearest (specification, Tracker update).
     - model error rates against SNR, workload
     - fixed in the specification, model and RTL, workload passes
   * - M2
     - Each DQPSK branch changes the parity of the phase state. The
       trellis therefore splits into two halves that never exchange paths. The metrics
       of the losing half drift out of the modulo range of the comparison and
       can win the winner search.
     - serious
     - On DQPSK steps the winner is searched only among the four states of
       the live half.
     - workload (DQPSK payloads of at most 36 symbols, so the drift itself is
       not reached)
     - fixed in the specification, model and RTL, workload passes
   * - M3
     - A relock at a shifted alignment that lands while engine slot 0 reads
       channel 0 brings beat 0 of the writer onto the ring address of the
       look-ahead read.
     - moderate
     - The RTL holds the slot-0 writes through the last read of the slot.
       Channel 0's block of the new frame then reads as incomplete, and the
       blocks that use it are flagged.
     - ``relock0`` (``restarts`` run)
     - fixed and tested
   * - M4
     - The timing loop shifted its error with a floor, as the frequency loop
       did in M1. Noise moved ``tau`` by about -0.5 unit per step, and on
       GFSK steps nothing pulls it back. Over a basic-rate packet of 2,900
       symbols ``tau`` fell by about 1,400 units (0.7 sample), and bits were
       lost from about symbol 2,000 on.
     - serious
     - The timing update rounds with ``rnd`` (specification, Timing loop).
     - ``make drift`` (2,900-symbol packets at -20 to +20 ppm in the
       model), the ``timing`` case and every remade case
     - fixed and tested
   * - M5
     - After a relock early in engine slot 0, the restarted job of channel 0
       loaded its context before the interrupted job stored it, and lost
       that job's update and its marker.
     - serious
     - The restarted engine frame starts no earlier than ``JOB_SPACING``
       after the last job of channel 0 and takes the delay back in slot 79
       (specification, Engine frame).
     - ``relock0`` (``restarts`` run)
     - fixed and tested
   * - M6
     - Stored completeness and waiting markers were tagged with a 2-bit
       restart count, which wraps after four restarts.
     - moderate
     - A per-channel bit that every restart clears, and a restart empties
       the marker queue.
     - ``relocks`` (``gaps`` run), ``markers`` (``restarts`` run)
     - fixed and tested
   * - M7
     - A block written just after ``rst_pkt_n`` rose waited for the clk_pkt
       side's synchronizers and left up to 72 ns after its write.
     - moderate
     - The clk_core side opens only once the clk_pkt side has left reset.
     - ``fifo_reset`` run, release points 10 to 40 ns before a write
     - fixed and tested
   * - M8
     - The two chains of a reset synchronizer could release on different
       edges, and ``s_axis_tready`` rose one clk_adc cycle before the input
       register left reset.
     - moderate
     - The asynchronous output waits for both chains.
     - ``make reset-release``
     - fixed and tested
   * - F1
     - With the context macros in rows, each row is 1,371 um of macros plus
       halos, so the west macros start near core x 1,327 um. The middle of
       the north edge then lies inside the north-west macro, and the
       clk_core tree centre inside the south-west one. No net runs north to
       south over a macro (Metal1 to Metal4 blocked, Metal5 east to west), so
       the clock trunks and the clk_scan route would detour 150 to 200 um.
     - moderate
     - clk_adc, clk_core and clk_scan enter in the open span between the
       sample-buffer column and the rows, at its east end (core x about
       1,286 um), and the test pins along the south edge of the same span.
       Each root mux is placed near the centre of its tree.
     - floorplan check (pins in the open span), clock check
     - fixed in the floorplan (clock check figures in Fuyuel-MLSD, section
       Targets and results)
