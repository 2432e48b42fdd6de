Interface of libreville-uoc
===========================

This note states what is seen at the ports of ``uoc`` and in its ring registers, fully enough to verify the block from. The
plan explains how the block is built. Where this note and the plan differ, this note is right.

All ports are synchronous to ``clk`` except the ring ports, which are synchronous to ``ring_clk``, and the two resets. Every
transfer happens at a rising edge of its clock. A signal is "sampled at edge n" when it is read at that rising edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - side
     - meaning
   * - ``clk``
     - in
     - south
     - core clock, 937.5 MHz in func and bist, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - south
     - core reset, active low, asserted asynchronously at its synchronizer and at ``fetch_ready`` and ``uop_valid``
       (see Resets)
   * - ``fetch_valid``
     - in
     - west
     - a window is presented
   * - ``fetch_ready``
     - out
     - west
     - the block takes the window at this edge. Driven from a flop and held low by the core reset, with no path from
       the west inputs.
   * - ``fetch_data[255:0]``
     - in
     - west
     - the 32-byte window, parcel p in bits ``16p+15:16p``
   * - ``fetch_va[38:5]``
     - in
     - west
     - address of the window's 32-byte block
   * - ``fetch_start[3:0]``
     - in
     - west
     - first valid parcel
   * - ``fetch_end[3:0]``
     - in
     - west
     - last valid parcel
   * - ``fetch_asid[15:0]``
     - in
     - west
     - address space of the window
   * - ``fetch_priv[1:0]``
     - in
     - west
     - privilege of the fetch (0 user, 1 supervisor, 3 machine)
   * - ``fetch_fault``
     - in
     - west
     - the fetch faulted, and ``fetch_data`` is not valid
   * - ``redirect_valid``
     - in
     - north
     - redirect, sampled at every edge, no handshake
   * - ``redirect_pc[38:1]``
     - in
     - north
     - target PC
   * - ``redirect_asid[15:0]``
     - in
     - north
     - address space of the target
   * - ``redirect_priv[1:0]``
     - in
     - north
     - privilege of the target
   * - ``redirect_flush``
     - in
     - north
     - with ``redirect_valid``, also invalidate every cached line
   * - ``uop_valid[5:0]``
     - out
     - east
     - valid slots, always a prefix (slot k valid implies slots below k valid), held low by the core reset
   * - ``uop_ready``
     - in
     - east
     - rename takes every valid slot at this edge
   * - ``uop_data[383:0]``
     - out
     - east
     - micro-op of slot k in bits ``64k+63:64k``
   * - ``uop_pc[38:1]``
     - out
     - east
     - PC of the op in slot 0
   * - ``ring_clk``
     - in
     - south
     - ring clock, 200 MHz, asynchronous to ``clk`` in function. In shift the tester drives both clocks at 100 MHz in
       phase.
   * - ``ring_rst_n``
     - in
     - south
     - ring reset, active low, asserted asynchronously at its synchronizer and at ``ring_out_valid`` (see Resets)
   * - ``ring_in[7:0]``, ``ring_in_valid``
     - in
     - south
     - ring bytes from the previous node
   * - ``ring_out[7:0]``, ``ring_out_valid``
     - out
     - south
     - ring bytes to the next node, ``ring_out_valid`` held low by the ring reset
   * - ``scan_en``, ``test_mode``
     - in
     - south
     - scan shift enable and test mode, 0 in func and bist
   * - ``scan_in[7:0]``
     - in
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - south
     - scan chain outputs, tied low in the RTL until scan insertion

In scan shift the tester holds ``rst_n`` and ``ring_rst_n`` high. With ``test_mode`` at 1 each reset reaches its domain's
flops directly, so a reset during shift would clear the chains. The shift constraints hold both resets at 1 for the same
reason.

``fetch_priv`` and ``redirect_priv`` are not in the plan's port list. They were added because a cached line must not be
replayed to a privilege other than the one it was fetched for (design review DR-12).

Normal operation
----------------

Fetch windows
~~~~~~~~~~~~~

A window is transferred at an edge where ``fetch_valid`` and ``fetch_ready`` are both high. A window that has not been
taken may be withdrawn or changed. The first window of a stream has ``fetch_start`` at the target's parcel, and later
windows have ``fetch_start`` of 0. Before the first redirect after reset any window may start a stream. After a redirect the
instruction cache sends the new stream's windows in address order, with ``fetch_end`` 15 except in the last before the next
redirect. Parcels outside ``fetch_start`` to ``fetch_end`` are ignored.

