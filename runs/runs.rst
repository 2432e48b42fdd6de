Runs
====

Every run of the flow that decided something is listed here, newest last. Slacks are at SS (setup) and FF (hold), with ideal
clocks before the clock tree and propagated after it, 5% derates and the specification's uncertainty. Areas are standard-cell
area without macros.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 12 9 9 8 10 18

   * - run
     - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells (um2)
     - record
   * - P1
     - before f64969f
     - placement
     - -301.6
     - -425,608
     - +9.3
     - not routed
     - not routed
     - 8,790
     - P1 and P2, first full-size placement
   * - P2
     - before f64969f
     - placement
     - -413.7
     - -587,844
     - +10.0
     - not routed
     - not routed
     - 8,288 (synthesis)
     - P1 and P2, first full-size placement
   * - G1
     - stand-in top
     - floorplan
     - none
     - none
     - none
     - none
     - none
     - none
     - G1, power grid against the reserved M7 tracks
   * - P3
     - between f64969f and 8b2c761
     - placement
     - -66.8
     - -8,751
     - +8.7
     - not routed
     - not routed
     - 8,719
     - P3 and P4, late inputs taken off the deep paths
   * - P4
     - between f64969f and 8b2c761
     - placement
     - -123.4
     - -34,500
     - +8.9
     - not routed
     - not routed
     - not recorded
     - P3 and P4, late inputs taken off the deep paths
   * - P5
     - 8b2c761
     - placement
     - -64.6
     - -9,871
     - +11.1
     - not routed
     - not routed
     - 8,810
     - P5, the committed RTL placed by the CI flow
   * - R1
     - 8b2c761
     - global route
     - +5.8
     - 0
     - +9.5
     - 0 with 0.10 above M2
     - stopped in the first pass
     - 9,282
     - R1, the P5 placement through scan, clock tree and routing
   * - P6
     - 612e74c
     - placement
     - -3.4
     - -14
     - +10.8
     - not routed
     - not routed
     - 8,781
     - R2, the new RTL and the 24 um lookup channel to GDS
   * - R2
     - 612e74c
     - global route
     - +4.1
     - 0
     - +10.0
     - 0
     - not routed
     - 9,294
     - R2, the new RTL and the 24 um lookup channel to GDS
   * - R2
     - 612e74c
     - routed, ECO, extracted
     - -50.6
     - -583
     - -27.6
     - 0
     - 0 router violations
     - 9,294
     - R2, the new RTL and the 24 um lookup channel to GDS
   * - S3
     - 612e74c
     - sign-off, three modes
     - -50.6
     - -585
     - -29.4
     - 0
     - 23,465 V1.M2.EN.2 and others
     - 9,294
     - S3, the whole sign-off run of layout R2
   * - S4
     - 612e74c
     - sign-off routing, DRC, LVS
     - -50.6
     - -585
     - -29.4
     - 0
     - 0 in judged rules
     - 9,294
     - S3, the whole sign-off run of layout R2
   * - S5
     - 612e74c
     - sign-off timing and crossings, shift resets held
     - -50.6
     - -585
     - -29.4
     - 0
     - not run
     - 9,294
     - S5, resets held high in scan shift
   * - R3
     - 612e74c
     - global route
     - +2.5
     - 0
     - +10.0
     - 0
     - not routed
     - 9,300
     - R3, the new scan order and repair on extracted wires
   * - R3
     - 612e74c
     - routed, repair on extracted wires (not used)
     - +1.7 (new nets unextracted)
     - 0
     - +2.3
     - 0
     - 2,048 router markers after 64 passes
     - not recorded
     - R3, the new scan order and repair on extracted wires
   * - R3
     - 612e74c
     - routed, ECO, extracted
     - +4.3
     - 0
     - +2.3
     - 0
     - 0 router violations
     - 9,300
     - R3, the new scan order and repair on extracted wires
   * - S6
     - 612e74c
     - sign-off, three modes
     - -2.7
     - -8.4
     - met
     - 0
     - 0 in judged rules
     - 9,300
     - S6, the whole sign-off run of layout R3
   * - R4
     - 612e74c
     - global route
     - +5.3
     - 0
     - +10.0
     - 0
     - not routed
     - 9,306
     - R4, three-cut supply stacks, slew margin and budgets on extracted wires
   * - R4
     - 612e74c
     - routed, ECO, extracted
     - +14.1
     - 0
     - +2.2
     - 0
     - 0 router violations
     - 9,306
     - R4, three-cut supply stacks, slew margin and budgets on extracted wires
   * - S7
     - 612e74c
     - sign-off, three modes
     - +14.1
     - 0
     - +2.2
     - 0
     - 0 in judged rules
     - 9,306
     - S7, the whole sign-off run of layout R4
   * - R5
     - 612e74c
     - routed, repair, routed again, ECO, extracted
     - +8.1
     - 0
     - +2.5
     - 0
     - 0 router violations
     - 9,307
     - R5, route repair with the whole block routed again
   * - S8
     - 612e74c
     - sign-off, three modes, SIGNOFF PASS
     - +7.8
     - 0
     - +2.5
     - 0
     - 0 in judged rules
     - 9,307
     - S8, the whole sign-off run of layout R5
   * - D2
     - 59a08cc
     - bench at depths 8, 9, 12, 16
     - none
     - none
     - none
     - not routed
     - not routed
     - none
     - D2, early accept at queue depth 8
   * - E1
     - 61202b9
     - scan stage, old string and new tree
     - none
     - none
     - none
     - not routed
     - not routed
     - none
     - E1, scan enable tree and shift hops
   * - R6
     - 59a08cc
     - routed, repair, routed again, ECO, extracted
     - +8.8
     - 0
     - +1.9
     - 0
     - 0 router violations
     - 8,943
     - R6, layout of the early accept at queue depth 8
   * - S9
     - 59a08cc
     - sign-off, three modes, SIGNOFF FAIL on slew at FF
     - +8.8
     - 0
     - +1.9
     - 0
     - 0 in judged rules
     - 8,943
     - S9, the whole sign-off run of layout R6
   * - S10
     - 59a08cc
     - ECO again, sign-off, three modes, SIGNOFF FAIL on slew at FF
     - +8.8
     - 0
     - +1.9
     - 0
     - 0 in judged rules
     - 8,943
     - S10, ECO with SLVT drivers for the FF slew of R6
   * - R7
     - 59a08cc
     - routed, repair with load split, routed again, ECO, extracted
     - +9.5
     - 0
     - +2.3
     - 0
     - 0 router violations
     - 8,943
     - R7, the route repair splits the net that broke the FF slew limit
   * - S11
     - 59a08cc
     - sign-off, three modes, SIGNOFF FAIL on faults alone (stale run name)
     - +9.5
     - 0
     - +2.3
     - 0
     - 0 in judged rules
     - 8,943
     - S11, the whole sign-off run of layout R7
   * - S12
     - 59a08cc
     - release run of R7, three modes, SIGNOFF PASS with nothing open
     - +9.5
     - 0
     - +2.3
     - 0
     - 0 in judged rules
     - 8,943
     - S12, the release run of layout R7
   * - S13
     - 59a08cc
     - R7 rebuilt from 8f13b75 in a worktree, release run
     - +9.5
     - 0
     - +2.3
     - 0
     - 0 in judged rules
     - 8,943
     - S13, layout R7 rebuilt from its release commit
   * - E2
     - b83cfb0
     - first ECO of 1.1 on R7, cones wired straight to R7's flops
     - -22.1
     - -59.9
     - +2.0
     - 0
     - not run
     - not recorded
     - R8, section Cause and fix
   * - R8
     - b83cfb0
     - ECO of 1.1 on R7 with isolation buffers, two hold rounds
     - +9.5
     - 0
     - +2.1
     - 0
     - see S14
     - 8,960
     - R8, the functional ECO of release 1.1
   * - S14
     - b83cfb0
     - whole sign-off of R8 from a clean clone, three modes
     - +9.5
     - 0
     - +1.9
     - 0
     - 0 in judged rules
     - 8,960
     - S14, the sign-off run of layout R8
   * - S15
     - b83cfb0
     - release run of R8, three modes, SIGNOFF PASS with nothing open
     - +9.5
     - 0
     - +1.9
     - 0
     - 0 in judged rules
     - 8,960
     - S14, section Release run S15
   * - B3
     - 8f13b75 and b83cfb0
     - bench, 1.0 RTL against 1.1 RTL
     - none
     - none
     - none
     - not routed
     - not routed
     - none
     - B3, outputs in reset and the result copy after a ring reset
   * - P7
     - c334539 with the op-slot write gated by the compare
     - placement
     - -47.2
     - -332
     - +8.7
     - not routed
     - not routed
     - 8,371
     - P7, B4 and P8, the form of the duplicate fill's write
   * - B4
     - c334539 with the ops taken one edge later
     - bench
     - none
     - none
     - none
     - not routed
     - not routed
     - none
     - P7, B4 and P8, the form of the duplicate fill's write
   * - P8
     - 669bce3
     - clock tree (stopped)
     - -97.4
     - -23,521
     - +12.8
     - not routed
     - not routed
     - 8,670
     - P7, B4 and P8, the form of the duplicate fill's write
   * - R9
     - 1008ee7
     - final, then the ECO and final stages again with the hold pass of aed69c4
     - +8.1
     - 0
     - +7.0
     - 0
     - 0 in the router
     - 9,074
     - R9, S16 and S17, the layout of release 1.2
   * - S16
     - 1008ee7
     - ``make signoff`` on a clean clone at aed69c4, three modes, SIGNOFF PASS
     - +8.1
     - 0
     - +7.0
     - 0
     - 0 in judged rules
     - 9,074
     - R9, S16 and S17, the layout of release 1.2
   * - S17
     - 1008ee7
     - release run of R9
     - +8.1
     - 0
     - +7.0
     - 0
     - 0 in judged rules
     - 9,074
     - R9, S16 and S17, the layout of release 1.2

