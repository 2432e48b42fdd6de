E1: scan enable tree and the shift hops between the clocks
==========================================================

We placed the RTL of 61202b9 again in a build folder of its own. The placement summary equals that of P6 (setup -3.4 ps,
hold +10.8 ps, 8,782 um2). On that placement we ran the scan stage as it was, which left ``scan_en`` to
``repair_design``, and then the new scan stage, the clock and clock repair stages and the global route.

Scan enable
-----------

``repair_design`` had buffered the ``scan_en`` net of 7,342 SE pins as a string. Each buffer drove up to 55 pins and the
next buffer, so the last pin sat 17 buffers from the port. The scan stage now clusters the pins by place and builds a
tree of five levels, and marks its nets so that later repair leaves them.

The first tree let the port buffer drive the five top buffers directly, from the south pin across half the core. Its
net carried 59 fF, and the slew at the far buffer was 433 ps at SS, over the 320 ps limit. Repeaters every 50 um then
cost more in buffer delay than they saved in wire, 35 to 50 ps a buffer at SS against 8 to 19 ps a segment. One more level,
a single buffer at the mean place of all pins, ended the long net. Leaf clusters of 16 or 24 pins on a BUFx6f or a BUFx12
read 373 to 378 ps before legalization, and 32 pins to a BUFx12 with branches of 12 read 404 ps. We kept 24 pins to a
BUFx6f, the smallest of the three in area.

Marking the tree's buffers do-not-touch as well stopped the stage at its supply check, since ``global_connect`` skips
the supply pins of such an instance (ODB-0383). Only the nets are marked now.

From ``scan_enable.rpt`` of the new stage::

    loads: 7342 scan flop SE pins, 0 other pins
    buffers at depth 1 from the port: 1 BUFx12_ASAP7_75t_L
    buffers at depth 2 from the port: 1 BUFx12_ASAP7_75t_L
    buffers at depth 3 from the port: 5 BUFx12_ASAP7_75t_L
    buffers at depth 4 from the port: 39 BUFx12_ASAP7_75t_L
    buffers at depth 5 from the port: 306 BUFx6f_ASAP7_75t_L
    corner   insertion ps  slew there ps    earliest ps    worst slew ps  latest load
    ss              410.9           65.0          332.9             78.0  register_ops[376]$_SDFFE_PP0P_/SE
    ff              288.9           47.0          218.3             58.4  register_ops[376]$_SDFFE_PP0P_/SE

.. list-table::
   :header-rows: 1

   * - ``scan_en``, scan stage, placement estimate
     - string
     - tree
   * - buffer levels from the port
     - 17
     - 5
   * - buffers, area
     - 176, 77 um2
     - 352, 55 um2
   * - insertion to the latest SE pin, SS and FF (ps)
     - 1,412.8, 877.7
     - 410.9, 288.9
   * - slew at that pin, SS and FF (ps)
     - 55.7, 45.3
     - 65.0, 47.0
   * - worst SE slew, SS and FF (ps)
     - 112.8, 104.8
     - 78.0, 58.4
   * - scan stage setup and hold WNS, ideal clocks (ps)
     - -6.0, +8.4
     - -6.0, +8.4

The report on the clock repair and global route databases gave the same figures, so no later stage moved or changed
the tree. The chain trace and the shift bench passed on the new stage's netlist (8 chains, 1,174 shift cycles).

Shift hops
----------

The shift constraints declared ``clk`` and ``ring_clk`` asynchronous, with a 10 ns bound without clock latency and no
hold check. The step from each lockup latch into the first ``clk`` flop of chains 3, 4 and 5 therefore never saw the
256 ps by which the ``clk`` tree is later than the ``ring_clk`` tree at SS. The tester drives both clocks in phase, so
the constraints now time them together.

Timed so, the D inputs of the two ``clk`` synchronizer first stages, which ``ring_clk`` flops drive, failed hold on the
clock repair database, since the D path is short and the capturing clock late:

.. list-table::
   :header-rows: 1

   * - D input, hold slack (ps)
     - SS
     - FF
   * - ``u_bist_controller.u_start_synchronizer.first_stage``
     - -167.7
     - -114.5
   * - ``u_cache_enable_synchronizer.first_stage``
     - -110.8
     - -72.9

In shift every scan flop takes SI, so those two D inputs capture nothing, and their hold check is set false in shift
alone. The worst shift hold is then 26.4 ps at SS and 9.4 ps at FF.

.. list-table::
   :header-rows: 1

   * - latch to first ``clk`` flop, chains 3 to 5 (ps)
     - old constraints
     - new constraints
   * - setup at SS
     - 9,867 to 9,921, against the bound
     - 5,049.7 to 5,101.3
   * - hold at SS
     - not checked
     - 4,769.0 to 4,808.1
   * - setup at FF
     - 9,928 to 9,956, against the bound
     - 5,027.4 to 5,052.2
   * - hold at FF
     - not checked
     - 4,854.1 to 4,875.3

The step from the last ring flop into its latch lies inside ``ring_clk`` and reads the same under both, at least
4,864.6 ps of setup at SS and 17.5 ps of hold at FF.

``signoff run signoff/uoc.toml --only lock,crossings -D stage=clock_repair`` passed both checks, with the note that
shift only shifts the chains and was not searched.

What went unchecked
-------------------

- The timing checks of sign-off extract parasitics afresh and stopped on the clock repair database with "extraction
  found no routed net". A detailed route of this build at four threads was started twice and finished neither time.
  It holds about 27 GB, and beside another detailed route on the same 47 GB machine one of the two was killed for
  memory. So sdc, constrained, exceptions and slack have not judged the new shift constraints, and the hop figures
  above rest on the placement estimate.
- The stages after the global route were not run on this build, so the picture from the final database was not drawn.