A window ends the current stream when it is not the next 32-byte block after the previous window, when the previous window had
``fetch_end`` below 15, or when it is the first window after a redirect. A new stream then starts at the window's
``fetch_start``. A 32-bit instruction whose first half is the last valid parcel of a window is completed by the next window
of the same stream. If the stream ends there, the half is dropped and makes no op.

After reset the block is in build mode and the first window starts a stream. A redirect also starts one.

Every instruction of a stream becomes exactly one op, or one fused op together with its pair partner. A window with
``fetch_fault`` set gives one exception op at the PC of the first instruction that it would have completed: the carried
half's PC if a 32-bit instruction straddles into it, else the window's ``fetch_start``. The stream ends after that op. A
window that follows it without a redirect starts a new stream at its ``fetch_start``.

Micro-ops at the east port
~~~~~~~~~~~~~~~~~~~~~~~~~~

A bundle is transferred at an edge where ``uop_valid[0]`` and ``uop_ready`` are both high. Rename then takes every valid slot.
While ``uop_ready`` is low the bundle is held unchanged. The ops of a bundle are consecutive in program order and in address:
the PC of slot k+1 is the PC of slot k plus the length of slot k's op. The first op of a bundle is at ``uop_pc``.

The block delivers the ops of a stream in program order, each exactly once, with no gap, starting at the stream's first
instruction. A stream may stop early. In stream mode it stops after a line that ends in a jump, until the next redirect.
The branch unit therefore redirects after every JUMP op, even one whose target is the next instruction.

Micro-op format
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 31:0
     - ``inst``
     - the instruction as 32 bits. A compressed instruction is given as its 32-bit expansion in the RISC-V
       specification's table. An illegal instruction keeps its raw bits (a 16-bit one zero-extended). A fetch fault gives 0.
       A fused op holds its first instruction here.
   * - 35:32
     - ``unit``
     - 0 ALU, 1 BRANCH, 2 JUMP, 3 LOAD, 4 STORE, 5 MUL, 6 DIV, 7 FPU, 8 FLOAD, 9 FSTORE, 10 CSR, 11 FENCE, 12 SYSTEM,
       13 AMO, 14 EXCEPTION
   * - 36
     - ``rd_write``
     - writes ``rd``
   * - 37
     - ``rd_fp``
     - ``rd`` is a floating-point register
   * - 38
     - ``rs1_read``
     - reads ``rs1``
   * - 39
     - ``rs1_fp``
     - ``rs1`` is a floating-point register
   * - 40
     - ``rs2_read``
     - reads ``rs2``
   * - 41
     - ``rs2_fp``
     - ``rs2`` is a floating-point register
   * - 42
     - ``rs3_read``
     - reads ``rs3`` (always floating point)
   * - 43
     - ``compressed``
     - the first (or only) instruction is 16 bits long
   * - 46:44
     - ``fusion``
     - 0 none, 1 lui/addi, 2 auipc/addi, 3 auipc/jalr, 4 slli/srli
   * - 47
     - ``second_compressed``
     - the second instruction of a fused pair is 16 bits long
   * - 48
     - ``illegal``
     - the instruction is illegal (``unit`` is EXCEPTION)
   * - 49
     - ``fetch_fault``
     - the fetch faulted (``unit`` is EXCEPTION)
   * - 51:50
     - reserved
     - 0
   * - 63:52
     - ``second_imm``
     - bits 31:20 of the second instruction's 32-bit form in a fused op, else 0

The length of an op in bytes is 2 or 4 for a single instruction (from ``compressed``) and the sum of both lengths for a fused op.
An exception op has length 4 unless its raw instruction is 16 bits, and it ends the stream's decoding only for a fetch fault.
A fetch-fault op has ``compressed`` 0 and length 4.

Decode rules
~~~~~~~~~~~~