Hand-off views of earlier layouts
---------------------------------

The hand-off note (Hand-off views of libreville-uoc) gives the views of the released layout. ``make views`` was also run
on the final files (routed, filled, extracted) of layouts R2, R3 and R5, and passed every check on each. These layouts
had the die of RTL 612e74c, whose M7 grid held 4,759 tracks, so their abstracts reserve 1,587 of them, where the present
die has 4,698 and 1,566.

On R2::

    wires: 75284 nets, 420 M7 shapes
    abstract: 4759 M7 tracks, 1587 free, 3172 obstructed, 0 partly obstructed, 1587 reserved (33.3%)
    corners: uop_valid clock-to-output at the lightest load 672.1 at the slow corner, 409.8 at the fast corner
    corners: 446 clock-to-output arcs, fast over slow 0.49 to 0.62, voltages 0.63 and 0.77

The two timing sessions took 166 s each with the 150 MB SPEF. Until then the views had been built only on the placed
stand-in, from which some of the hand-off note's figures still come.

On R3::

    wires: 75368 nets, 418 M7 shapes
    abstract: 4759 M7 tracks, 1587 free, 3172 obstructed, 0 partly obstructed, 1587 reserved (33.3%)
    corners: uop_valid clock-to-output at the lightest load 671.6 at the slow corner, 408.0 at the fast corner
    corners: 446 clock-to-output arcs, fast over slow 0.49 to 0.61, voltages 0.63 and 0.77

