S14: whole sign-off of layout R8
================================

``make signoff SIGNOFF_FLAGS="--record -j 12"`` ran on the clean clone ``/work/clean9`` with an empty HOME, at commit
1760baa. Its build folder held R7 from run S13 (``make release-1.0`` found it up to date) and nothing of the ECO. It
synthesized the 1.1 RTL, ran the ECO of record R8 with both hold rounds, the final stage, the stream and the views, and
then the sign-off command on every mode, followed by the own checks and ``check-hold-margin``.

A first attempt of this run at d311405 used the ECO without isolation buffers, whose final setup at SS was -22.1 ps
(record R8), and a configuration without the frozen exceptions. It was stopped in the sign-off step.

Report lines::

    PASS  frozen       7 of 7 items passed, 226 s
    PASS  slack        60 of 60 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  faults       8 of 8 items passed, 716 s
    figures: ... synth_cells=70549 die_area_um2=46111 core_area_um2=44168 cell_area_um2=8960.1 wire_length_um=6.511e+05
             power_mw=110.84 period_ns=1.0667 setup_slack_ns=0.009519 hold_slack_ns=0.00193 timed_endpoints=49162 ...
    SIGNOFF PASS uoc: 30 passed; not applicable: antenna, rebuilt, levels, record

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - S12 (R7)
     - S14 (R8)
   * - setup at SS, func and bist
     - +9.5 ps
     - +9.5 ps
   * - setup in shift at SS
     - +4.43 ns
     - +4.43 ns
   * - hold at FF, all paths
     - +2.3 ps
     - +1.9 ps, a west port path
   * - hold at FF inside the block
     - +2.53 ps
     - +6.14 ps in each mode (``check-hold-margin``)
   * - frozen: cells added, removed, resized, moved
     - none
     - 318, 113, 0, 0
   * - frozen: nets rerouted
     - none
     - 602
   * - ``synth_cells`` of the synthesized netlist
     - 70,383
     - 70,549
   * - cell area
     - 8,943.3 um2
     - 8,960.1 um2
   * - wire length, vias
     - 648,290 um
     - 651,105 um, 910,067
   * - worst slew at FF
     - 0.2963 ns
     - 0.2963 ns
   * - static drop, VDD and VSS
     - 1.35%, 1.34%
     - 1.35%, 1.34%
   * - power at TT
     - 110.83 mW
     - 110.84 mW
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20 (one proved equivalent)
   * - coverage, lines and branches
     - 100%, 100%
     - 100% of 1,516, 100% of 685
   * - router violations, DRC markers in the judged rules
     - 0, 0
     - 0, 0

The frozen figures count the 207 cone cells, the 97 isolation buffers, the 14 hold delay cells and the removed gates.
Fill and decap cells that the ECO removed and placed again are not counted.

Own checks in the same make::

    check-sram-pins: PASS into 59.1 ps ..., out of 59.1 ps ..., 0 of 3248 pins under 30 ps, 32 untimed
    check-slvt: PASS SLVT 6.5% of cells (4627 of 71346, ...) against at most 32%
    check-scan-chains: PASS 8 chains, 7116 scan flops, longest 890 of at most 1000
    check-scan-shift: PASS 8 of 8 chains in 1146 shift cycles (build/eco/final.v, 85 s)
    check-reset-state: PASS no control output unknown in 364 core and 76 ring samples after reset
    check-march: PASS BENCH PASS, 5206 cycles of at most 8000 (build/eco/final.v, 1666 s)
    check-depths: PASS 4 of 4 depths at 6.00 ops a cycle or more, every run BENCH PASS
    check-handoff-sequence: PASS 1325 packets, step 0 and 7 runs, as the 11 lines of the list give them
    check-views-timing: PASS 18 of 18 figures within 1 ps of sign-off, constraints as read equal to sign-off's in 9 of 9
    checks: 0 of 9 missed
    check-hold-margin: PASS no endpoint under 6 ps at FF in any mode

``check-march`` took 1,666 s here against 153 s in S12, since its netlist build ran beside other simulations.
``check-hold-margin`` also ran once by hand on the same build before the make reached it, with the same result.

Release run S15
---------------

``signoff run signoff/uoc.toml --release -j 10 --out build/signoff_release`` then ran on the same build and commit::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS uoc: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equalled S14's record, and nothing was open.

What failed or went unchecked
-----------------------------

- Control mutant 106, ``!ring_reset`` stuck at 1 in the gate of ``ring_out_valid``, survives. The bench of this run
  checks ``ring_out_valid`` only from the first ``ring_clk`` edge in reset, where the flop has cleared, so the gate is
  not seen. A rule at every edge with ``ring_rst_n`` low is the test that it needs. Mutant 110 survives as in S12.
- The bench of this run has no case of a window offered at the first edge after ``rst_n`` falls, and no ring reset swept
  over the end of a March, and the sign-off configuration has no fault entry for DR-31 or DR-32.
- The hold at FF of all paths fell from +2.3 to +1.9 ps on the west port path into ``u_aligner.window_va[31]``, which
  keeps its budget and was not mended.