An instruction whose low two bits are 11 is 32 bits long, every other one 16 bits. Compressed instructions are first expanded.
A compressed encoding that is reserved, or that the RISC-V specification marks as a hint with a nonzero field where it
expands to nothing useful, is decoded as follows: reserved encodings (including the all-zero parcel, ``c.addi4spn`` with a zero
immediate, ``c.lwsp`` and ``c.ldsp`` with ``rd`` 0, ``c.jr`` with ``rs1`` 0, ``c.addiw`` with ``rd`` 0, ``c.lui`` with a
zero immediate, ``c.addi16sp`` with a zero immediate) are illegal. Hints (for example ``c.addi`` with ``rd`` 0, ``c.li``
with ``rd`` 0, ``c.mv`` and ``c.add`` with ``rd`` 0, ``c.slli`` with ``rd`` 0) expand normally. In RV64 ``c.slli``, ``c.srli`` and
``c.srai`` take a six-bit shift amount, and a zero amount expands to a shift by 0.

A 32-bit instruction is legal when its major opcode and fields are in this table. Everything else is illegal, including bits
4:2 of 111 (longer encodings).

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - opcode
     - unit
     - legal when
   * - LUI, AUIPC, JAL
     - ALU, ALU, JUMP
     - always
   * - JALR
     - JUMP
     - funct3 is 0
   * - BRANCH
     - BRANCH
     - funct3 is not 2 or 3
   * - LOAD
     - LOAD
     - funct3 is not 7
   * - STORE
     - STORE
     - funct3 is 0 to 3
   * - LOAD-FP, STORE-FP
     - FLOAD, FSTORE
     - funct3 is 2 or 3
   * - OP-IMM
     - ALU
     - funct3 1 needs bits 31:26 of 0, funct3 5 needs bits 31:26 of 000000 or 010000
   * - OP-IMM-32
     - ALU
     - funct3 0, or funct3 1 with funct7 0, or funct3 5 with funct7 0 or 0100000
   * - OP
     - ALU, MUL, DIV
     - funct7 0, funct7 0100000 with funct3 0 or 5, or funct7 0000001 (MUL for funct3 0 to 3, DIV for 4 to 7)
   * - OP-32
     - ALU, MUL, DIV
     - funct7 0 with funct3 0, 1 or 5, funct7 0100000 with funct3 0 or 5, or funct7 0000001 with funct3 0 (MUL) or
       4 to 7 (DIV)
   * - MISC-MEM
     - FENCE
     - funct3 0 or 1
   * - SYSTEM
     - SYSTEM, CSR
     - funct3 0 and the word is ecall, ebreak, sret, mret or wfi, or funct7 0001001 with rd 0 (sfence.vma), as SYSTEM.
       funct3 1 to 3 or 5 to 7 as CSR.
   * - AMO
     - AMO
     - funct3 2 or 3, funct5 one of 00000, 00001, 00011, 00100, 01000, 01100, 10000, 10100, 11000, 11100, or funct5 00010
       (lr) with rs2 0
   * - OP-FP
     - FPU
     - bits 26:25 (fmt) are 00 or 01
   * - MADD, MSUB, NMSUB, NMADD
     - FPU
     - bits 26:25 are 00 or 01

The FPU checks the rounding mode and the finer OP-FP fields itself, so the decoder does not.

Register fields of a legal instruction are set as follows. An illegal instruction or a fetch fault has all six flags clear.

- ``rd_write``: for LUI, AUIPC, JAL, JALR, OP-IMM, OP-IMM-32, OP, OP-32, LOAD, AMO and CSR, when rd is not 0. For LOAD-FP,
  MADD to NMADD and OP-FP, always, except that OP-FP with funct5 10100, 11000 or 11100 writes an integer ``rd`` and sets it only
  when rd is not 0.
- ``rd_fp``: LOAD-FP, MADD to NMADD, and OP-FP other than funct5 10100, 11000 and 11100.
- ``rs1_read``: JALR, BRANCH, LOAD, STORE, LOAD-FP, STORE-FP, OP-IMM, OP-IMM-32, OP, OP-32, AMO, OP-FP, MADD to NMADD, CSR with
  funct3 1 to 3, and sfence.vma.
- ``rs1_fp``: OP-FP other than funct5 11010 and 11110, and MADD to NMADD.
- ``rs2_read``: BRANCH, STORE, STORE-FP, OP, OP-32, AMO other than lr, MADD to NMADD, sfence.vma, and OP-FP with funct5 00000 to
  00101 or 10100.
- ``rs2_fp``: STORE-FP, MADD to NMADD, and OP-FP where ``rs2_read`` is set.
- ``rs3_read``: MADD to NMADD.

Fusion
~~~~~~

Two consecutive legal instructions of a stream are fused into one op when their last bytes lie in the same 32-byte block and
they form one of these pairs (both after expansion):

