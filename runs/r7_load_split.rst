R7: the route repair splits the net that broke the FF slew limit
=================================================================

S9 and S10 failed only on the slew of ``net6307`` at FF, a placement buffer (BUFx10) driving the A2 pins of 62 OA211
gates of the output stage's load mux, at 0.3256 ns and then 0.3239 ns against 0.32 ns. R7 is the same RTL and flow as R6
with one change in the route repair, commit 2ef874f.

Cause
-----

The route repair reads the detailed route's SPEF, and its ``repair_design`` warns EST-0027 (no estimated parasitics,
wire load models used). We ran the repair again on R6's detailed route with ``-verbose`` and the slew reported at each
corner before and after::

    Pin _117975_/A2 ^ (corner ff)
    max slew  320.00
    slew      320.59
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
    Pin _117975_/A2 ^ (corner ff)
    slew      320.59
    driver now: place6307/Y

The timer reads the SPEF and sees the pin over its limit, but the repair judges each net on its own estimate, which has
no wires here, so it found three other nets and left this one as it was. Its 10% margin never applied to the extracted
wire of 28 fF. An SLVT driver takes only 1.7 ps off (S10), since the wire and the 62 loads set the slew.

Fix
---

After the setup and hold repairs, the route repair lists every pin over 0.30 ns at either corner from the timer, which
does read the SPEF. For each net with such a pin it moves the half of its loads farthest from the driver to a new BUFx6f
in LVT at their centre. The new cell and net lose their guides with the other changed nets, and the whole block is routed
again as before. On R6's detailed route the step found one net::

    route repair slew: net6307, 62 loads, 31 moved to a BUFx6f at (220.9, 64.5)
    route repair slew: 1 nets over 300.0 ps, 1 split
    route repair: 71046 cells locked, 281 nets with new guides
    [INFO DRT-0199]   Number of violations = 0.

We first ran the changed route repair, the ECO and the final stage on a copy of R6's build folder. The ECO then found one
driver over 0.30 ns at FF on the new wires and gave it its SLVT twin. On the final database the worst slew was 0.2963 ns
at FF, at ``_117291_/B1``, with no pin over 0.30 ns at SS or FF. The layout run from a clean clone repeats the detailed
route of R6 exactly (648,392 um of wire and 909,116 vias in both) and then this route repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R6 (S10)
     - R7
   * - worst slew at FF, flow extraction
     - 0.3239 ns, 8 pins over 0.32 ns
     - 0.2963 ns, none over 0.30 ns
   * - setup at SS after the ECO
     - +8.8 ps
     - +9.5 ps
   * - hold at FF after the ECO
     - +1.9 ps
     - +2.3 ps
   * - tag loop and SRAM pins after the ECO
     - +42.4 ps
     - +47.7 ps
   * - ECO swaps to SLVT
     - 281 and 3 slew drivers
     - 350 and 1 slew driver
   * - cells (um2)
     - 8,943
     - 8,943

What is open
------------

- The split acts only on nets that the detailed route has already made too slow. The placement repair that built the
  BUFx10 with 62 loads judges the net on its placement estimate, without the 28 fF that the routed wire has. We did not change
  the placement stage, since every later stage would then differ from R6.
- The route repair's ``repair_design`` still judges nets on its own estimate. It found nothing else, but the split and
  the ECO's SLVT swap are what guard the slew limit now.
