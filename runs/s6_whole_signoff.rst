S6: the whole sign-off run of layout R3
=======================================

S6 ran ``signoff run signoff/uoc.toml --record -j 12`` on the final files of layout R3, in func, shift and bist at SS,
TT and FF with extracted parasitics. Beside it ran ``make views``, ``make image-routed`` and ``make checks`` on the same
files. The pending list held only the slew misses and the queue depth, since the causes of the other rows of S3 had
been removed by the scan stage's order and names and by the shift constraints.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - S3, layout R2
     - S6, layout R3
   * - crossings
     - 3 unlisted, chains ending on ``ring_clk`` flops
     - pass, 8 of 8 items
   * - parasitics
     - 16 nets without parasitics, bracketed names
     - pass
   * - power
     - did not run, bracketed names
     - pass, 112.0 mW at TT over a 2.67 us workload, 82.1 mW of it in the macros
   * - ir
     - did not run
     - fail, 2.72% on VDD (19.1 mV) and 2.69% on VSS against 2.5%
   * - slack
     - setup -50.6 ps, hold -29.4 ps, shift -754 ps
     - setup -2.7 ps at SS in func and bist on 4 endpoints, hold met everywhere
   * - electrical
     - 28 pins over 0.32 ns at SS
     - 26 pins at SS, 4 at TT, 12 at FF
   * - routing, lvs
     - pass in S4
     - pass
   * - drc
     - pass in S4
     - pass
   * - bench, coverage, gatesim, equiv, structure, placement, grid, macros, size, clocks, corners, sdc, constrained,
       exceptions
     - pass
     - pass
   * - mutants, rtl, goals, record
     - pass
     - pass

The verdict was SIGNOFF FAIL: 25 checks passed, ir and slack failed without a pending row, and electrical stayed
open on its row. The run took 31 minutes, and recorded 17 figures in ``runs/signoff.csv``.

IR drop
-------

With the power run's 112 mW, the static drop is 2.72% on VDD and 2.69% on VSS, against 2.5% per rail::

    fail drop/VDD: 2.7227 % (at most 2.5), 19.1 mV at clkbuf_6_28_0_clk (111.456, 127.71)
    fail drop/VSS: 2.688 % (at most 2.5), 18.8 mV at clkbuf_6_28_0_clk (111.456, 127.98)

Each net is fed over its 15 M9 pin straps. The worst point lies in the north band beside the op-slot macros, whose
82.1 mW of the block's 112 mW enter the grid through the M5 and M6 straps over them. The grid needs more current paths
there, such as narrower pitch or wider M8 and M9 straps over the macro rows, which means a new floorplan and the
whole flow again.

Slack
-----

Four endpoints miss setup at SS by up to 2.7 ps, all from the input ``redirect_valid`` to ``group_ready``::

    fail setup/func/SS: -0.002719 ns (at least 0), redirect_valid to group_ready$_SDFF_PP0_/D; 4 of 16368 endpoints miss

The final stage of the flow read +4.3 ps for the same layout. Sign-off counts the input's budget from the mean clock
arrival on the extracted wires, with ``uop_data[336]`` as reference at 315.2 ps. The flow's stages read the constraints
before the SPEF, so their reference register comes from a clock without wires, and the budget lands a few picoseconds
later. The ECO then saw no path under its 3 ps and swapped nothing on this one. The fix is to read the constraints after
the SPEF in the ECO and final stages, so the flow measures what sign-off measures.

Hold passes in every mode and corner. The three scan input misses of S3 are gone without repair, since the scan
stage of R3 put other flops at the chains' heads.

Electrical
----------

The slew limit fails on the same nets as in R2, at the scan input of ``u_line_cache.u_slot_ram_09.bist_fail``
(0.384 ns at SS) and on the loads of ``u_bist_controller.request`` (0.378 ns), with a few placement buffers just over
0.32 ns. The repair on extracted wires that was to mend them did not converge (record of R3).

Own checks and views
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-sram-pins``
     - PASS, +73.9 ps into and +72.0 ps out of the macros, 0 of 3,248 pins under 30 ps
   * - ``check-slvt``
     - PASS, 6.9% (5,136 of 74,175 cells)
   * - ``check-scan-chains``
     - PASS, 8 chains, 7,342 scan flops, longest 918
   * - ``check-scan-shift``
     - PASS, 8 of 8 chains in 1,174 shift cycles on ``final.v``
   * - ``check-reset-state``
     - PASS, no control output unknown in 364 core and 76 ring samples
   * - ``check-march``
     - PASS, BENCH PASS in 5,206 cycles of at most 8,000 on ``final.v``, 22 minutes
   * - views
     - abstract with 1,587 of 4,759 M7 tracks free, Liberty at SS and FF each in its own session, ``uop_valid``
       clock-to-output 671.6 ps at SS and 408.0 ps at FF at the lightest load, every bad case failed as required

What went unchecked
-------------------

- ``make signoff`` did not run in one go. The views, the sign-off run and the own checks ran side by side on the files
  that ``make final`` made.
- DRC ran on 100 of the die's 496 windows, and 32,195 markers in 21 rules that stock blocks break too were not
  judged. The fakeram macros are black boxes in DRC and LVS.
- Power comes from a run without cell delays, so glitch power is left out, and the macros' power is the
  specification's figure. The IR drop rests on both.