.. list-table::
   :header-rows: 1

   * - fusion
     - first
     - second
     - condition
   * - 1
     - ``lui rd``
     - ``addi rd, rd, imm``
     - rd not 0
   * - 2
     - ``auipc rd``
     - ``addi rd, rd, imm``
     - rd not 0
   * - 3
     - ``auipc rd``
     - ``jalr rd, imm(rd)``
     - rd not 0
   * - 4
     - ``slli rd, rs, s``
     - ``srli rd, rd, s2``
     - rd not 0

A first instruction of one pair is never the second of another, so the pairs of a stream are found uniquely from its first
instruction onwards. An instruction that a redirect targets is never a second, so a redirect into a pair gives the second
instruction unfused. A fused op takes the first instruction's fields, with ``fusion``, ``second_compressed`` and
``second_imm`` set. Its unit is JUMP for auipc/jalr and ALU otherwise. The second instruction of a pair starts an op of
its own only when a redirect targets it, or when it follows in a replay a line that a stream end cut between the two.

Redirects and flushes
~~~~~~~~~~~~~~~~~~~~~

``redirect_valid`` sampled at edge 0 starts a stream at ``redirect_pc`` with ``redirect_asid`` and ``redirect_priv``. It
discards every op and window of the old stream that the block holds. A window transferred at edge 0 belongs to the old stream
and is dropped. The instruction cache receives the same redirect and sends the new stream's first window afterwards.

A bundle transferred at edge 0 belongs to the old stream. Rename, which sees the same redirect, discards it. The block counts
it as delivered and does not send it again. ``uop_valid`` is low in the cycle after edge 0, and a bundle of the new stream is
launched no earlier than edge 1.

A redirect whose target is cached hits, and the block delivers the target's first op with ``uop_valid`` launched at edge 5
(``hit_latency_cycles`` is 5, at most 6). A redirect that misses waits for the window and decodes it. That path has no latency
target.

With ``redirect_flush`` also set, every cached line is invalidated at edge 0. A lookup sampled at edge 0 or later never hits a
line filled before edge 0, and no line built before edge 0 is filled afterwards. The flush is used for fence.i, sfence.vma and
ASID reuse.

A redirect sampled at every edge in a row restarts each time. Only the last one sets the stream.

Line cache
~~~~~~~~~~

Lines are invisible at the ports except through timing and through ``hit_latency_cycles``. A line holds up to eight ops. It
starts at a stream's first instruction or where the previous line ended, and ends after eight ops, after a JUMP op (a fused
auipc/jalr included), at a fetch fault, and where the stream ends. A line is found again only by a
redirect to its exact start PC with the same ASID and privilege. A line that holds a fetch-fault op is never cached. Up to a
third of lines can be dropped instead of filled when decode runs at its peak rate. A dropped line costs a later miss and never
a wrong op.

A line is always filled, however long its write has to wait, when it completes while the fill engine and the buffered line
are both free, unless a flush, BIST or a cleared ``cache_enable`` intervenes, or a line with the same start PC, ASID and
privilege is already cached. A flush clears only the valid bits, so no line cached before it is ever found again after it,
whatever is filled later into the same set. Victims are chosen by a tree pseudo-LRU per set, after any invalid way, so a fill
never evicts the line most recently filled or hit in its set, and fills into a set with an invalid way evict nothing.

Ring
----

Packet format
~~~~~~~~~~~~~

A ring packet is three bytes on three consecutive ``ring_clk`` edges with ``ring_in_valid`` high, followed by at least one edge
with it low. Every byte sampled on ``ring_in`` leaves on ``ring_out`` one ``ring_clk`` cycle later, changed or not.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - meaning
   * - 0
     - 7:6
     - type: 01 write, 10 read, 11 response, 00 passed on unchanged
   * - 0
     - 5:3
     - hop count: the number of nodes still to pass before the target
   * - 0
     - 2:0
     - 0
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data, or read data in a response

