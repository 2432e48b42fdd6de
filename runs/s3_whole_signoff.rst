S3: the whole sign-off run of layout R2
=======================================

We ran ``signoff run signoff/uoc.toml --record -j 12`` on layout R2 (RTL 612e74c, the scan stage before the ring flops
were put first) in the three modes at SS, TT and FF with the command's own extraction. It took 38 minutes and ended::

    SIGNOFF FAIL uoc (not signed off): 11 passed; failed: placement, macros, grid, antenna, corners, clocks, sdc,
    constrained, exceptions, record; open: crossings, routing, power, ir, drc, lvs, parasitics, slack, electrical

Every check in the failed list passed its own items and failed only because ``signoff/pending`` still held a row for it
from before the layout existed. Those rows are now gone, so the same layout would end SIGNOFF OPEN.

What passed
-----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, coverage, mutants
     - 16 of 16 runs; 100% of lines and branches; 27 of 30 and 19 of 20 mutants
   * - gatesim
     - every run on the synthesized and the final netlist, from three random starts and all ones
   * - equiv, rtl
     - the final netlist equals the synthesized one and the RTL, register by register
   * - structure, size
     - no latch but the three listed lockup latches, no loop, constant output or undriven net; 73,323 synthesized cells
   * - placement, macros, grid, antenna
     - every cell placed and near a tap, macros on the grid with their supply pins reached, both supplies connected
   * - clocks, corners, sdc, constrained, exceptions
     - a built tree within the slew and port skew limits, the constraints clean in every mode
   * - goals
     - six ops a cycle, hit latency 5, 5,206 BIST cycles

What missed
-----------

- ``slack``. Setup at SS in func and bist is -50.6 ps on 34 endpoints, all from ``decode_start`` through three placement
  buffers into the line builder. Hold is -29.4 ps at SS and -21.1 ps at FF on the scan inputs of chains 1, 2 and 7,
  from the port straight to the first flop. In shift mode the output ``uop_valid`` misses by 754 ps from ``rst_n``
  through the test-mode reset bypass, on 6 endpoints, since shift gives every port half of the period each way and so
  leaves a port-to-port path nothing.
- ``electrical``. 28 pins at SS exceed the 0.32 ns slew limit, the worst 0.383 ns at the scan input of a slot collar's
  fail flop. No electrical repair ran on extracted parasitics.
- ``routing`` and ``drc``. The router's own checker found corner spacing on M2 to M6 (7,124 on M3) and the deck found
  23,465 V1 enclosures by M2 and 2,897 corner spacings on M3, while the router ended with none. The ECO stage read the
  routed database, extracted, and wrote its database after the extraction, which drops the router's patches. The stage
  now makes its swaps on the routed database as it was written, in a session of its own.
- ``lvs``. Three M2 wires or vias of the database are missing from the GDS. Not traced.
- ``parasitics``, ``power``, ``ir``. The new scan input buffers were named with brackets, such as
  ``scan_in[4]_input_buffer``, which the SPEF and the netlist escape differently, so 16 nets lacked parasitics and the
  power run could not fit them to the layout. IR drop was therefore not analysed. The scan stage now names them plainly.
- ``crossings``. Chains 3, 4 and 5 end on ``ring_clk`` flops, whose outputs reach ``scan_out``, timed against ``clk``.
  The scan stage now puts the ring flops first (run S1).

``runs/signoff.csv`` holds the figures this run recorded, written by ``signoff run --record``.

What went unchecked
-------------------

- IR drop and power, for the naming fault above.
- DRC on the 396 windows that the deck's sample left out.

S4: routing, DRC and LVS after the ECO change
---------------------------------------------

We made the ECO stage decide with extraction and apply its 264 swaps to the routed database in a session of its own,
ran the final stage and the stream again on the same routed database, and ran ``signoff run --only routing,drc,lvs``::

    FAIL  lvs          7 of 8 items passed, 345 s
    FAIL  routing      6 of 7 items passed, 957 s
    FAIL  drc          3 of 4 items passed, 1064 s

Each failed only on its pending row, now removed. The router's checker found no marker, the deck none beyond the 20
rules that stock blocks break too (32,265 such markers, not judged, on 100 of 496 windows), and the GDS held every wire
and via of the database. So the lost patches explained all of the routing and DRC markers of S3 and the three missing
M2 shapes of its LVS. Timing is unchanged, since the swaps are the same.

.. list-table::
   :header-rows: 1

   * - check
     - S3
     - S4
   * - routing markers
     - 10,451 (corner spacing M2 to M6, 3 end-of-line)
     - 0
   * - DRC markers in judged rules
     - 26,976 (V1.M2.EN.2, M3.S.6, M2.S.6 and four others)
     - 0
   * - LVS, database shapes missing from the GDS
     - 3
     - 0
