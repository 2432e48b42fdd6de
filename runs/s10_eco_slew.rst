S10: ECO with SLVT drivers for the FF slew of R6
================================================

S9 failed only on the slew of one net at FF. S10 runs ``make signoff SIGNOFF_FLAGS="--record -j 12"`` again in the build
folder of R6 at commit 4eef497, so make redid the ECO, the final stage, the views and the sign-off command, and then the
own checks. It is not a run from a clean checkout.

Cause and fix
-------------

The net is ``net6307``, a BUFx10 in LVT from placement repair driving the A2 pins of 62 OA211 gates of the output stage's
load mux. Its wire adds 28 fF. The fast corner's Liberty gives the 62 inputs 35 fF in all against 21 fF at SS.

::

    Net net6307
     Pin capacitance: 21.18-35.37
     Wire capacitance: 27.88-27.88
     Driver pins
      place6307/Y output (BUFx10_ASAP7_75t_L) (213, 86)

The ECO stage now reports the pins over 0.30 ns at each corner before any swap and gives their drivers the SLVT twin
after the setup swaps. The first two attempts found no driver, because ``with_output_to_variable`` runs its command in a
scope of its own, where the loop's corner variable did not exist (mended in commit 4eef497). Commit 89a1134 had moved the
search ahead of the swaps, since the session that swaps read wrong timing after its swaps on R4. The third attempt found
the three drivers and swapped them::

    eco round 1: 88 paths under 38 ps or late, 281 cells swapped to SLVT, 95 kept for hold
    eco slew: 3 drivers of pins over 300.0 ps, 3 swapped to SLVT

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - S9
     - S10
   * - pins over 0.32 ns at FF
     - 9
     - 8
   * - worst slew at FF (ns)
     - 0.3256
     - 0.3239
   * - setup at SS, hold at FF (ps)
     - +8.8, +1.9
     - +8.8, +1.9
   * - verdict
     - SIGNOFF FAIL, electrical
     - SIGNOFF FAIL, electrical

The faster driver took only 1.7 ps off the slew, since most of it comes from the wire and the 62 loads behind it, which
a swap does not change.

What is open
------------

- The net needs a second driver, a split of its loads, which means new wires. That belongs in the route repair, which
  routes the whole block again (35 minutes) and would have to repair the slew at FF as well as at SS. It was not run.
- Why the route repair's ``repair_design``, which aims 10% under the limit, left the net at 0.318 ns at SS is not known.