A node passes a request with a nonzero hop count on with the count one lower. A request with a hop count of 0 is for this node.
A write updates the register and leaves as a response holding the written byte. A read leaves as a response holding the
register's value. A response is passed on unchanged. Writes to a read-only or unused address change nothing and are answered
like any other write. Reads of an unused address return 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - address
     - name
     - reset
     - bits
   * - 0x00
     - ``ID``
     - 0x55
     - read only
   * - 0x01
     - ``CONTROL``
     - 0x01
     - bit 0 ``cache_enable``, bit 1 ``bist_start``. Other bits read 0.
   * - 0x02
     - ``STATUS``
     - 0x00
     - bit 0 ``bist_done``, bit 1 ``bist_aborted``, bit 2 ``bist_fail`` (any fail bit set), read only
   * - 0x03
     - ``FAIL_SLOT_LOW``
     - 0x00
     - bit s is op-slot macro s (bank 0, slot s), read only
   * - 0x04
     - ``FAIL_SLOT_HIGH``
     - 0x00
     - bit s is op-slot macro 8 + s (bank 1, slot s), read only
   * - 0x05
     - ``FAIL_TAG``
     - 0x00
     - bit t is tag macro t, read only

BIST results
~~~~~~~~~~~~

``STATUS`` and the three fail registers read the ring node's copy of the core's BIST results.

- The core raises its done flag only while it sees ``bist_start`` set, and keeps it high until it sees ``bist_start``
  clear. The node synchronizes the flag to ``ring_clk`` with two flops.
- The node copies ``bist_aborted`` and the fail bits at the first ``ring_clk`` edge that sees the synchronized done high,
  and only while ``CONTROL.bist_start`` reads 1. Every copy therefore answers a request that is still set.
- ``STATUS.bist_done`` reads 1 once the synchronized done has stayed high for three more ``ring_clk`` edges after the copy,
  so a read whose third byte is sampled at the third edge after the copy or later sees it. That is 5 to 6 ``ring_clk``
  cycles after the core raises done. It reads 0 again as soon as the synchronized done has fallen.
- While ``STATUS.bist_done`` reads 1, the copy is the result of the run that it answers. After done falls the node keeps
  the last copy until the next copy or a ring reset, so ``STATUS`` reads 0x04 after a failing run and 0x02 after an aborted
  answer, and the fail registers keep their bits, until the next done.

The three edges of confirmation cover a core reset. It clears the results and the done flag at one core edge, and if that
edge falls just before the copy, the copy holds cleared bits. The fall of done then reaches the node within the next two
edges, so ``STATUS`` never shows done with such a copy.

Cache enable
~~~~~~~~~~~~

With ``cache_enable`` at 0 every lookup misses and every line is dropped, and the build path delivers the whole stream. When the
bit changes, every cached line is invalidated. The change takes effect within 8 ``clk`` cycles of the ring write's response
leaving the node.

BIST sequence
~~~~~~~~~~~~~

#. Write ``CONTROL`` with ``bist_start`` set (``cache_enable`` as wanted).
#. Read ``STATUS`` until ``bist_done`` is 1. Until then bits 1 and 2 hold the copy of the last done. With bit 1 set the
   answer is aborted, and the master runs step 4 and starts again.
#. Read ``FAIL_SLOT_LOW``, ``FAIL_SLOT_HIGH`` and ``FAIL_TAG``. A set bit marks a failing macro.
#. Write ``CONTROL`` with ``bist_start`` clear. ``bist_done`` then falls, and bits 1 and 2 keep the copy.

A core reset after step 2 makes the controller answer the request again with an aborted done, whose copy replaces the
run's results. A master that can meet a core reset during step 3 reads ``STATUS`` again after it and keeps the fail
registers only if that read still gives done without aborted. The bench's sequence does not make that read yet.

The run takes about 5,200 core cycles and at most 8,000 from the write of step 1 to the read of step 3. The controller runs
March C- (``w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0``) on all 18 macros at once, first with the solid background
(all zeros) and then with the checkerboard (alternate bits 01 in even words and 10 in odd words).

While BIST runs, the line cache is disabled and the build path keeps delivering. On a BIST request the block first makes new
lookups miss, waits until every hit already accepted has loaded its line, and only then gives the macros to BIST. When BIST
ends every cached line is invalidated.

Resets
------

Each reset pin enters a two-flop synchronizer in its own domain. The two flops clear asynchronously as the pin falls, and
they are the only flops of the block that do. Every other flop of the domain takes its reset value at the first rising edge
of its clock with the pin low, so each clock must run while its reset is low, and a reset asserted while its clock is
stopped takes effect at the first edge. The domain leaves reset at the second rising edge of its clock after the pin rises.

