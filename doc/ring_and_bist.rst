Ring node and BIST
==================

The configuration ring reaches the block through ``uoc_ring_node``, which runs on ``ring_clk`` and holds the register map.
The memory test runs in the core domain. ``uoc_bist_controller`` drives one set of March signals to the collars of all 18
macros, and each collar keeps its own fail bit. Three signals cross between the two. ``bist_start`` goes to the core as a level,
``bist_done`` comes back as a level, and ``bist_aborted`` and ``bist_fail[17:0]`` come back as data held while done is high.
The packet format, the register map and the software sequence are those of the interface note (Interface of libreville-uoc,
sections Ring, Register map and BIST sequence).

Ring node
---------

Packets
~~~~~~~

The node registers every byte it forwards, so a byte sampled on ``ring_in`` at edge n leaves on ``ring_out`` from edge n and
the next node samples it at edge n + 1. Each node adds one ``ring_clk`` cycle (5 ns) to a packet.

The node counts the bytes of a packet from the first edge with ``ring_in_valid`` high after an edge with it low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - action at the edge that samples it
   * - 0
     - A request with hop count 0 leaves as a response (type 11) and marks the packet as ours. A request with a nonzero hop
       count leaves with the count one lower. A response or a type 00 byte leaves unchanged.
   * - 1
     - The register address is stored and the byte leaves unchanged.
   * - 2
     - A write of ours updates the register and leaves unchanged, so the response holds the written byte. A read of ours
       leaves as the register's value at this edge. Any other byte leaves unchanged.

A write therefore takes effect at the same edge that sends the last byte of its response. ``cache_enable`` and ``bist_start``
come straight from the ``CONTROL`` flops.

Results from the core
~~~~~~~~~~~~~~~~~~~~~

``bist_done`` enters a two-flop ``uoc_synchronizer``. At the first edge that sees the synchronized done high, and only while
``CONTROL.bist_start`` is set, the node copies ``bist_aborted`` and ``bist_fail`` into its own flops. ``STATUS``,
``FAIL_SLOT_LOW``, ``FAIL_SLOT_HIGH`` and ``FAIL_TAG`` read that copy. ``STATUS.bist_done`` reads 1 only once the synchronized
done has stayed high for three more edges. The copy stays after done falls, until the next copy or a ring reset, so
``STATUS`` reads 0x04 between runs after a failing one and 0x02 after an aborted answer.

The controller raises done only while it sees the request, so with the condition on ``CONTROL.bist_start`` every copy is
the answer to a request still set in the ring. The plan (Plan of libreville-uoc, section Result copy) shows that done is
still high, and the results held, at every copy.

We added the three edges because a core reset clears the controller's results and its done at the same core edge. If that
edge comes just before the copy, the copy holds cleared bits. The synchronizer then passes the fall of done within the next
three edges, and ``STATUS`` never shows done with that copy. The controller keeps done low for at least 16 core cycles after
a core reset (see below), so the ring always sees the fall and takes a fresh copy when the aborted answer rises.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step after ``bist_done`` rises
     - ``ring_clk`` edges
   * - first synchronizer stage, including the phase between the clocks
     - 1
   * - second synchronizer stage
     - 1
   * - copy of the results
     - 1
   * - confirmation
     - 2
   * - first edge at which a read's last byte sees done
     - 1
   * - total
     - 6, or about 28 core cycles

``bist_aborted`` and ``bist_fail`` are launched at the core edge that raises done and do not change while it is high. The copy
is taken at least two ``ring_clk`` cycles (10 ns) later, so the one-core-period bound on the crossing leaves more than 8.9 ns.

Reset
~~~~~

``ring_rst_n`` is released through ``uoc_reset_synchronizer``, so the node's logic leaves reset at the second ``ring_clk``
edge after the pin rises. The registers return to ``ID`` 0x55, ``CONTROL`` 0x01 and a cleared copy at the first edge with
the pin low. The top gates ``ring_out_valid`` with the synchronizer's output, so the port is 0 from the moment the pin
falls.

- The flop that remembers the last ``ring_in_valid`` keeps sampling it during reset. The node can then tell a packet whose
  first byte arrives at the third edge, which it serves, from the tail of a packet that was under way when the reset ended.
- The tail of a packet cut by a reset is dropped rather than forwarded, so the next node never parses a middle byte as a
  header. Bytes past the third of an overlong packet are dropped the same way.
- The bytes that the next node sampled before the pin fell stay sent, and the byte on ``ring_out`` at the fall is withdrawn.
  The next node sees a one-byte or two-byte packet and ignores it, because a write acts and a read answers only at the
  third byte.

BIST controller
---------------

