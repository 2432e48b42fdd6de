S7: the whole sign-off run of layout R4
=======================================

S7 is the sign-off step of ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on a clean checkout of commit d7b000a. The
same make run built layout R4 from the placement on, the hand-off views, and then the own checks. Synthesis and the
floorplan had been made a few minutes before by ``make synth`` and ``make floorplan`` in the same checkout, from the same
inputs, so make reused them by their stamps. The whole make run took 1 h 50 min, from 08:46 to 10:36, of which the
sign-off command took 16 minutes and ``check-march`` 13.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - S6, layout R3
     - S7, layout R4
   * - ir
     - fail, 2.72% on VDD and 2.69% on VSS
     - all drops pass, 1.52% on VDD (10.7 mV) and 1.50% on VSS; the check fails only on its pending row
   * - slack
     - setup -2.7 ps at SS in func and bist
     - all timing items pass, setup +14.1 ps at SS, hold +2.2 ps at FF; the check fails only on its pending row
   * - electrical
     - open, 26 pins over 0.32 ns at SS
     - open, 21 pins at SS, 21 at TT and 23 at FF, all on ``net8794``, worst 0.339 ns at SS and 0.356 ns at FF
   * - power
     - 112.0 mW at TT, 82.1 mW in the macros
     - 112.0 mW at TT, 82.1 mW in the macros
   * - drc, routing, lvs
     - pass
     - pass, 0 router violations, 0 markers in the judged rules on 100 windows
   * - the other 22 checks
     - pass
     - pass

The verdict was SIGNOFF FAIL. The drop and the timing met their limits, but the rows ``uoc:ir`` and ``uoc:slack`` still
stood in ``signoff/pending``, and the command fails a row under which nothing fails::

    fail pending/*: nothing fails under the pending row uoc:slack: remove the row
    fail pending/*: nothing fails under the pending row uoc:ir: remove the row
    pass drop/VDD: 1.5223 % (at most 2.5), 10.7 mV at clkbuf_6_28_0_clk (111.456, 127.71)
    pass setup/func/SS: 0.014051 ns (at least 0), redirect_valid to output_valid[1]$_SDFFE_PP0P_/D
    pass hold/func/FF: 0.002176 ns (at least 0), u_line_cache.u_fill_engine.write_ops[351]$_SDFFE_PP0P_/QN to u_line_cache.u_slot_ram_13.u_macro/wd_in[31]
    fail slew/func/SS: 21 pins over; worst _126510_/A2 0.3386 ns (at most 0.32)

Both rows are removed for the next run. The slew rows stay until a run shows the limit met.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-sram-pins``
     - PASS, +80.3 ps into and +70.3 ps out of the macros, 0 of 3,248 pins under 30 ps
   * - ``check-slvt``
     - PASS, 7.1% (5,230 of 74,113 cells)
   * - ``check-scan-chains``
     - PASS, 8 chains, 7,342 scan flops, longest 918
   * - ``check-scan-shift``
     - PASS, 8 of 8 chains in 1,174 shift cycles on ``final.v``
   * - ``check-reset-state``
     - PASS, no control output unknown in 364 core and 76 ring samples
   * - ``check-march``
     - PASS, BENCH PASS in 5,206 cycles of at most 8,000 on ``final.v``, 13 minutes
   * - views
     - every view built and checked, ``uop_valid`` clock-to-output 676.1 ps at SS and 411.2 ps at FF at the lightest
       load

What went unchecked
-------------------

- DRC ran on 100 of the die's 496 windows, and 32,819 markers in 21 rules that stock blocks break too were not judged.
  The fakeram macros are black boxes in DRC and LVS.
- Power comes from a run without cell delays, and the macros' power is the specification's figure. The drop rests on
  both.
- The Makefile of d7b000a ran the steps of ``make signoff`` as one shell script without ``set -e``, so a failing step
  would not have stopped it. No step failed in this run. Later commits stop at the first failing flow step and run the
  own checks after any verdict.