Three outputs are the exception at the ports. Each is gated by its synchronizer, so it is low from the moment the pin falls
and at every edge while the pin is low.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - output
     - reset
     - after the pin rises
   * - ``fetch_ready``
     - ``rst_n``
     - low at the first three ``clk`` edges, and may be high from the fourth
   * - ``uop_valid[5:0]``
     - ``rst_n``
     - low until the first bundle of a stream
   * - ``ring_out_valid``
     - ``ring_rst_n``
     - low until the node forwards the first byte of a packet whose first byte it samples at the third ``ring_clk``
       edge or later

Since they follow the pin, these outputs fall at any time within a cycle, not at a clock edge. The instruction cache and
rename take the same ``rst_n``, and every node of the ring the same ``ring_rst_n``, so a receiver that samples one of them
while it falls is itself in reset at that edge and discards what it samples.

Core reset
~~~~~~~~~~

- While ``rst_n`` is low, ``fetch_ready`` and ``uop_valid`` are 0. From the first ``clk`` edge with ``rst_n`` low the valid
  bits are clear, redirects and windows are ignored, and a running BIST is abandoned with its results and the macros' fail
  bits cleared and done low.
- The core domain leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises. A redirect sampled at the third
  edge or later is taken. ``fetch_ready`` is low at the first three edges, so the first window is taken at the fourth edge
  at the earliest.
- The ring registers do not change. ``STATUS.bist_done`` falls within two or three ``ring_clk`` edges of the first ``clk``
  edge in reset, and bits 1 and 2 and the fail registers keep the copy of the last done.
- On leaving reset the core waits 16 cycles and then answers a ``bist_start`` that it finds set with done and
  ``bist_aborted``, and fail bits of 0, without running. The answer comes about 18 core cycles after ``rst_n`` rises, and
  ``STATUS`` reads 0x03 5 to 6 ``ring_clk`` cycles later. A request left set thus neither starts a second run nor hangs. A
  ``bist_start`` found clear leaves the core idle, with no answer.

Ring reset
~~~~~~~~~~

- While ``ring_rst_n`` is low, ``ring_out_valid`` is 0. From the first ``ring_clk`` edge with ``ring_rst_n`` low the ring
  registers hold their reset values (``CONTROL`` 0x01, ``STATUS`` and the fail registers 0x00), the node drops every byte it
  receives, and the core sees ``cache_enable`` at 1 within three ``clk`` edges and ``bist_start`` at 0. The core keeps
  running and delivering ops.
- The next node sees only the bytes that it sampled before ``ring_rst_n`` fell. A packet under way at the fall therefore
  reaches it cut short, as one or two bytes followed by an edge with ``ring_out_valid`` low, and the rest of the packet is
  never sent. A header that left before the fall stays sent. A node of this block ignores such a packet, because a write
  acts and a read answers only at the third byte. The master gets no response to a packet that the reset cut.
- After ``ring_rst_n`` rises, the node serves a packet whose first byte it samples at the third ``ring_clk`` edge or later.
  It drops the rest of a packet that was under way when the reset ended.
- No BIST result is copied until the done of the next request, since ``CONTROL.bist_start`` reads 0 until it is written
  again. A March that was running goes on to its end and ends without raising done. The table below gives the outcome near
  the end of a March.

Both resets
~~~~~~~~~~~

Each domain acts as under its own reset. A running March is abandoned, the ring registers return to their reset values, and
the core leaves reset idle, since it finds ``bist_start`` clear. A ``bist_start`` written after the ring's release is
answered with done and ``bist_aborted`` if the core finds it set at the end of its 16-cycle wait, and starts a March if it
comes later.