Normal operation
~~~~~~~~~~~~~~~~

The controller synchronizes ``bist_start`` with a two-flop ``uoc_synchronizer`` and answers it with a four-phase level
handshake.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - state
     - outputs
     - leaves when
   * - ``WAKE``
     - all low
     - 16 cycles after reset, to ``DONE`` if the request is high, else to ``IDLE``
   * - ``IDLE``
     - all low
     - the synchronized request is high
   * - ``HOLD``
     - ``bist_hold``, ``bist_clear``
     - ``cache_idle`` is high
   * - ``RUN``
     - ``bist_hold``, ``bist_select``, one March operation a cycle
     - the last operation is issued
   * - ``DRAIN``
     - ``bist_hold``, ``bist_select``
     - after 3 cycles, to ``DONE`` with the fail bits captured if the request is high, else to ``IDLE`` with the results
       unchanged
   * - ``DONE``
     - ``bist_done``
     - the synchronized request is low

``bist_hold`` rises at the edge that first sees the synchronized request and falls with ``bist_select`` when the drain
ends, whether done rises or not.
The line cache waits for ``bist_hold`` to fall before it serves lookups again, and every line is invalid by then. Every
signal to the collars comes from a flop, because it fans out to 18 collars spread along both macro rows.

March sequence
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - element
     - order
     - operations
     - ``bist_invert``
   * - 0
     - up
     - w0
     - 0
   * - 1
     - up
     - r0, w1
     - 0, then 1
   * - 2
     - up
     - r1, w0
     - 1, then 0
   * - 3
     - down
     - r0, w1
     - 0, then 1
   * - 4
     - down
     - r1, w0
     - 1, then 0
   * - 5
     - up
     - r0
     - 0

The elements run over addresses 0 to 255 with ``bist_checker`` at 0 and then again with it at 1. The background word of an
operation is 0 for the solid background. For the checkerboard it is bits 01 repeated (0x5555) at an even address and 10
repeated (0xAAAA) at an odd one. ``bist_invert`` complements it. Each collar forms the word from these two bits and
``bist_address[0]``, so only 15 signals cross the core to the collars.

The tag collars act only where ``bist_address[7:6]`` is 0. A tag macro sees its 64 words in the first quarter of an up sweep
and the last quarter of a down sweep, in the same order as a March over 64 addresses.

Collar
~~~~~~

With ``bist_select`` high the collar drives the macro's enable, write, address and data from the BIST signals. A read is
compared one cycle later, once the macro has registered its data.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - collar
   * - t
     - The read's enable and address reach the macro. The collar registers that a read is pending and the two bits of its
       background pair.
   * - t + 1
     - ``rd_out`` holds the word. With ``bist_compare`` high, the collar compares it with the registered pair repeated over
       the width.
   * - t + 2
     - A mismatch has set the sticky ``bist_fail``. Only ``bist_clear`` or a core reset clears it.

The write of a read-write element goes to the macro in cycle t + 1 while the read is being compared. The macro registers the
read data at the edge that ends cycle t and changes it only at the next enabled edge, so the compare sees the read's word.

Cycle count
~~~~~~~~~~~

March C- has ten operations an address, and the op-slot macros have 256 addresses. One operation a cycle gives 2,560 cycles
a background and 5,120 for both. The controller adds 4 cycles around them. We count from the ``ring_clk`` edge that samples
the last byte of the ``CONTROL`` write, which is when ``bist_start`` rises. The two bytes before it add 9 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - core cycles
   * - ``bist_start`` through the synchronizer, including the phase between the clocks
     - 3
   * - ``HOLD`` with the cache already idle
     - 1
   * - ``bist_select`` settles before the first operation
     - 1
   * - March C-, 2 x 10 x 256
     - 5,120
   * - compare of the last read
     - 1
   * - capture of the fail bits with done
     - 1
   * - from the ``CONTROL`` write to ``bist_done``
     - 5,127
   * - done into ``STATUS``, 6 ``ring_clk`` edges
     - 28
   * - ``STATUS`` read that sees done, at most one packet of 4 ``ring_clk`` cycles late
     - 19
   * - three result reads of 4 ``ring_clk`` cycles each
     - 56
   * - total
     - about 5,230

A ``ring_clk`` cycle is 5 / 1.06667 = 4.69 core cycles. The margin to the 8,000-cycle limit is about 2,770 cycles (35%). A
hit that delays ``cache_idle`` adds its wait one for one.

Core reset
~~~~~~~~~~

