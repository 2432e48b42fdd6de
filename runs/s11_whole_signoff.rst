S11: the whole sign-off run of layout R7
========================================

S11 is the sign-off step of ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on a clean clone with an empty HOME and an
empty build folder. The clone was made at commit 2ef874f, which built the flow from synthesis to the final GDS (layout
R7). Before the flow reached the views, the clone was moved to commit 969f4a4. That commit changes no input of any flow
stage, only the views, the own checks, the bench's ``stall_sweep`` run and the notes, so the running ``make`` made the new
views, ran the sign-off command and then the own checks on R7. The pending list was empty.

Results
-------

::

    PASS  electrical   19 of 19 items passed, 274 s
    PASS  slack        60 of 60 items passed, 276 s
    FAIL  faults       7 of 8 items passed, 338 s
    SIGNOFF FAIL uoc (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Every check of the layout passed. The slew that failed S9 and S10 is now 0.2963 ns at FF, at ``_117291_/B1``.

.. list-table::
   :header-rows: 1

   * - check
     - S10, layout R6
     - S11, layout R7
   * - electrical
     - fail, 8 pins over 0.32 ns at FF, worst 0.3239 ns
     - pass, worst slew 0.2963 ns at FF
   * - slack
     - pass, setup +8.8 ps at SS, hold +1.9 ps at FF
     - pass, setup +9.5 ps at SS in func and bist, +4.43 ns in shift, hold +2.3 ps at FF
   * - ir
     - pass, 1.35% on VDD, 1.34% on VSS
     - pass, 1.35% (9.48 mV) on VDD, 1.34% (9.38 mV) on VSS
   * - power at TT
     - 110.8 mW
     - 110.8 mW, 82.1 mW of it in the macros
   * - goals
     - pass
     - pass, die 46,111 um2 against 46,710
   * - drc, routing, lvs
     - pass
     - pass, 0 router violations, 0 markers in the judged rules on 100 of 496 windows
   * - faults
     - pass, 8 of 8
     - fail, 7 of 8

Report lines::

    pass setup/func/SS: 0.009519 ns (at least 0), register_head[1]$_SDFF_PP0_/QN to u_uop_queue.entry_op[0][45]$_SDFFCE_PN0P_/D
    pass hold/func/FF: 0.002277 ns (at least 0), fetch_va[31] to u_build_path.u_aligner.window_va[31]$_SDFFE_PP0P_/D
    pass slew/func/FF: 0 pins over; worst _117291_/B1 0.2963 ns (at most 0.32)
    pass drop/VDD: 1.3547 % (at most 2.5), 9.48 mV at u_line_cache.u_slot_ram_02.u_macro (173.33, 130.368)

Cause of the fault failure
--------------------------

The DR-1 fault names the bench run that must fail on it as ``test=backpressure``. Since ``stall_sweep`` runs after
``backpressure`` in one simulation, the run is named ``test=backpressure,stall_sweep``, and the fault check found no item
of the old name::

    stream_window_released fail no item of bench:run/test=backpressure went from pass to fail (fail run/test=backpressure,stall_sweep:
    BENCH FAIL test=backpressure cycle 5229: stream over a missing line 7 lines in: 56 of 96 ops after 1500 cycles)

The bench did catch the fault, in the run under its new name. Commit 4b74f92 names the run so in the configuration. S10
passed the faults check because it ran at commit 4eef497, before the two runs were joined.

Own checks
----------

The own checks ran after the sign-off command in the same ``make``. Their results are in the Sign-off checks note and
the README, from this run.

What went unchecked
-------------------

- The clone was moved once, before the views, so the sign-off and own checks ran at 969f4a4 on a layout that 2ef874f
  built. The flow inputs are the same in both, and no stage ran again after the move.
- The design rule deck ran on 100 of the 496 windows that sign-off draws, as in every run.
