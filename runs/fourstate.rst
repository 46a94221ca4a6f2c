Four-state run
==============

``scripts/fourstate.sh`` runs the RTL in Icarus with the kit's SRAM model,
whose memories start unknown, and with every flop unknown. All three resets are
held for 200 ns and released; the ``steady`` case then streams for 6,000 core
cycles with ``m_axis_tready`` high. Every core edge after release checks that
``s_axis_tready`` and ``m_axis_tvalid`` are known, and that ``m_axis_tlast``,
``m_axis_tdest`` and ``m_axis_tuser`` are known on every valid beat.

::

    FOURSTATE PASS: 6000 core cycles, 1604 output beats, no unknown control output

The run takes about 55 s. With ``tests/faults/unreset_tready.patch`` applied
(``s_axis_tready`` gated by a flop that no reset clears) the same script fails::

    unknown control output at 4238000: s_axis_tready=x m_axis_tvalid=0
    FOURSTATE FAIL: 5538 unknown control outputs

The sign-off configuration lists that patch as a fault, so ``signoff run``
repeats the demonstration.

Not checked here: data outputs (``m_axis_tdata``), which the bench compares,
and scan mode.
