R3: the new scan order and repair on extracted wires
====================================================

Run S3 of layout R2 left four causes in the layout. Chains 3, 4 and 5 ended on ``ring_clk`` flops, the scan input
buffers had bracketed names that the SPEF did not match, setup lost 55 ps from the global-route estimate to extraction,
and hold and slew missed on a few pins that the earlier stages never saw on real wires. The scan stage already had the
new order and names. We added a repair stage on extracted wires after detailed routing, and let the ECO stage swap the
cells of any setup miss left after it. R3 reruns the flow from the scan stage on the P6 placement, RTL 612e74c.

Scan, clock tree and global route
---------------------------------

The chains hold the ring flops of their strip first, so every chain ends on a ``clk`` flop::

    chain 3: 918 flops, 915 core units, 3 ring units
    chain 4: 918 flops, 881 core units, 35 ring units
    chain 5: 918 flops, 910 core units, 8 ring units
    lockup latches: 3

The clock tree came out as in R2, with 46.6 ps of skew over the ``clk`` flops at SS and the macros 18.6 ps after them
on the mean. Repair after the tree added 2,117 hold buffers. The global route needed extra iterations and ended with no
overflow at 18.6% usage::

    setup WNS 2.5 ps, TNS 0.0 ps at SS
    hold WNS 10.0 ps at FF
    tag loop slack 8.8 ps
    SRAM pins slack: into 5.8 ps, out of 5.6 ps, against 30.0 ps: MISSED

Before repair, the global route read -49.7 ps on 824 endpoints. Repair added 58 buffers, resized 88 cells and added
231 hold buffers.

Detailed route
--------------

Eight passes at eight threads took 2 h 14 min and ended with no violation::

    [INFO DRT-0199]   Number of violations = 34935.   (first pass)
    [INFO DRT-0199]   Number of violations = 6983.
    [INFO DRT-0199]   Number of violations = 5967.
    [INFO DRT-0199]   Number of violations = 313.
    [INFO DRT-0199]   Number of violations = 0.       (eighth pass)
    [INFO ANT-0002] Found 0 net violations.

Extracted, the routed block read setup -2.3 ps (TNS -5.4 ps) at SS, and hold +24.8 ps at SS and +2.3 ps at FF. The loss
of R2 from the estimate to extraction did not recur. The slew limit failed on 14 nets, the same pins as in R2, among
them the scan input of ``u_line_cache.u_slot_ram_09.bist_fail`` at 0.384 ns.

Repair on extracted wires
-------------------------

The first attempt used the margins of the earlier stages, 5 ps of setup and 10 ps of hold. It added 18 slew buffers,
resized 8 cells and added 124 hold buffers, and sent 306 nets to the router. The detailed route then stopped::

    [ERROR DRT-1231] Pin u_build_path.u_line_builder.open_ops\[1\]\[18\]$_SDFFCE_PN0P_/SE does not have access point
    Error: route_repair.tcl, 115 DRT-1231

The pin's net, a branch of ``scan_en``, was not one that repair had touched. We took a new cell beside the flop for
the cause, and the second attempt repaired to 0 ps, which dropped the hold buffers, and destroyed the nets of the 193
cells within a micron of a changed cell as well, 453 nets in all. It stopped on the same pin after 17 minutes, so the
cause lies elsewhere. The retry with that net destroyed ran all 64 passes in 50 minutes and did not converge::

    [INFO DRT-0199]   Number of violations = 5599.
    [INFO DRT-0199]   Number of violations = 2307.
    [INFO DRT-0199]   Number of violations = 2056.
    [INFO DRT-0199]   Number of violations = 2048.   (passes 5 to 64)

Of the 2,048 markers, 937 are shorts and 793 end-of-line keep-outs, most on M2 around a few nets that the retry
routed again, such as ``net6300`` with 77. We did not use the result. Its own report, with the new nets taken as
wires of no length, read +1.7 ps of setup, and the slew limit still failed by 50 ps on the net of
``u_bist_controller.request``, whose new buffers did not shorten the flop's own load enough.

.. list-table::
   :header-rows: 1

   * - attempt
     - margins (setup, hold)
     - cells added or resized
     - nets routed again
     - result
   * - 1
     - 5 ps, 10 ps
     - 142 added, 8 resized
     - 306
     - DRT-1231 after 14 min
   * - 2
     - 0 ps, 0 ps
     - 18 added, 2 resized
     - 453
     - DRT-1231 on the same pin after 17 min, then 2,048 markers after 64 passes

ECO and final stage
-------------------

The ECO stage reads the detailed route again. On the extracted wires it took 97 paths, those to and from the macros
under 33 ps and the few setup misses, and swapped 322 cells to SLVT, keeping 68 for hold. The final stage's summary,
in a session of its own with the SPEF read into SS and FF::

    setup WNS 4.3 ps, TNS 0.0 ps at SS
    hold WNS 2.3 ps at FF
    tag loop slack 65.5 ps
    SRAM pins slack: into 65.5 ps, out of 46.0 ps, against 30.0 ps: met

.. list-table::
   :header-rows: 1

   * - figure
     - R2, routed and extracted
     - R3, routed and extracted
   * - setup WNS at SS (ps)
     - -50.6
     - +4.3
   * - hold WNS at FF (ps)
     - -27.6
     - +2.3
   * - tag loop (ps, 30 needed)
     - +42.5
     - +65.5
   * - SRAM pins, into and out of (ps, 30 needed)
     - +42.5, +42.5
     - +65.5, +46.0
   * - slew over 0.32 ns at SS
     - 28 pins
     - 26 pins (S6)
   * - SLVT share of logic cells
     - 6.9%
     - 6.9%

Before the make run, the same ECO ran by hand on the same detailed route in a folder of its own. Its list of 322 swaps
differed from the make run's in one cell (``_072894_`` in place of ``_072893_``) and in order, and its own summary
read -1,265.5 ps of setup after the swaps, where the make run's read +4.3 ps. A fresh session on the hand run's
database and SPEF read +4.3 ps and found no path under 0. The stage is therefore not exactly repeatable at four
threads, and a summary taken in the session that swapped cells is not to be trusted. The figures here come from the
final stage, a fresh session with a fresh extraction.

What went unchecked
-------------------

- Why the router finds no access point for that one scan enable pin in an incremental route, when the full route
  reached it, and why the retry left shorts it could not clear.
- The slew misses were not repaired, so they remain for sign-off.
