R5: route repair with the whole block routed again
==================================================

Run S7 of layout R4 left one miss, the slew of ``net8794`` at 0.339 ns at SS and 0.356 ns at FF against 0.32 ns. The
net is a BUFx10 with 58 loads over 113 um of wire. The estimates before routing kept it under the repair's target, so
only a repair on extracted wires sees it. R5 takes the stages of R4 up to the detailed route, copied with their stamps
into a build folder of its own, and runs the route repair stage, then the ECO and final stages again.

Repair
------

On the extracted wires of R4, before the ECO, the stage read::

    route repair extracted: setup WNS -17.3 ps, TNS -88.2 ps at SS, hold WNS 22.4 ps at SS, 2.2 ps at FF
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0033] No hold violations found.

The setup misses here are those that the ECO mends by SLVT swaps, as it did on R4.

Detailed route after repair
---------------------------

The first attempt routed only the changed nets and those of the 30 cells beside them, 94 nets, and stopped::

    [ERROR DRT-1231] Pin u_build_path.u_line_builder.open_ops\[3\]\[60\]$_SDFFCE_PN0P_/SE does not have access point
    route repair: attempt 1 stopped at u_build_path.u_line_builder.open_ops\[3\]\[60\]$_SDFFCE_PN0P_/SE, net net12126 routed again

This is the fault of R3 on another flop of the same register, again a ``scan_en`` branch that repair had not touched.
R3's retry of that net alone ran 64 passes and did not converge, so we stopped the retry. The stage now gives the
changed nets new guides by an incremental global route, destroys every signal wire, and routes the whole block again
along the guides. That took nine passes and 38 minutes at twelve threads, with a peak of 33.9 GB::

    [INFO DRT-0199]   Number of violations = 34509.   (first pass)
    [INFO DRT-0199]   Number of violations = 351.
    [INFO DRT-0199]   Number of violations = 0.       (ninth pass)

ECO and final stage
-------------------

The ECO took 86 paths and swapped 348 cells to SLVT, keeping 56 for hold. Its report now comes from the session that
applies the swaps and agrees with the final stage::

    setup WNS 8.1 ps, TNS 0.0 ps at SS
    hold WNS 2.5 ps at FF
    tag loop slack 71.5 ps
    SRAM pins slack: into 71.5 ps, out of 60.0 ps, against 30.0 ps: met

A session of our own on the final database and SPEF, with the limit of 0.32 ns set on the design, found no pin over
it at SS, TT or FF.

.. list-table::
   :header-rows: 1

   * - figure
     - R4, final stage
     - R5, final stage
   * - setup WNS at SS (ps)
     - +14.1
     - +8.1
   * - hold WNS at FF (ps)
     - +2.2
     - +2.5
   * - tag loop (ps, 30 needed)
     - +66.5
     - +71.5
   * - SRAM pins, into and out of (ps, 30 needed)
     - +66.5, +40.6
     - +71.5, +60.0
   * - pins over 0.32 ns, own session
     - 21 at SS (S7)
     - 0
   * - cells, without taps and fill
     - 74,113
     - 74,115

Setup lost 6 ps against R4, since the whole block was routed again and the ECO chose its swaps on new wires.

What went unchecked
-------------------

- Why the router finds no access point for a scan enable pin in an incremental route of a block it routed whole.
  The full route costs 38 minutes where an incremental one would take a few.
- The swaps of R5 were not compared with those of R4 cell by cell.
