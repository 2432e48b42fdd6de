P7, B4 and P8: the form of the duplicate fill's write
=====================================================

In release 1.1 a fill whose compare found a duplicate still wrote its eight ops into the victim way (design review
DR-37). The op-slot write followed only flops, because the sixteen write enables reach both macro rows and the compare
sits beside the tag macros at the west end of the middle band. We tried three forms of the fix before the layout of
release 1.2. Each had to keep the SRAM pins at 30 ps, the flops within 7,600 and the bench figures as they were.

Gated write (P7)
----------------

The smallest change gates the op-slot write with the compare, so that it is the tag write itself
(``slot_write[i] = fill_write & ...``). Its bench passed with every figure unchanged. We placed it with the committed
flow in a build folder of its own (``make place FLOW_BUILD=build/flow_a``) and read the worst macro path::

    Startpoint: u_line_cache.u_tag_ram_1.u_macro
    Endpoint: u_line_cache.u_slot_ram_07.u_macro
     239.8  239.8 ^ u_line_cache.u_tag_ram_1.u_macro/rd_out[220] (fakeram7_64x256)
      53.8  293.6 v _126088_/Y (XNOR2x2_ASAP7_75t_R)
      ...
      91.7  544.2 v _126096_/Y (OR5x1_ASAP7_75t_R)
      ...
      88.5  992.4 v place5697/Y (BUFx24_ASAP7_75t_L)
      38.2 1030.5 v u_line_cache.u_slot_ram_07.u_macro/we_in (fakeram_256x64)
           -45.9   slack (VIOLATED)

The compare takes 300 ps after the macro's 240 ps, and the buffer tree to the south-east pair another 170 ps. Layout R6
placed the same flow at +45.4 ps into the macros. The tree and the clock repair took R6 down to +17.9 ps before the ECO
stage brought it back to 30 ps, so a start 91 ps lower cannot reach 30 ps. We dropped this form.

Ops taken one edge later (B4)
-----------------------------

The second form wrote the ops one edge after the tag from the engine's own ops register. For that register to stay
unchanged, the engine took the next line's tag fields at its release edge but its ops, and the builder's buffer, one
edge later. The bench passed, but ``fill_drop_pct`` rose from 29.76% to 39.02%, over the third that the plan allows. The
buffer is freed one edge later at every release, so a line that completes at the release edge is dropped where it used
to be buffered. The buffered line and the engine's copy are the two lines of storage that the drop rate rests on.

Staging register (P8)
---------------------

Commit 669bce3 keeps the intake as it was and copies the ops into a staging register at every release. The op write
goes one edge after the tag write, from that register, and a duplicate writes nothing. The fill write register keeps
only the three entries beside the fill's own, which gives back 64 of the 512 new flops. Its bench kept every figure, but
its placement, the first stage of a layout run from a clean clone, read a setup WNS of -97.4 ps, where R6 had -17.1 ps.
All of the 400 worst endpoints were flops of the builder's buffered line, from the hit queue's count::

    Startpoint: u_line_cache.hit_queue_count[1]$_SDFF_PP0_
    Endpoint: line_ops[68]$_SDFFE_PP0P_
      13.1  123.2 v _075091_/Y (NOR2x1_ASAP7_75t_SL)
      30.8  154.0 v place8984/Y (BUFx6f_ASAP7_75t_L)
      ...
     165.1  745.7 ^ _093751_/Y (AND3x1_ASAP7_75t_R)
      ...
      77.5 1107.9 v _120895_/Y (OA211x2_ASAP7_75t_R)

The count sets ``hits_pending``, which decides the release and so ``line_ready``, the enable of the buffered line's 579
flops at the west side and of the engine's own copy. The release now also enabled the 521 flops of the staging register,
which the placer put by the op-slot channels, so the one decision fanned out across the whole block. We stopped the run
after the clock tree.

Commit 1008ee7 loads the staging register at every edge without an enable. The line registers change only when a line
is taken, so the copy from one edge earlier is the line that the write needs, and it needs no reset. That also removes
512 enable muxes. Its bench kept every figure, with coverage and mutants passing, and it placed at -6.6 ps (layout R9).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 RTL
     - gated write (P7)
     - ops one edge later (B4)
     - staging on release (P8)
     - staging at every edge (R9)
   * - setup WNS at placement, SS (ps)
     - -17.1 (R6)
     - -47.2
     - not placed
     - -97.4
     - -6.6
   * - SRAM pins at placement, SS (ps)
     - +45.4 into, +51.5 out of (R6)
     - -45.9 into
     - not placed
     - +3.8 into, +42.3 out of
     - +45.7 into, -1.0 out of
   * - ``fill_drop_pct``
     - 29.76
     - 29.76
     - 39.02
     - 29.76
     - 29.76
   * - ``hit_ops_per_cycle``, ``hit_latency_cycles``, ``bist_cycles``
     - 6.00, 5, 5,206
     - 6.00, 5, 5,206
     - 6.00, 5, 5,206
     - 6.00, 5, 5,206
     - 6.00, 5, 5,206
   * - registers with the 18 macros, as the flow's stage report counts them
     - 7,138 at placement (R6)
     - 7,137 at placement
     - 7,148 at synthesis
     - 7,579 at placement
     - 7,579 at placement

The bench runs were ``signoff run signoff/uoc.toml --only lock,design,bench -j 4``. The duplicate cases of the bench
were not yet written when these ran, so they judge only the figures. The gated write was not taken past placement, so
its slack after the clock tree is an inference from R6.