On R5, the layout signed off by S8, each timing session read one corner::

    wires: 75310 nets, 514 M7 shapes
    abstract: 4759 M7 tracks, 1587 free, 3172 obstructed, 0 partly obstructed, 1587 reserved (33.3%)
    corner SS: setup WNS 8.6 ps, hold WNS 22.8 ps, uop_valid arrival 706.2 ps
    corner FF: setup WNS 163.5 ps, hold WNS 2.6 ps, uop_valid arrival 429.6 ps
    corners: uop_valid clock-to-output at the lightest load 676.3 at the slow corner, 411.1 at the fast corner

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
     - R5
   * - nets read by the wire check
     - 75,284
     - 75,368
     - 75,310
   * - M7 shapes
     - 420
     - 418
     - 514
   * - free M7 tracks of all
     - 1,587 of 4,759
     - 1,587 of 4,759
     - 1,587 of 4,759
   * - ``uop_valid`` clock to output at the lightest load, SS and FF (ps)
     - 672.1, 409.8
     - 671.6, 408.0
     - 676.3, 411.1
   * - fast over slow, over all clock-to-output arcs
     - 0.49 to 0.62
     - 0.49 to 0.61
     - not printed

The check of the view timing against sign-off did not exist on these layouts, so their views were not timed against a
sign-off run.
