Units of libreville-uoc
=======================

The block is split into three groups of units that meet at the signals below. Every module name starts with ``uoc_``. Inside
the block every flop has a synchronous, active-high ``reset`` from its domain's reset synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - group
     - modules
   * - build path
     - ``uoc_build_path`` (wraps the rest), ``uoc_fetch_register``, ``uoc_aligner``, ``uoc_expander``, ``uoc_decoder``,
       ``uoc_fusion``, ``uoc_line_builder``
   * - line cache and hit path
     - ``uoc`` (top), ``uoc_redirect_control``, ``uoc_line_cache``, ``uoc_tag_lookup``, ``uoc_fill_engine``,
       ``uoc_replacement``, ``uoc_bank_mux``, ``uoc_line_register``, ``uoc_uop_queue``, ``uoc_output_stage``
   * - ring, BIST and wrappers
     - ``uoc_ring_node``, ``uoc_bist_controller``, ``uoc_tag_ram``, ``uoc_slot_ram`` (both with the BIST collar),
       ``uoc_synchronizer``, ``uoc_reset_synchronizer``

Build path
----------

``uoc_build_path`` holds the fetch register and the decode pipeline F, A1, A2, X, D, U, and the line builder.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``clk``, ``reset``
     - in
     - core clock and synchronized reset
   * - ``fetch_*``
     - in/out
     - the west port as in the interface note. ``fetch_ready`` comes from a flop.
   * - ``restart``
     - in
     - one cycle, in the cycle after the edge that sampled a redirect. Empties every stage, the carried half and the open
       line, and drops the held window. The build path then waits for ``decode_start``.
   * - ``decode_start``
     - in
     - one cycle. Start decoding at ``decode_pc`` with ``decode_asid`` and ``decode_priv``, in the held window or a later
       one. Windows wholly before ``decode_pc`` are dropped.
   * - ``decode_pc[38:1]``, ``decode_asid[15:0]``, ``decode_priv[1:0]``
     - in
     - the stream start, valid with ``decode_start``
   * - ``stream_active``
     - in
     - the hit path is streaming. The build path decodes nothing, and the fetch register frees its held window only once
       the window's block lies below ``stream_block``.
   * - ``stream_block[38:5]``
     - in
     - the 32-byte block of the next stream lookup
   * - ``group_valid``
     - out
     - a decoded group is offered to the queue
   * - ``group_count[2:0]``
     - out
     - number of ops, 1 to 6, in slots 0 up
   * - ``group_ops[383:0]``
     - out
     - ops in the interface note's format, slot k in bits ``64k+63:64k``
   * - ``group_pc[38:1]``
     - out
     - PC of slot 0. The ops are consecutive.
   * - ``group_ready``
     - in
     - the queue takes the group at this edge. From flops, so the build path can stall on it.
   * - ``line_valid``
     - out
     - a completed line waits in the builder's output register, the buffered line, until ``line_ready``. A line that
       completes while the buffered line still waits is dropped.
   * - ``line_ready``
     - in
     - the fill engine takes the buffered line at this edge
   * - ``line_start_pc[38:1]``, ``line_asid[15:0]``, ``line_priv[1:0]``
     - out
     - the line's start PC, address space and privilege
   * - ``line_count[3:0]``
     - out
     - ops in the line, 1 to 8
   * - ``line_ops[511:0]``
     - out
     - ops, slot s in bits ``64s+63:64s``, unused slots 0
   * - ``line_next_parcel[3:0]``, ``line_set_increment[1:0]``
     - out
     - next start PC as parcel and set increment (0, 1 or 2) from the line's start
   * - ``line_jump``
     - out
     - the line ends in a jump, so a stream stops after it

After reset the build path decodes without waiting for ``decode_start`` and takes the first window's ``fetch_start`` as its
stream start. A line ends after eight ops, after a JUMP op, and where the stream ends. A line that holds a fetch-fault op is
not offered.

Line cache and hit path
-----------------------

``uoc_line_cache`` holds the two ``uoc_tag_ram`` instances ``u_tag_ram_0`` and ``u_tag_ram_1``, the sixteen ``uoc_slot_ram``
instances ``u_slot_ram_00`` to ``u_slot_ram_15`` (number ``8b + s`` for bank b, slot s), the valid bits, the replacement bits,
the tag lookup, the fill engine and the bank muxes. Each wrapper names its macro ``u_macro``. These instance names are fixed,
because BIST reports and the macro model's fault injection use them.

``uoc`` connects the groups, the reset synchronizers, the ring node and the BIST controller, and ties ``scan_out`` low.

Ring and BIST
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - signal
     - from, to
     - meaning
   * - ``cache_enable``
     - ring node, top
     - ``CONTROL.cache_enable`` in the ring domain. The top synchronizes it to ``clk``.
   * - ``bist_start``
     - ring node, controller
     - ``CONTROL.bist_start`` in the ring domain. The controller synchronizes it.
   * - ``bist_done``, ``bist_aborted``, ``bist_fail[17:0]``
     - controller, ring node
     - done level and held results in the core domain. Fail bit ``i`` is slot macro ``i`` for i below 16, and tag macro
       ``i - 16`` above.
   * - ``bist_hold``
     - controller, line cache
     - from the synchronized request until BIST ends. Lookups miss, lines are dropped and valid bits are held clear.
   * - ``cache_idle``
     - line cache, controller
     - no accepted hit waits to read its line and no fill write is pending
   * - ``bist_select``
     - controller, wrappers
     - the collars give the macro pins to BIST
   * - ``bist_enable``, ``bist_write``, ``bist_address[7:0]``
     - controller, wrappers
     - the March operation of this cycle. Tag collars act only where ``bist_address[7:6]`` is 0.
   * - ``bist_checker``, ``bist_invert``
     - controller, wrappers
     - background of this cycle's write or read. The checkerboard word has bits 01 repeated at an even address and 10 at an
       odd one, and ``bist_invert`` gives the complement.
   * - ``bist_compare``
     - controller, wrappers
     - compare the read data of the previous cycle's read with the background of that read, and set the sticky fail bit on
       a mismatch
   * - ``bist_clear``
     - controller, wrappers
     - clear the fail bits at the start of a run
   * - ``bist_fail``
     - wrappers, controller
     - sticky fail bit of the collar
