R8: the functional ECO of release 1.1 on layout R7
==================================================

Release 1.1 mends two faults of release 1.0 (design review, DR-31 and DR-32) in the RTL, and we carry the change into the
released layout by an ECO on R7's final database rather than by a new implementation. The same ECO raises hold inside the
block to 6 ps at FF. The stages are those of the Implementation flow note, section Functional ECO of release 1.1.

Cause and fix
-------------

``eco_cones.py`` found 42 changed endpoints of 9,278. The random patterns found 21, the ring node's copies and the port
``fetch_ready`` and ``ring_out_valid``. z3 found the other 21, the controller's results and one state bit, whose change
needs the end of the drain with the request low, a condition that 512 patterns missed. The cones hold 207 cells of the
new netlist, and the sweep removed 113 gates of R7 that then drove nothing.

The first run of the patch (E2) placed each cone gate at the centre of the cells on its nets and wired it straight to
R7's flops. Setup at SS fell from +9.5 ps to -22.1 ps (TNS -59.9 ps) on the paths from ``lookup_valid`` into
``u_tag_lookup.way_valid[2:0]``, since a gate of the BIST controller's idle term landed about 20 um from
``lookup_valid``'s flop and its wire loaded that net::

    Startpoint: lookup_valid$_SDFF_PP0_
    Endpoint: u_line_cache.u_tag_lookup.way_valid[2]$_SDFF_PP0_
             -22.14   slack (VIOLATED)

The fix gives every boundary signal a BUFx2 beside its driver, so that the patch adds one pin and no long wire to R7's
nets. R8 has 97 such buffers, and setup at SS after the first round reads +9.52 ps again.

Hold inside the block was under 6 ps at FF on 12 macro input pins of R7 (10 in func, 12 in shift, 2 in bist, worst
+2.53 ps at ``u_slot_ram_14`` ``wd_in[45]``), each with over 700 ps of setup. The first round gave each one BUFx2. The
extraction after it found two pins under 6 ps, ``u_slot_ram_00`` ``addr_in[4]`` at +1.56 ps, whose net lost two loads to
the new buffers, and ``u_slot_ram_06`` ``wd_in[1]`` at +4.12 ps. The second round gave each a buffer in the same way.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R7 (S12, S13)
     - E2, first round without isolation
     - R8
   * - setup WNS at SS
     - +9.5 ps
     - -22.1 ps (TNS -59.9 ps)
     - +9.5 ps
   * - hold WNS at FF, all paths
     - +2.3 ps
     - +2.0 ps
     - +2.1 ps in the flow, +1.9 ps in S14, both on a west port path
   * - endpoints inside the block under 6 ps of hold at FF
     - 12
     - 2 after its own first round
     - 0, worst +6.14 ps in each mode (``check-hold-margin``)
   * - cells added, removed, resized, moved (sign-off's frozen figures)
     - none
     - 219, 113, 0, 0
     - 318, 113, 0, 0
   * - nets rerouted (sign-off's figure)
     - none
     - 508
     - 602
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

Each incremental detailed route took about 14 minutes at twelve threads, with a peak of 33 GB. The router did not stop
with DRT-1231 in either round.

Not checked
-----------

- Cones stop at flops, ports and macros, so unchanged logic inside a cone, such as the line cache's idle term, is copied
  again rather than shared with R7's gates.
- Eleven flops without a public name are paired with R7's in order of their number. The comparison then found no change
  at them or at anything they feed, and sign-off's equivalence check proves the whole netlist.
