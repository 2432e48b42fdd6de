R6: layout of the early accept at queue depth 8
===============================================

R6 is the first layout of the RTL of record D2 (commit 59a08cc, ``QUEUE_DEPTH`` 8), with the ``scan_en`` tree of the scan
stage and shift timing of ``clk`` and ``ring_clk`` together (record E1). It was built by one ``make signoff
SIGNOFF_FLAGS="--record -j 12"`` on a clean clone of commit a39a94a with an empty HOME.

The run stopped once in its first detailed route, after about 20 minutes, when the kernel killed the router for want of
memory. A second detailed route of another 27 GB was running on the machine beside it. We started the same command again
in the same clone, and it went on from the detailed route, since every earlier stage's stamp matched.

Synthesis and placement
-----------------------

Synthesis gave 70,401 cells, against 73,341 for the RTL of R5 at depth 12. The floorplan sized the 2:1 core to 296.352 x
149.040 um at 52.0%, so the die with its 2.16 um margins is 300.672 x 153.360 um, 46,111 um2 against the goal of 46,710.

::

    setup WNS -17.1 ps, TNS -1460.4 ps at SS      (placement, ideal clocks)
    hold WNS 8.6 ps at FF, ideal clocks
    tag loop slack 79.5 ps
    SRAM pins slack: into 45.4 ps, out of 51.5 ps, against 30.0 ps: met
    flops 7138, cells 66762, SLVT 5.7% of cells

The worst placed paths ran from ``uop_ready`` into ``uop_data``, the output register's load choice, as in P5 and P6.

Scan, clock tree and global route
---------------------------------

The scan stage stitched 7,116 scan flops into eight chains of 886 to 890, with two lockup latches, and built the
``scan_en`` tree of 350 buffers on five levels. Its report on the scan stage's database::

    corner   insertion ps  slew there ps    earliest ps    worst slew ps  latest load
    ss              380.7           75.9          262.4             80.9  u_build_path.expand_end[10]$_SDFFE_PP0P_/SE
    ff              258.8           56.4          152.9             65.8  u_build_path.expand_end[10]$_SDFFE_PP0P_/SE

The tree builder made 891 buffers. The ``clk`` flops' late arrivals spread over 83.1 ps at SS, the macros' over 52.6 ps.

::

    setup WNS 5.7 ps, TNS 0.0 ps at SS             (clock repair)
    SRAM pins slack: into 17.9 ps, out of 23.6 ps, against 30.0 ps: MISSED
    setup WNS 3.9 ps, TNS 0.0 ps at SS             (global route, no overflow at 18.9% usage)
    hold WNS 9.1 ps at FF
    tag loop slack 37.1 ps
    SRAM pins slack: into 11.0 ps, out of 8.1 ps, against 30.0 ps: MISSED

The SRAM pins miss their margin before routing in every layout since R3, and the ECO mends them by SLVT swaps. The
worst path into a macro now runs from ``register_head`` through the line register's accept and the last select of the
op-slot address, with the macro clocked about 60 ps before the line register. An earlier placement of the same RTL, taken
to global route in the main build, read the same class of figures (into 4.0 ps, out of 13.0 ps).

Detailed route, route repair and ECO
------------------------------------

The first detailed route took ten passes to 0 violations (35,934 at the first). On its extracted wires the route repair
read a setup WNS of -46.1 ps on 93 endpoints, resized 97 cells, added one hold buffer and one slew buffer, and routed the
whole block again along the guides in seven passes and 35 minutes at twelve threads, peak 33.3 GB::

    route repair extracted: setup WNS -46.1 ps, TNS -1606.7 ps at SS, hold WNS 20.8 ps at SS, -4.5 ps at FF
    route repair repaired, estimated on changed nets: setup WNS 1.6 ps, TNS 0.0 ps at SS, hold WNS 20.8 ps at SS, 1.7 ps at FF
    [INFO DRT-0199]   Number of violations = 36435.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (seventh pass)

The ECO took 88 paths under 38 ps and swapped 281 cells to SLVT, keeping 95 for hold::

    setup WNS 8.8 ps, TNS 0.0 ps at SS
    hold WNS 1.9 ps at FF
    tag loop slack 42.4 ps
    SRAM pins slack: into 42.4 ps, out of 42.4 ps, against 30.0 ps: met
    flops 7138, cells 71140, SLVT 6.3% of cells

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (RTL 612e74c, depth 12)
     - R6 (RTL 59a08cc, depth 8)
   * - cells after synthesis
     - 73,341
     - 70,401
   * - die area (um2, goal 46,710)
     - about 46,690
     - 46,111
   * - placed setup WNS at SS (ps)
     - -3.4 (P6)
     - -17.1
   * - setup and hold after the ECO (ps)
     - +8.1, +2.5
     - +8.8, +1.9
   * - tag loop, SRAM pins in and out, flow (ps)
     - +71.5, +71.5, +60.0
     - +42.4, +42.4, +42.4
   * - ``scan_en`` insertion at SS (ps)
     - about 1,300 (a string of 14 buffers)
     - 380.7 (a tree)
   * - detailed route passes, first and again
     - 9 and 9
     - 10 and 7

The sign-off run of this layout is S9.
