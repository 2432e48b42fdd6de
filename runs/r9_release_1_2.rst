R9, S16 and S17: the layout of release 1.2 and its sign-off
===========================================================

Release 1.2 mends DR-37, a duplicate fill that wrote its ops into the victim way (record P8 gives the form of the fix),
and times the SRAM-pin check with propagated clocks. The fill change adds a staging register of 521 flops beside the
op-slot channels and changes the write enables of all sixteen op-slot macros, so we built a new layout from the RTL rather
than a second ECO on R8, which would have meant rebuilding R7 and R8 first. R9 is the whole flow on commit 1008ee7 and
then, after one change of the ECO stage, commit aed69c4, run from a clean clone with an empty HOME at the pinned thread
counts.

Flow
----

The flow took 139 minutes to the first final database, with detailed routing at 40 minutes and 31 GB. The die grew
from 300.672 to 302.832 um wide, since the floorplan sizes the core from the synthesized cell area, and stays under the
specification's area at 46,442 um2.

::

    place          setup WNS -6.6 ps, TNS -14.6 ps at SS       (ideal clocks)
                   SRAM pins slack: into 45.7 ps, out of -1.0 ps, against 30.0 ps: MISSED
    clock_repair   setup WNS 5.2 ps, TNS 0.0 ps at SS
                   SRAM pins slack: into 26.7 ps, out of 5.4 ps, against 30.0 ps: MISSED
    global_route   setup WNS 5.1 ps, hold WNS 10.0 ps at FF, no overflow at 18.6% usage
    detailed_route Number of violations = 0, 643,766 um of wire, 888,166 vias
    route repair   extracted: setup WNS -27.8 ps, TNS -343.8 ps at SS, hold WNS 11.1 ps at SS, -0.4 ps at FF
                   repaired, estimated on changed nets: setup WNS 0.3 ps, hold 6.0 ps at FF
    eco            setup WNS 8.1 ps, hold WNS 5.3 ps at FF, SRAM pins into 61.6 ps, out of 56.3 ps: met

The worst path out of a macro after the clock tree runs from tag macro 1 through the lookup compare to the next lookup
PC, with the tag macros clocked 62 ps after ``lookup_pc``, the same loop as in R6. The ECO's swaps took every macro pin
past 30 ps, as on the layouts before.

Hold inside the block
---------------------

On that first final database ``check-hold-margin`` failed with four endpoints under 6 ps at FF, three write-data pins
of op-slot macro 7 from the staging register and one scan input::

    u_line_cache.u_slot_ram_07.u_macro/wd_in[27] 5.30  from u_line_cache.u_fill_engine.write_ops[475]
    u_line_cache.u_slot_ram_07.u_macro/wd_in[19] 5.36  from u_line_cache.u_fill_engine.write_ops[467]
    u_line_cache.u_slot_ram_07.u_macro/wd_in[25] 5.50  from u_line_cache.u_fill_engine.write_ops[473]
    group_ops[140]$_SDFFE_PP0P_/SI               5.91  from group_ops[74]
    check-hold-margin: FAIL 9 endpoints under 6 ps at FF

Route repair had repaired hold to 6 ps, but on its estimate of the nets it changed, which has no wire. Commit aed69c4
gives the ECO stage a hold pass. Before any swap it lists every path inside the block under 8 ps at FF, and gives one cell
of each its RVT twin, the cell with the most setup slack at SS and at least 38 ps of it. A swap keeps the routed wires,
so only the ECO and final stages ran again::

    eco round 1: 116 paths under 38 ps or late, 405 cells swapped to SLVT, 126 kept for hold
    eco hold: 42 paths inside the block under 8.0 ps at FF, 41 cells swapped to RVT
    setup WNS 8.1 ps, TNS 0.0 ps at SS
    hold WNS 7.0 ps at FF

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R8 (S14)
     - R9 before the hold pass
     - R9 (S16)
   * - setup at SS, func
     - +9.5 ps
     - +8.1 ps (flow)
     - +8.1 ps
   * - hold at FF, inside the block, every mode
     - +6.14 ps
     - +5.30 ps
     - +8.02 ps
   * - SRAM pins, ``check-sram-pins``
     - +59.1 ps on ideal clocks
     - +61.6 ps into, +56.3 ps out of, propagated
     - +61.6 ps into, +56.3 ps out of, propagated
   * - the same check on ideal clocks
     - +59.1 ps
     - +73.3 ps into, +85.9 ps out of
     - +73.3 ps into, +85.9 ps out of
   * - die
     - 46,111 um2
     - 46,442 um2
     - 46,442 um2
   * - wire
     - 648,290 um
     - 643,766 um (detailed route)
     - 643,671 um

Sign-off
--------

S16 is ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on the clean clone, with an empty HOME, at commit aed69c4. The
clone had built the flow to its first final database at 1008ee7, and the later commits changed only the ECO stage, the
documents, the bench and the sign-off configuration, so make redid the ECO and final stages and went on::

    SIGNOFF PASS uoc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  faults       11 of 11 items passed, 712 s
    check-sram-pins: PASS into 61.6 ps at u_line_cache.u_slot_ram_04.u_macro/ce_in, out of 56.3 ps at
      u_line_cache.u_tag_ram_1.u_macro/rd_out[111], 0 of 3248 pins under 30 ps, 32 untimed (..., propagated clocks)
    check-march: PASS BENCH PASS, 5206 cycles of at most 8000 (build/flow/final.v, 3827 s)
    check-hold-margin: PASS no endpoint under 6 ps at FF in any mode (build/flow/final.odb)
    checks: 0 of 10 missed

The whole make took 137 minutes. S17, ``signoff run signoff/uoc.toml --release -j 8`` on the same build beside the own
checks, gave SIGNOFF PASS with 30 passed, nothing open and the record 19 of 19 equal.

The bench figures are those of release 1.1, 6.00 ops a cycle, latency 5, 5,206 March cycles and 29.76% of fills dropped.
Mutants 30 of 30 and 19 of 20 in control, with the ``expected_valid`` survivor (108 in this draw). Coverage 100% of
1,535 lines and 692 branches. IR drop 1.52% and 1.46% at 112.0 mW. Worst slew 0.2994 ns at SS.

Unchecked
---------

- The bad cases of the own checks were not run as a set, since ``make check-cases-checks`` stops at the reset case's
  netlist edit (Sign-off checks, Open items). The SRAM case ran alone.
- CI was not timed on this commit.

