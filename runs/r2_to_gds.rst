R2: the new RTL and the 24 um lookup channel to GDS
===================================================

Run R1 left two causes open. Placement of 8b2c761 missed by -64.6 ps at the hit compare, and the global route overflowed at
the tag macro pins of the 12 um lookup channel. We changed both at once, since each needs the flow from synthesis again.

- The RTL of 612e74c forms the next-PC candidates from flops a cycle ahead with one AND-OR after the hit, registers the way
  valid bits and the fill set's pseudo-LRU row, and puts the slot address one mux after accept.
- The floorplan widens the lookup channel to 24 um. The plan derives the width from the channel's exits.

Placement (P6)
--------------

::

    setup WNS -3.4 ps, TNS -14.2 ps at SS
    hold WNS 10.8 ps at FF, ideal clocks
    tag loop slack 17.9 ps
    SRAM pins slack: into 17.9 ps, out of -3.4 ps, against 30.0 ps: MISSED
    flops 7364, cells 69853, SLVT 6.7% of cells

The same RTL in the 12 um channel placed at -24.8 ps with the tag loop at +5.3 ps, so the wider channel also shortened the
tag paths. Setup is within the -53 ps wanted before the tree.

Scan, clock tree and repair
---------------------------

Eight chains of 916 and 918 flops were stitched, three of them with a lockup latch. With the tree, setup read -56.1 ps on
282 endpoints before repair and +5.9 ps after it, with 37 resized cells and 5 buffers. Hold repair added 2,135 buffers, most
of them at the tag macros' write data.

.. list-table::
   :header-rows: 1

   * - figure
     - P6, placed
     - R2, after the tree
     - R2, global route
   * - setup WNS at SS (ps)
     - -3.4
     - +5.9
     - +4.1
   * - setup TNS at SS (ps)
     - -14
     - 0
     - 0
   * - hold WNS at FF (ps)
     - +10.8 (ideal clocks)
     - +7.0
     - +10.0
   * - tag loop (ps, 30 needed)
     - +17.9
     - +6.0
     - +6.0
   * - into an SRAM pin (ps, 30 needed)
     - +17.9
     - +6.0
     - +6.0
   * - out of an SRAM pin (ps, 30 needed)
     - -3.4
     - +6.0
     - +5.3
   * - cells, SLVT share
     - 69,853, 6.7%
     - 73,908, 6.4%
     - 74,100, 6.5%

Repair stops at its 5 ps margin, so the tag loop and the SRAM pins sit there after the tree. The ECO stage takes them to
30 ps by SLVT swaps on the routed database.

Global route
------------

The route needed four extra iterations and ended with no overflow at 18.6% usage, with the 0.10 adjustment above M2 that
R1 chose.

ECO preview
-----------

Without detailed routing there is no extraction, so we ran the ECO stage on the global route's database with placement
estimates (``eco_preview.odb``) to see what it would do::

    eco round 1: 37 paths under 33 ps, 181 cells swapped to SLVT, 36 kept for hold
    setup WNS 9.9 ps, TNS 0.0 ps at SS
    hold WNS 7.0 ps at FF
    tag loop slack 49.3 ps
    SRAM pins slack: into 49.3 ps, out of 46.6 ps, against 30.0 ps: met

The own SRAM check agreed, with 0 of 3,248 pins under 30 ps, and the SLVT share rose from 6.5% to 6.8%.

Sign-off checks before routing
------------------------------

The sign-off configuration takes the stage's database as a variable, so the netlist checks ran on the global route of
R2 (``-D stage=global_route``). The netlist there holds the chains, both trees and the hold buffers that the final netlist
keeps.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - S2
     - structure, crossings, gatesim
     - structure and gatesim pass (all 12 runs on both netlists from three random starts and all ones, 562 s).
       Crossings found three unlisted crossings: chains 3, 4 and 5 end on ``ring_clk`` flops, whose outputs reach
       ``scan_out``, timed against ``clk``
   * - S1
     - structure, crossings, on the scan stage of P6 with the ring flops first in each chain
     - both pass, apart from their pending rows, which the whole run needs
   * - S3
     - equiv, rtl
     - started, not finished in this session

The early sign-off run on the global route's database passed lock, placement (taps), exceptions, constrained and sdc.

Detailed route
--------------

Detailed routing at eight threads took 2 h 11 min with other jobs on the machine, and ended with no violation after
four passes::

    [INFO DRT-0199]   Number of violations = 34568.    (first pass)
    [INFO DRT-0199]   Number of violations = 7294.
    [INFO DRT-0199]   Number of violations = 5798.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

ECO and final stage
-------------------

The first ECO timed the routed block without wires, since ``extract_parasitics`` annotates no corner by itself, and
``filler_placement`` stopped on the LVT rows (DPL-0050), which take fill of their own implant. Both stages now read the
SPEF into each corner and offer fill of every flavour. The ECO then took 67 paths under 33 ps and swapped 264 cells to
SLVT, keeping 62 for hold. The final stage's summary, with the extracted SPEF in both corners::

    setup WNS -50.6 ps, TNS -583.4 ps at SS
    hold WNS -27.6 ps at FF
    tag loop slack 42.5 ps
    SRAM pins slack: into 42.5 ps, out of 42.5 ps, against 30.0 ps: met

.. list-table::
   :header-rows: 1

   * - figure
     - R2, global route
     - R2, routed and extracted, after the ECO
   * - setup WNS at SS (ps)
     - +4.1
     - -50.6
   * - setup TNS at SS (ps)
     - 0
     - -583
   * - hold WNS at FF (ps)
     - +10.0
     - -27.6
   * - tag loop (ps)
     - +6.0
     - +42.5
   * - SRAM pins, into and out of (ps)
     - +6.0, +5.3
     - +42.5, +42.5
   * - SLVT share of logic cells
     - 6.5%
     - 6.9%

Setup lost 55 ps from the global-route estimate to extraction. All ten worst setup paths start at ``decode_start``,
which fans out through three placement buffers of 90 to 160 ps each to the open-line registers of the line builder. The
three hold misses are the scan inputs of chains 1, 2 and 7, from the ``scan_in`` port straight to the first flop's
scan input, which only shift mode uses. Both want another round of repair on extracted parasitics, which this run did
not have.

The own checks on the final files: ``check-sram-pins`` passes with +47.6 ps into and +49.8 ps out of the macros and none
of 3,248 pins under 30 ps, ``check-slvt`` passes at 6.9%, ``check-scan-chains`` and ``check-scan-shift`` pass on
``final.v``. The GDS holds 849 cells, the fakeram macros as empty cells.

What went unchecked
-------------------

- Where the routing violations lie and of which rule, since the router reports them only at its end.
- The hold repair of the shift paths at sign-off, which the flow covers by timing them with ``scan_en`` free.
