S13: layout R7 rebuilt from its release commit
==============================================

Release 1.1 is an ECO on the database of R7, so R7 must come back from its commit whenever the ECO runs again.
``make release-1.0`` adds a worktree of commit 8f13b75 under ``build/release-1.0`` and runs that commit's ``make final``
there, at the thread counts that the commit pins (4 for every stage, 12 for detailed routing). ``make release-1.0-signoff``
then runs ``signoff run signoff/uoc.toml --release -j 12`` in the worktree, which compares every figure with the runs table
of that commit.

Run
---

- Clean clone of 862df44 in ``/work/clean9`` with an empty HOME and an empty build folder, ``make release-1.0``
  from 11:58 to 14:41 (2 h 43 min, beside other work on the machine), then ``make release-1.0-signoff`` in 15 min.
- The worktree has no copy of the specification's lock beside it, so the lock check reads N/A there. The main
  checkout compares the lock in every other run.

Report lines::

    PASS  slack        60 of 60 items passed, 326 s
    PASS  faults       8 of 8 items passed, 313 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=70383 die_area_um2=46111 core_area_um2=44168 cell_area_um2=8943.3 wire_length_um=6.4829e+05
             power_mw=110.83 period_ns=1.0667 setup_slack_ns=0.009519 hold_slack_ns=0.002277 timed_endpoints=49158 ...
    SIGNOFF PASS uoc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - S12 (release 1.0)
     - S13 (rebuilt)
   * - setup slack at SS
     - +9.5 ps
     - +9.5 ps
   * - hold slack at FF
     - +2.3 ps
     - +2.3 ps
   * - wire length
     - 648,290 um
     - 648,290 um
   * - power at TT
     - 110.83 mW
     - 110.83 mW
   * - ``synth_cells``
     - 70,383
     - 70,383
   * - record check
     - 19 of 19 equal
     - 19 of 19 equal

The flow's own summary of the final stage repeats too: setup +9.5 ps at SS, hold +2.3 ps at FF, tag loop +47.7 ps, SRAM
pins +47.7 ps, 7,138 registers. The rebuilt database is R7, and the ECO of release 1.1 starts from it.

Not checked
-----------

- The own checks were not run on the rebuilt R7, since S12 ran them on the same figures.
- The databases were not compared byte for byte, only by the sign-off figures and the flow's summaries.