A core reset clears every controller flop, so a running test stops, ``bist_select`` and ``bist_hold`` fall and done falls.
After reset the controller waits 16 cycles in ``WAKE``. That is 17 ns, over three ``ring_clk`` cycles, so the ring node is
sure to see done low. It then judges the synchronized request, which by then holds a sample taken out of reset. A request
found high is answered with done and ``bist_aborted`` and fail bits of 0, without a run. A request that rises later starts
a normal run.

A ring reset clears ``bist_start`` and leaves the controller running. The March completes, and since the controller no longer
sees the request at the end of the drain, it returns to ``IDLE`` without raising done. If the reset comes within the
request's crossing of the drain's end, done may still rise and then falls within five core edges of ``bist_start``
falling, while the node is held in reset. The node copies nothing after a ring reset until the next request, so the ring
master starts a new run to get results. The interface note (Interface of libreville-uoc, section Resets at the end of a
March) gives the outcome in each phase.

Wrappers and crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - module
     - contents
   * - ``uoc_tag_ram``
     - ``fakeram7_64x256`` as ``u_macro`` with its collar. Functional port of 64 words of 256 bits.
   * - ``uoc_slot_ram``
     - ``fakeram_256x64`` as ``u_macro`` with its collar. Functional port of 256 words of 64 bits.
   * - ``uoc_synchronizer``
     - two flops with a width and a reset value as parameters
   * - ``uoc_reset_synchronizer``
     - two flops with asynchronous clear, released at the second edge. In ``test_mode`` the reset pin drives the domain
       directly.

The macros' read data is valid in the cycle after the read and is not held. The wrappers pass ``rd_out`` through, so a user
that needs the data longer registers it.

Macro models
------------

The project's own models of ``fakeram_256x64`` and ``fakeram7_64x256`` replace the word on a write and register the read data
at the edge. With ``ce_in`` low the read port gives X in a four-state simulator and a pseudo-random word in a two-state one,
so a design that relies on held data fails in either. Unknown ``we_in`` or ``addr_in`` with ``ce_in`` high makes the whole
array unknown. The library's own model ORs the written word into the old one, and with it March C- fails every op-slot
macro, so simulations use these models.

The bench package ``uoc_fault_pkg`` holds three variables. When ``fault_instance`` is not empty and the model's hierarchical
name contains it, bit ``fault_bit`` of every word the model reads is stuck at ``fault_value``. The match is on a substring, so
it finds ``u_slot_ram_05`` both in the RTL hierarchy and in a flattened netlist, where the instance is named
``\u_line_cache.u_slot_ram_05.u_macro``. The key must be a whole instance name such as ``u_slot_ram_05``, because
``u_slot_ram_1`` would also match slots 10 to 15.

Results
-------

We ran a unit simulation of the ring node, the controller and the 18 wrappers with the macro models, in Verilator on the RTL
and on a flat Yosys netlist and in Icarus on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure
     - derived
     - measured
   * - ``CONTROL`` write to ``bist_done``, core cycles
     - 5,127
     - 5,127
   * - ``CONTROL`` write to the last result read, core cycles
     - about 5,230
     - 5,237
   * - the same with ``cache_idle`` held low for 12 cycles
     - about 5,242
     - 5,260
   * - ``bist_done`` to ``STATUS`` showing it, ``ring_clk`` cycles
     - 5 to 6
     - 5

A stuck-at fault injected into slot macro 5, slot macro 12, tag macro 0 or tag macro 1 set exactly its own bit, in the RTL
and in the netlist. A core reset in mid-run and a core reset 0 to 21 cycles after done were both answered as aborted, and no
``STATUS`` read showed done with a clean copy.

The synthesis figures come from Yosys with the ASAP7 RVT SS libraries and no timing constraints, so they are estimates for the
budget only.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - unit
     - cells
     - flops
     - count in the block
   * - ``uoc_ring_node``
     - 208
     - 47
     - 1
   * - ``uoc_bist_controller``
     - 240
     - 58
     - 1
   * - ``uoc_slot_ram`` collar
     - 165
     - 4
     - 16
   * - ``uoc_tag_ram`` collar
     - 530
     - 4
     - 2
   * - ``uoc_synchronizer`` (1 bit)
     - 5
     - 2
     - 1 outside the node and controller
   * - ``uoc_reset_synchronizer``
     - 5
     - 2
     - 2
   * - total in the block
     - about 4,160
     - 183
     -

The 4,160 cells sit near the 4,000 that the budget gives collars and BIST, and the 183 flops are well inside the 300 of the
flop budget. The data muxes and the compare take most of a collar, at 2 to 2.6 cells a bit. In a flat synthesis Yosys merges
the identical pending and pair flops of the collars, which drops about 50 flops and moves those flops away from their macros.
The compare path from ``rd_out`` through the 256-bit reduction of a tag collar is not yet timed at SS.
