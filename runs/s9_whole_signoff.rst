S9: the whole sign-off run of layout R6
=======================================

S9 is the sign-off step of the ``make signoff SIGNOFF_FLAGS="--record -j 12"`` that built layout R6 on a clean clone of
commit a39a94a. It ran the sign-off command in func, shift and bist at SS, TT and FF with extracted parasitics. The
pending list was empty.

Results
-------

The verdict was SIGNOFF FAIL on one check::

    SIGNOFF FAIL uoc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/FF: 9 pins over; worst _117975_/A2 0.3256 ns (at most 0.32), _117971_/A2 0.3256 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - check
     - S8, layout R5
     - S9, layout R6
   * - slack
     - pass, setup +7.8 ps at SS, hold +2.5 ps at FF
     - pass, setup +8.8 ps at SS in func and bist, +4.43 ns in shift, hold +1.9 ps at FF
   * - electrical
     - pass, worst slew 0.291 ns at SS, 0.295 ns at FF
     - fail, 9 pins over 0.32 ns at FF, worst 0.3256 ns, and 0.3183 ns at SS
   * - ir
     - pass, 1.52% on VDD, 1.49% on VSS
     - pass, 1.35% (9.48 mV) on VDD, 1.34% on VSS
   * - power at TT
     - 112.0 mW
     - 110.8 mW
   * - goals
     - no outline goal then
     - pass, die 46,111 um2 against 46,710, 6.00 ops a cycle, latency 5, BIST 5,206 cycles
   * - drc, routing, lvs
     - pass
     - pass, 0 router violations, 0 markers in the judged rules on 100 of 496 windows, 38,182 markers in 19 stock rules
       not judged
   * - the other 20 checks
     - pass
     - pass

Report lines::

    pass setup/func/SS: 0.008838 ns (at least 0), u_line_cache.hit_queue_count[0]$_SDFF_PP0_/QN to u_line_cache.u_tag_lookup.way_valid[5]$_SDFF_PP0_/D
    pass hold/func/FF: 0.001932 ns (at least 0), u_line_cache.u_fill_engine.write_ops[429]$_SDFFE_PP0P_/QN to u_line_cache.u_slot_ram_14.u_macro/wd_in[45]
    pass hold/shift/SS: 0.020857 ns (at least 0), scan_in[6] to line_ops[500]$_SDFFE_PP0P_/SI
    pass drop/VDD: 1.3547 % (at most 2.5), 9.48 mV at u_line_cache.u_slot_ram_02.u_macro (173.33, 130.368)

Cause and fix
-------------

The nine pins are the A2 inputs of the output stage's load mux, 62 OA211 gates on one net from a BUFx10 in LVT that
placement repair inserted. The fast corner's Liberty gives those inputs 35 fF in all against 21 fF at SS, so the net that
reads 0.318 ns at SS reads 0.326 ns at FF. The route repair aims 10% under the limit, but it left this net at 0.318 ns
at SS, the same way as ``net8794`` of R4.

The ECO stage now also reads the slew of every pin at each corner against a guard of 0.30 ns, and gives each driver of a
pin over it its SLVT twin, which keeps the footprint and the routed wires (commit 44e3990). That stage, the final stage,
the views and the sign-off command then ran again in the same build folder. That is run S10.

The worst setup path is no longer ``redirect_valid`` into the redirect target's enable, as it was in S8. It runs inside
the tag lookup, from the hit queue's count into a way valid bit, so we left the redirect fields as they are.

What went unchecked
-------------------

- The own checks of R6 before the ECO fix were stopped to run S10 in the same folder. S10's own checks stand for them.
- The route repair's slew target is not met on this net at SS either (0.318 ns against 0.288 ns). We did not find why
  ``repair_design`` leaves it.
