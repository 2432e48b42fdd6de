R1: the P5 placement through scan, clock tree and routing
=========================================================

We took the placed database of run P5 (RTL of 8b2c761) through the new stages: scan stitching, clock trees, repair with
the tree, global route and detailed route. It decided four things: the scan and clock stages work as designed, repair
with the tree closes setup, the kit's routing adjustment overflows at the tag macros, and detailed routing needs the
lookup channel widened.

Scan and clock trees
--------------------

Eight chains of 915 and 916 flops were stitched, with lockup latches on the two chains that reach the ring flops. The
first attempt stopped because a synchronizer's second stage sits behind a reset gate, which the search now looks through.

Setup after the scan stage read -935 ps. The scan stage had freed ``scan_en`` for repair, and ``repair_design`` built its
7,327 loads as a string of 14 buffers, so every scan enable pin was late by 1.3 ns in the functional timing. ``scan_en``
is constant in every sign-off mode, so the flow now sets the paths from it and from the BIST select false after freeing
them. Shift mode times ``scan_en`` at 10 ns, where the string fits.

The clock report after the tree::

    clk flops 7284: late min 331.3 max 368.4 mean 345.4 skew 37.1 ps; early min 166.2 max 194.3 mean 175.1 skew 28.1 ps
    clk macros 18: late min 349.5 max 374.3 mean 362.7 skew 24.8 ps; early min 175.2 max 197.4 mean 184.7 skew 22.2 ps
    ring_clk flops 49: late min 103.5 max 111.5 mean 109.1 skew 8.0 ps; early min 47.9 max 54.2 mean 52.1 skew 6.4 ps
    clock tree buffers: 979

Repair
------

With the tree and the port budgets counted from the mean arrival, setup read -110.7 ps on 1,441 endpoints. Repair took
it to +4.8 ps with 144 resized cells and 20 buffers, and hold repair at FF added 1,544 buffers, most of them in front of
the macro inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - P5, placed
     - R1, after the tree
     - R1, global route
   * - setup WNS at SS (ps)
     - -64.6
     - +4.8
     - +5.8
   * - setup TNS at SS (ps)
     - -9,871
     - 0
     - 0
   * - hold WNS at FF (ps)
     - +11.1 (ideal clocks)
     - +10.0
     - +9.5
   * - tag loop (ps, 30 needed)
     - +43.5
     - +56.6
     - +55.9
   * - into an SRAM pin (ps, 30 needed)
     - -1.9
     - +11.7
     - +8.8
   * - out of an SRAM pin (ps, 30 needed)
     - -9.2
     - +26.5
     - +28.2
   * - cells, SLVT share
     - 70,264, 5.8%
     - 73,727, 5.8%
     - 73,918, 6.0%

Global route
------------

The kit's adjustment of 0.25 on every layer overflowed. A three-iteration route showed 254 overflows, at most four a
cell, almost all at the pin edge of tag macro 0 and south of it, at 22% usage overall::

    M2   860864   289269   33.60%   4 / 0 / 35
    M4   857882   193425   22.55%   3 / 0 / 73
    M6   761082   152055   19.98%   2 / 1 / 135
    Total                           11 / 5 / 254

The two tag macros bring about 1,060 pins into a 12 um channel, and their nets can leave only at its two ends. A region
adjustment of 0.05 over the channel made it worse (1,244 overflows, with the layers' resources misreported), so it was
dropped. An adjustment of 0.10 on M3 to M7, with M2 at 0.25, routed with no overflow at 19% usage, and the flow keeps it.

Detailed route
--------------

Detailed routing ran at eight threads while three other jobs shared the machine. After 50 minutes its first pass was 70%
done with 14,816 violations, and we stopped it, since the layout with the new RTL and a 24 um lookup channel was placed by
then and would replace it. Where the violations lay was not read, since the router reports them only at the end of a pass.

What went unchecked
-------------------

- No routed database, so no extraction, sign-off timing, DRC or LVS came from this run.
- The cause of the detailed routing violations is inferred from the global route, not seen.
