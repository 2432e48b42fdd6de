R4: three-cut supply stacks, slew margin and budgets on extracted wires
======================================================================

Run S6 of layout R3 failed on three causes. Static drop was 2.72% against 2.5%, setup missed by 2.7 ps on four paths
from ``redirect_valid``, and the slew limit failed on 26 pins at SS. R4 is the first layout that ``make signoff`` built
in one go from a clean checkout of commit d7b000a, RTL 612e74c, with the three fixes below.

Causes and fixes
----------------

- Drop. Each crossing of an M9 strap with an M6 strap of its net was a stack of single V6, V7 and V8 cuts, about
  22.7 ohm with the platform's cut resistances. Each net has 420 such stacks for about 160 mA, so the stacks alone
  took some 8.6 mV of the 17.5 mV allowed at 0.7 V. The floorplan now draws three cuts in a column along the free M7
  track, at 0.114 um, which the V6 and V8 spacing rules allow. The M7 landing stays one track wide.
- Setup. The constraints set the port budgets from the mean clock arrival when they are read. The ECO and final stages
  read them before the SPEF, so the budget came from a clock without wires and the flow read +4.3 ps where sign-off
  read -2.7 ps. Both stages, and the clock repair and global route stages for their estimates, now read the
  constraints after the parasitics. The ECO margin went from 3 to 8 ps.
- Slew. The estimates before routing had kept every net under 0.32 ns, and the worst extracted slew of R3 was 20% over
  the limit. Every electrical repair from placement to global route now aims 20% under it.

Detailed routing runs at twelve threads in place of eight.

Stages
------

Placement and the scan stage came out as P6 and R3, since their inputs other than the slew margin were unchanged::

    setup WNS -3.4 ps, TNS -14.2 ps at SS          (placement)
    chain 4: 918 flops, 881 core units, 35 ring units
    lockup latches: 3

The tree builder made 965 buffers and the clock stage 983 with the macro buffers. Skew over the ``clk`` flops was
53.9 ps late at SS, and repair after the tree added 2,092 hold buffers. The global route had no overflow at 18.6% usage,
and its repair found 9 slew violations at the tighter target and added 11 buffers::

    setup WNS 5.3 ps, TNS 0.0 ps at SS             (global route)
    hold WNS 10.0 ps at FF

The detailed route took nine passes and 38 minutes at twelve threads, with a peak of 30.8 GB::

    [INFO DRT-0199]   Number of violations = 35086.   (first pass)
    [INFO DRT-0199]   Number of violations = 276.
    [INFO DRT-0199]   Number of violations = 0.       (ninth pass)

The ECO took 81 paths and swapped 354 cells to SLVT, keeping 62 for hold. Its summary, taken in the session that
swapped, read a setup WNS of -1,179 ps. A fresh session on the same database and SPEF read +14.1 ps, as did the final
stage. The flow now writes the ECO summary from the session that applies the swaps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R3 (S6)
     - R4 (S7)
   * - static drop, VDD and VSS
     - 2.72%, 2.69%
     - 1.52% (10.7 mV), 1.50%
   * - setup WNS at SS, func and bist (ps)
     - -2.7
     - +14.1
   * - hold WNS at FF (ps)
     - +2.3
     - +2.2
   * - pins over 0.32 ns at SS, TT, FF
     - 26, 4, 12
     - 21, 21, 23
   * - worst slew at SS (ns)
     - 0.384
     - 0.339
   * - tag loop, SRAM pins in and out, flow (ps)
     - +65.5, +65.5, +46.0
     - +66.5, +66.5, +40.6
   * - detailed route
     - 8 passes, 2 h 14 min at 8 threads
     - 9 passes, 38 min at 12 threads

The worst drop is still at ``clkbuf_6_28_0_clk`` (111.5, 127.7 um) beside the north macro row, now 10.7 mV.

Every slew miss of R4 lies on one net. ``net8794`` is driven by the placement buffer ``place8794`` (BUFx10, LVT) and
reaches 58 ``A2`` pins of AOI211 and AO221 cells over 113 um of wire, 84 um of it on M2 and M3. Its slew is 0.339 ns at
SS and 0.356 ns at FF at the far pins. The next worst net, at 0.301 ns on ``_088678_/C``, is under the limit.

What went unchecked
-------------------

- Why the repair at global route, which aims at 0.256 ns, left ``net8794`` alone while extraction gives it 0.339 ns.
  We did not compare its estimated and extracted wire.
- The hold buffers after the tree (2,092) were not compared with R3's 2,117 net by net.
