S12: the release run of layout R7
=================================

S12 is ``make signoff SIGNOFF_FLAGS="--release -j 12"`` at commit 8f13b75, the release commit, in the clone and build
folder of S11. Since S11 the commit changed only the name of the DR-1 fault's bench run in the sign-off configuration,
the recorded figures and the notes. The flow and the views found every stage up to date, so make ran the sign-off command
with the release bars and then the nine own checks on layout R7. The pending list was empty.

A first try passed ``--release --record`` together, and the command stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record of S11 was therefore committed first (``runs/signoff.csv``), and S12 compared its figures with it.

Results
-------

::

    PASS  faults       8 of 8 items passed, 651 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_hit_ops_per_cycle=6 bench_hit_latency_cycles=5 bench_bist_cycles=5206 bench_fill_drop_pct=29.76
    synth_cells=70383 die_area_um2=46111 core_area_um2=44168 cell_area_um2=8943.3 wire_length_um=6.4829e+05 power_mw=110.83
    period_ns=1.0667 setup_slack_ns=0.009519 hold_slack_ns=0.002277 timed_endpoints=49158 exceptions=23
    excepted_endpoints=130 max_delays_ns=6.0667
    SIGNOFF PASS uoc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - check
     - S11
     - S12
   * - verdict
     - SIGNOFF FAIL, faults alone
     - SIGNOFF PASS with the release bars
   * - faults
     - 7 of 8, DR-1 named by a stale run
     - 8 of 8
   * - record
     - not compared, figures written
     - 19 of 19 figures equal to ``runs/signoff.csv``
   * - setup at SS, hold at FF
     - +9.5 ps, +2.3 ps
     - +9.5 ps, +2.3 ps
   * - worst slew at FF
     - 0.2963 ns
     - 0.2963 ns
   * - the other checks
     - pass
     - pass

The four checks without a verdict are not applicable to this block. The configuration freezes nothing and lists no
rebuilt view, the kit has no antenna rules, and no macro is a hardened block with a GDS.

Own checks
----------

The nine own checks ran after the sign-off command in the same ``make``, and ended ``checks: 0 of 9 missed``. The
figures equal those after S11: SRAM pins +59.2 ps, SLVT 6.4%, 8 chains of at most 890 flops shifting in 1,146 cycles,
no unknown control output after reset, March C- in 5,206 cycles on the final netlist (153 s), 6.00 ops a cycle at depths
8, 9, 12 and 16, the hand-off note's 1,325 packets, and the views within 1 ps of S12 in 18 of 18 figures. The depth
check reused the Verilator builds of S11, whose sources had not changed, and ran its eight bench runs again in 3 s.

::

    check-march: PASS BENCH PASS, 5206 cycles of at most 8000 (build/flow/final.v, 153 s)
    check-views-timing: PASS 18 of 18 figures within 1 ps of sign-off, constraints as read equal to sign-off's in 9 of 9
    checks: 0 of 9 missed

What went unchecked
-------------------

- The layout was built at commit 2ef874f and moved with the clone to 969f4a4 and then to 8f13b75. No flow stage ran
  again after either move, since none of their inputs changed.
- The design rule deck ran on 100 of the 496 windows that sign-off draws.
