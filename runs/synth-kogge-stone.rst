Parallel-prefix adders in synthesis (abandoned run)
===================================================

Unplaced trials of the engine alone showed that Kogge-Stone carry trees
(``techmap -map +/techmap.v -map +/choices/kogge-stone.v`` ahead of the fine
mapping) shorten every loop adder by 0.4 to 0.6 ns, and that ``synth -noshare``
keeps the carry-select structures of the loops apart.

With both in ``flow/synth.tcl`` the full design did not finish synthesis: the
``abc -fast`` step inside ``synth -run fine:check`` was still running after
18 minutes of CPU time, against 3.4 minutes for the whole synthesis without
them. The run was stopped and the settings were taken out again, since a
synthesis that long does not fit the landing checks.

Open: try the prefix adders only on the loop adders (by module), or map the
adders after the fast ABC pass.