Resets at the end of a March
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core ends a March with three drain cycles, in which the last reads are compared, and then at a ``clk`` edge, the done
edge, raises done if it still sees the request set. The done edge comes 5,127 core cycles after ``bist_start`` rises when
the cache is idle. The core sees ``bist_start`` through two flops, 2 to 3 ``clk`` edges (about 3 ns) after it changes, and a
ring reset clears it at the first ``ring_clk`` edge with ``ring_rst_n`` low. In the rows below the master has started a run
with a failing macro (step 1), and the reset comes in the phase named. ``STATUS`` and the fail registers are given as they
read from the first packet served after the reset until the next request is answered, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - reset and phase
     - core
     - ``STATUS`` and fail registers
   * - ring reset in the March, its first ``ring_clk`` edge in reset more than about 3 ns before the done edge
     - finishes the March with the line cache disabled, and ends without done
     - 0x00 and 0x00
   * - ring reset during the drain
     - ``bist_start`` clears at the first ``ring_clk`` edge in reset, less than about 3 ns before the done edge or after
       it. The March ends without done, or done rises with its results and falls within five ``clk`` edges of
       ``bist_start`` clearing, while the node is still in reset.
     - 0x00 and 0x00
   * - ring reset at the done edge
     - as the row above
     - 0x00 and 0x00
   * - ring reset while done is high and ``STATUS.bist_done`` still reads 0
     - done falls within five ``clk`` edges of ``bist_start`` falling
     - 0x00 and 0x00. A copy already taken is cleared, and the run's results are lost to the ring.
   * - ring reset after ``STATUS.bist_done`` has read 1 (steps 2 and 3)
     - as the row above
     - 0x00 and 0x00. Registers read before the reset gave the run's results, and those not yet read are lost.
   * - ring reset after the master has cleared ``bist_start`` (step 4), before ``STATUS.bist_done`` reads 0
     - done falls as in step 4
     - 0x00 and 0x00
   * - ``bist_start`` written again after a ring reset of the first row, while the March still runs
     - with ``bist_start`` set at least about 3 ns before the done edge, the March raises done with its own results.
       Set after the done edge, the March ends without done and a fresh March starts on the request. Between the two
       either happens.
     - 0x00 and 0x00 until the answer, then 0x01 or 0x05 and the fail bits of the March that answered. A fresh March
       answers about 5,130 core cycles after the write. A write after a reset of the other rows always starts a fresh
       March, since done has fallen before the write can reach the core.
   * - core reset before the done edge, or at it
     - abandons the March and clears its results. It answers the request that it finds set with done and
       ``bist_aborted`` about 18 core cycles after ``rst_n`` rises.
     - ``STATUS`` reads done 0 with the copy of the run before in bits 1 and 2, and the fail registers keep that copy,
       until the answer. Then 0x03 and 0x00, and 0x02 and 0x00 after step 4.
   * - core reset while done is high and ``STATUS.bist_done`` still reads 0
     - as the row above. The node may already have copied the run's results, or cleared bits.
     - ``STATUS.bist_done`` does not read 1 with that copy. 0x03 and 0x00 after the answer, 0x02 and 0x00 after step 4.
   * - core reset after ``STATUS.bist_done`` has read 1, ``bist_start`` still set (step 3)
     - as the row above
     - ``STATUS`` reads done 0 with the run's copy until the answer, then 0x03 and 0x00. A fail register read in between
       returns the run's bits or 0x00. A ``STATUS`` read after ``FAIL_TAG`` that gives 0x01 or 0x05 confirms the bits.
   * - core reset after the master has cleared ``bist_start``, before ``STATUS.bist_done`` reads 0
     - leaves reset idle. If it still sees the request at the end of its 16-cycle wait, it raises an aborted done, which
       the node does not copy because ``CONTROL.bist_start`` reads 0.
     - ``STATUS`` reads done 0 with the run's copy in bits 1 and 2 (0x04 for the failing run), and the fail registers keep
       the run's bits
   * - both resets, in any of these phases
     - abandons the March and leaves reset idle
     - 0x00 and 0x00, ``CONTROL`` 0x01

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests at one edge
     - outcome
   * - redirect and bundle transfer
     - the bundle counts as delivered, rename discards it
   * - redirect and window transfer
     - the window is dropped
   * - redirect with flush and a fill's write
     - the line is not valid afterwards
   * - fill and lookup of the same set
     - the lookup goes first. The fill writes its tag and data at one later edge, and only when no accepted hit still waits
       to read its line.
   * - fill of a line already cached or buffered
     - the fill is dropped, so no set holds two lines with one start PC
   * - BIST request and traffic
     - lookups miss from the request on, accepted hits finish, and the build path delivers throughout
   * - cache disable and traffic
     - as for BIST, without the macro test
   * - core reset and ring read
     - the read returns the node's copy, never bits that are being cleared
   * - ring write of ``bist_start`` during core reset
     - the core answers it with ``bist_aborted`` once out of reset
   * - ring reset or core reset and the end of a March
     - as the table of Resets at the end of a March gives it
   * - ring reset and a packet on the ring
     - the next node sees the bytes it sampled before ``ring_rst_n`` fell, so a packet under way is cut short
