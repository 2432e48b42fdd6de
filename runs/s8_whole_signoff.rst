S8: the whole sign-off run of layout R5
=======================================

S8 is the sign-off step of ``make signoff SIGNOFF_FLAGS="--record -j 12"`` at commit 3dcb0d5, in the build folder of
layout R5. Make found the flow up to date, built the hand-off views, ran the sign-off command in func, shift and bist
at SS, TT and FF with extracted parasitics, and then the own checks. The pending list held only the project's row on
the queue depth, since S7 had shown the drop and the timing met and R5's own session showed no slew over the limit.

Results
-------

The verdict was SIGNOFF PASS::

    SIGNOFF PASS uoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - S7, layout R4
     - S8, layout R5
   * - slack
     - met, setup +14.1 ps at SS, hold +2.2 ps at FF; failed on its stale row
     - pass, setup +7.8 ps at SS in func and bist, +4.44 ns in shift, hold +2.5 ps at FF
   * - electrical
     - open, 21 pins over 0.32 ns at SS on ``net8794``
     - pass, worst slew 0.291 ns at SS and 0.295 ns at FF, worst load 12.0 fF of 23.0
   * - ir
     - met, 1.52%; failed on its stale row
     - pass, 1.52% (10.6 mV) on VDD and 1.49% on VSS
   * - power
     - 112.0 mW at TT
     - 112.0 mW at TT over a 2.67 us workload, 82.1 mW in the macros, 9.1 mW in the clock
   * - drc, routing, lvs
     - pass
     - pass, 0 router violations, 0 markers in the judged rules on 100 windows, 32,796 markers in 21 stock rules
       not judged
   * - the other 21 checks
     - pass
     - pass

Report lines::

    pass setup/func/SS: 0.007829 ns (at least 0), redirect_valid to redirect_target[18]$_SDFFE_PP0P_/D
    pass hold/func/FF: 0.002535 ns (at least 0), u_line_cache.u_fill_engine.write_ops[351]$_SDFFE_PP0P_/QN to u_line_cache.u_slot_ram_13.u_macro/wd_in[31]
    pass slew/func/FF: 0 pins over; worst _117867_/B 0.2948 ns (at most 0.32)
    pass drop/VDD: 1.5199 % (at most 2.5), 10.6 mV at clkbuf_6_28_0_clk (111.456, 127.71)

The command took 17 minutes at twelve jobs and recorded 17 figures in ``runs/signoff.csv``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-sram-pins``
     - PASS, +80.5 ps into and +80.5 ps out of the macros, 0 of 3,248 pins under 30 ps
   * - ``check-slvt``
     - PASS, 7.1% (5,226 of 74,115 cells)
   * - ``check-scan-chains``
     - PASS, 8 chains, 7,342 scan flops, longest 918
   * - ``check-scan-shift``
     - PASS, 8 of 8 chains in 1,174 shift cycles on ``final.v``
   * - ``check-reset-state``
     - PASS, no control output unknown in 364 core and 76 ring samples
   * - ``check-march``
     - PASS, BENCH PASS in 5,206 cycles of at most 8,000 on ``final.v``, 12 minutes
   * - views
     - every view built and checked, ``uop_valid`` clock-to-output 676.3 ps at SS and 411.1 ps at FF at the lightest
       load

What went unchecked
-------------------

- DRC ran on 100 of the die's 496 windows, and the 32,796 markers in stock rules were not judged. The fakeram macros
  are black boxes in DRC and LVS, and their timing views are typical only, so paths that touch them are estimates.
- Power comes from a run without cell delays, and the macros' power is the specification's figure. The drop rests on
  both.
- Hold at FF has 2.5 ps of margin, on a fill engine path into ``u_slot_ram_13``.
- The project's open items in the README are outside the command's checks.
