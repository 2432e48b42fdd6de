Plan of libreville-uoc
======================

libreville-uoc is the micro-op cache and decode front end of a RISC-V application core. It takes 32-byte fetch windows from
the instruction cache, decodes them into 64-bit micro-ops, keeps the decoded lines in a 64-set, 8-way line cache, and sends
up to six ops per cycle to rename. A redirect to a line that is already cached replays the line from the cache, so loops run
without the decoders. The instruction set is RV64GC. Illegal encodings and fetch faults become exception ops, so every fetched
parcel ends up in exactly one op.

The block is built flat in ASAP7 at 937.5 MHz (1,066.67 ps) at SS, 0.63 V, 100 C. It holds about 70,400 cells and 18 SRAM
macros, with a March C- BIST on every macro, started and read over the configuration ring, and eight scan chains.

Each of the eight cores of the processor holds one instance, and the eight netlists are identical. The instruction cache abuts
the block's west edge and rename sits on its east edge. Redirects come from the branch unit across the core to the north edge.
Clocks, resets, the ring and scan enter from the south. The core runs its own buses over the block on every third M7 track.

The interface note (Interface of libreville-uoc) specifies what is seen at the ports and in the ring registers, including the
micro-op format, the decode and fusion rules and the outcome of requests that meet. The unit note (Units of libreville-uoc)
gives the signals between the unit groups. This plan says how the block meets them. Where they differ from this plan, they are
right.

Units and pipeline
------------------

The block has two paths into one micro-op queue. The build path decodes fetch windows, and the hit path replays lines from the
line cache. Only one of them feeds the queue at a time.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - group
     - modules
     - work
   * - build path
     - ``uoc_build_path``, ``uoc_fetch_register``, ``uoc_aligner``, ``uoc_expander`` (six), ``uoc_decoder`` (six),
       ``uoc_fusion``, ``uoc_line_builder``
     - decodes windows into groups of up to six ops and builds lines of up to eight
   * - line cache and hit path
     - ``uoc``, ``uoc_redirect_control``, ``uoc_line_cache``, ``uoc_tag_lookup``, ``uoc_fill_engine``, ``uoc_replacement``,
       ``uoc_bank_mux``, ``uoc_line_register``, ``uoc_uop_queue``, ``uoc_output_stage``
     - looks up, fills and replays lines, queues ops and drives the east port
   * - ring, BIST and wrappers
     - ``uoc_ring_node``, ``uoc_bist_controller``, ``uoc_tag_ram``, ``uoc_slot_ram``, ``uoc_synchronizer``,
       ``uoc_reset_synchronizer``
     - ring registers, March C- on the 18 macros, macro collars, crossings and resets

Build path
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - stage
     - unit
     - work in the cycle
   * - F
     - fetch register
     - registers the window at the west edge
   * - A1
     - aligner
     - finds parcel boundaries over 16 parcels and the carried half, forms the start mask
   * - A2
     - aligner
     - selects up to six instructions and their PCs, carries a straddling half into the next window
   * - X
     - six expanders
     - expand compressed instructions to 32 bits
   * - D
     - six decoders
     - decode to 64-bit micro-ops
   * - U
     - fusion
     - merges lui/addi, auipc/addi, auipc/jalr and slli/srli pairs within a group and compacts the lanes
   * - Q
     - queue and line builder
     - writes the group into the queue and into the open line

A window sampled into F reaches the queue at the sixth edge after it. The build path has no latency target, so the aligner may
be split at another point and the decoders may take two stages if timing needs it. The whole build path stalls on
``group_ready``, which comes from flops.

Hit path
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - edge or cycle
     - unit
     - work
   * - edge 0
     - ``uoc_redirect_control``
     - registers the redirect, or the next sequential lookup is already registered
   * - cycle 0
     - ``uoc_tag_lookup``, tag collars
     - set index through the collar mux to both tag macros
   * - cycle 1
     - ``uoc_tag_lookup``
     - tag read, eight-way compare of PC[38:11], start parcel, ASID and privilege, hit-way encode, next index picked by the
       hit way
   * - cycle 2
     - ``uoc_line_cache``
     - the hit enters the hit queue and, with the queue empty, its set and way pass straight to the eight op-slot macros of
       the hit way's bank
   * - cycle 3
     - ``uoc_slot_ram``, ``uoc_bank_mux``
     - data read, bank mux in each pair's channel, 512 bits into ``uoc_line_register``
   * - cycle 4
     - ``uoc_uop_queue``, ``uoc_output_stage``
     - queue write, or bypass from the line register to the output register
   * - edge 5
     - ``uoc_output_stage``
     - output register launches the ops to rename

A redirect sampled at edge 0 that hits launches its first op at edge 5, one edge inside the limit of six. The testbench
reports this count as ``hit_latency_cycles``. In stream mode the next index leaves cycle 1 for the tag macros at edge 2, so the
hit path makes one lookup per cycle.

Tag loop
~~~~~~~~

Cycle 1 is a loop from the tag macros' outputs through the compare and the index select back to their address pins, with no
flop in it. It must close in one cycle with 30 ps of setup slack at both macro pins, so it is the first path we synthesize and
place, and the flow reports it alone. The macro figures below rest on the kit's typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - term
     - ps
   * - clock period
     - 1,066.67
   * - setup uncertainty
     - 32
   * - slack required at an SRAM pin
     - 30
   * - macro setup, 50 ps in the Liberty with the 10% macro derate
     - 55
   * - macro read, 218 ps with the 10% derate, and the wire from the pins (estimate)
     - 252
   * - room for logic, 1,066.67 - 32 - 30 - 55 - 252
     - 697.67
   * - room after the 5% derate on cells and nets, 697.67 / 1.05
     - about 665

An adder for the next index does not fit. In LVT at SS the steps come to the following estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - with an adder (ps)
     - as planned (ps)
   * - 50-bit compare, eight ways
     - 258
     - 258
   * - hit buffer
     - 45
     - 45
   * - length select of the hit way
     - 120
     - none
   * - 10-bit add
     - 275
     - none
   * - index mux, or the one AND-OR over the candidates
     - 100
     - 120
   * - BIST and scan muxes
     - 100
     - 100
   * - drive to both macros
     - 45
     - 45
   * - total
     - 943
     - 568

Each tag entry therefore stores its line's next start parcel and a set increment of 0, 1 or 2, written at fill time. The three
candidate indices set, set+1 and set+2 are formed from the registered set in parallel with the read, and so are PC[38:11] and
its increment. The one-hot hit vector picks one candidate in a single AND-OR that also merges the held lookup, the redirect
and the fill legs. The planned loop leaves about 95 ps (estimate) beyond the 30 ps target in LVT, so it needs no SLVT.

Other paths at the macro pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path to or from a macro pin carries the same 30 ps target. The figures are estimates before the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - path
     - room before derate
     - load
   * - hit queue, read and previous registers to the op-slot macro addresses (cycle 2)
     - 949.67 ps less the flop
     - the accept (a 5-bit compare from flops), the last select, and the wire across both macro rows to 16 collars
   * - ``uop_ready`` to the line register's load enable
     - 554.67 ps less the pin's wire and the setup
     - about 560 enables in the middle band, and ``read_drop`` to one flop in the cache
   * - op-slot read to the line register (cycle 3)
     - 752.67 ps less the flop setup
     - bank mux, 512 bits from the channels into the middle band
   * - tag read to tag write data, fill merge
     - 697.67 ps
     - compare, victim word select, collar mux, 256 pins
   * - macro inputs, hold at FF
     - 50 ps plus 8 ps uncertainty
     - 1,712 input pins on 18 macros

Hold at the macro inputs costs the most cells. Each op-slot macro has 74 input pins and each tag macro 264, and every one
needs 58 ps of hold at every corner. We expect about two hold buffers a pin, some 3,400 cells (estimate), which the
placement leaves room for in the channels.

Line cache and memories
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - memory
     - macro or cells
     - count
     - organization
   * - tags
     - ``fakeram7_64x256``
     - 2
     - macro t holds ways 4t to 4t+3 of a set in one 256-bit word at the set's address, way 4t+k in bits 64k+63:64k
   * - op slots
     - ``fakeram_256x64``
     - 16
     - macro 8b+s holds op slot s of ways 4b to 4b+3, at address {set, way[1:0]}
   * - valid bits
     - flops
     - 512
     - one per line, cleared in one cycle
   * - replacement
     - flops
     - 448
     - tree pseudo-LRU, 7 bits per set

The sizes follow from the line. A line holds up to eight 64-bit ops, and 64 sets of 8 ways give 512 lines and 4,096 op slots,
which is 16 macros of 256 words. Eight 64-bit tag entries a set make 512 bits, which is two macros of 256 bits. The set index
is PC[10:5], so a line lives in the set of the 32-byte block that holds its first instruction. A tag entry and its ops share
an index, since way w sits in tag macro w[2] and in the op-slot bank w[2]. A fill therefore touches one tag macro and one bank,
while a hit reads both tag macros and one bank.

The instance names ``u_tag_ram_0``, ``u_tag_ram_1`` and ``u_slot_ram_00`` to ``u_slot_ram_15`` are fixed in the unit note,
because the BIST fail bits and the fault injection of the macro models use them.

Tag entry
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - 27:0
     - upper PC
     - PC[38:11] of the line's first op
   * - 31:28
     - start parcel
     - PC[4:1] of the line's first op
   * - 47:32
     - ASID
     - address space of the line
   * - 49:48
     - privilege
     - privilege the line was fetched with (0 user, 1 supervisor, 3 machine)
   * - 53:50
     - op count
     - ops in the line, 1 to 8
   * - 57:54
     - next start parcel
     - PC[4:1] of the first op after the line
   * - 59:58
     - set increment
     - 0, 1 or 2, the blocks from the line's start to the next line's start
   * - 60
     - end of stream
     - the line ends in a JUMP op, so a stream stops after it
   * - 63:61
     - spare
     - written 0, never compared

The lookup compares bits 49:0 and the line's valid bit. A line spans at most 64 bytes, eight ops of at most 8 bytes each (a
fused pair of two 32-bit instructions). Starting from the last parcel of a block (byte 30), its end lies at most at byte 94,
inside the block two ahead, so the increment never exceeds 2. The next set is the set plus the increment modulo 64, and
PC[38:11] is incremented when the sum passes 63.

Lookup
~~~~~~

- A lookup reads the set from both tag macros and compares all eight ways, under their valid bits, with the lookup's PC[38:11],
  start parcel, ASID and privilege. A line is found only by its exact start PC in the same address space and privilege.
- A hit on way w reads the eight op-slot macros of bank w[2] at address {set, w[1:0]}. The other bank is idle.
- The macros do not hold their read data, so a line that the line register does not take is read again (see Hit read and
  accept below).
- The hit vector is one-hot or zero. ``uoc_tag_lookup`` asserts this on every lookup (design review DR-3).
- A hit touches its way in the set's pseudo-LRU bits. A fill touches its victim when it reads the set. Where both touch one
  set at one edge, the fill's touch wins and the hit's is lost, which changes only a later victim.

Hit read and accept
~~~~~~~~~~~~~~~~~~~

A hit enters a queue of three entries (set, way, op count). The read stage pops one entry, reads the eight op-slot macros of
its bank, and shows the line to the line register in the next cycle. The line register's accept chooses the macro address for
the next read, so it must come from flops. It cannot see ``uop_ready``, which arrives 480 ps into the cycle. We use three
terms apart.

- The line register *accepts* a line, from flops, when what it and the queue hold, less the bundle that leaves at the edge,
  fits in the queue, and no stream break in the line register and the queue holds its ops back. A stream break marks a build
  group whose PC does not follow the op before it. The output stage never bundles ops across it, so the bundle may then take
  fewer than six ops, and the accept counts only one. Cache lines never carry a break.
- At the edge the line register *takes* an accepted line if the output register loads, or if the line fits even with the
  bundle held. The output register loads when it holds no valid op or when ``uop_ready`` is high. Otherwise rename has stalled
  and the line does not fit. The line register then keeps its contents as if no line had been offered, and *drops* the line.
  ``read_drop`` tells the cache, late in the cycle, and the cache registers it.
- A *pending hit* is a hit from the cycle its lookup compares until the line register takes its line. The lookup in its
  compare cycle, the hit queue, the line on offer, a dropped line and the back register all count, and each is a flop. The
  fill writes only when no hit is pending (DR-13), ``cache_idle`` waits for the same (DR-14), and the build path offers a
  group only when no hit is pending and the lookup holds none.

The read stage has four registers of set, way and op count.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - register
     - contents
   * - read
     - the line whose data the macros show in this cycle, loaded at every read with the address it used
   * - previous
     - loaded from the read register when the line register accepts, so it holds the last accepted line
   * - back
     - one entry, loaded from the read register in the cycle after a drop. It holds the address of the line read after the
       dropped one, never its data.
   * - hit queue
     - three entries from the lookups. A lookup issues only while the queue and the lookup in flight hold at most two, so no
       pop is counted on. The back register lies outside the three.

The address of the next read is chosen in this order. In the cycle after a drop it is the previous register, and the line on
the macros is hidden from the line register. A line on offer that is not accepted is read again from the read register.
Otherwise the back register goes first and then the hit queue. The last select (read register or the rest) is the only one
after the accept, and the others come from flops ahead of it. No line is offered in the cycle after a drop, so drops never
come at two edges in a row and the back register is never loaded while it is full. The RTL asserts both.

A drop at edge d then runs as below, at a depth of 8 with eight-op lines (L7 dropped, L8 read next).

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - cycle
     - offered
     - read stage
   * - d - 1
     - L7, accepted
     - reads L8 from the hit queue. Rename stalls, L7 does not fit and is dropped at edge d.
   * - d
     - none (L8 hidden)
     - reads L7 from the previous register, puts L8 into the back register
   * - d + 1
     - L7
     - reads L8 from the back register when L7 is accepted
   * - d + 2
     - L8
     - reads the next line from the hit queue

Lines therefore leave in lookup order. A redirect or flush registered at edge r clears the hit queue, the read stage, the
dropped flag, the back register, the line register and the queue at edge r + 1, and each clear overrides a load at that
edge. A drop at edge r or r + 1 is therefore cleared with the rest. A take at edge r + 1 loads only the line register's data,
whose count the redirect clears. No line needs a PC of its own. Cache lines continue the stream, and the output stage counts
the PC on by the length of each op that leaves, which a drop does not change.

Reads have no side effect. The pseudo-LRU bits are touched once, at the lookup, whatever happens to the read afterwards.

With ``uop_ready`` high the output register loads at every edge and no line is dropped. Each line then needs only that the
queue, less six ops, takes what the line register holds. At a depth of 8, with eight ops in the line register, the next line
is accepted while the queue holds at most 8 + 6 - 8 = 6 ops. Eight ops arrive with each line and six leave each cycle, so the
queue stays near that bound, the line register skips one cycle in four, and the bundle is full at every edge. The old accept
assumed a held bundle and needed a queue of at most 8 - 8 = 0 ops, which gave 5.34 ops a cycle at depth 8 (record D1). The
same holds for any mix of line lengths whose mean is six or more.

A drop costs the line register one cycle. At rename the cost can be a short bundle. After a one-cycle stall at depth 8 the
bundle two edges later may hold four ops, so with ``uop_ready`` drawn at random the ops a ready cycle fall a little below six
at depth 8. We have not measured by how much. The rate target is set with rename ready, so this costs no target.

Build groups cannot be read again, so ``group_ready`` keeps the held-bundle rule. A group is offered only when everything in
the line register fits in the queue with the bundle held, and it waits for the hit path to empty. The build path is slower at
depth 8 for that reason. The bench's decode-heavy run shows it in ``fill_drop_pct``, 29.76% at depth 8 against 31.25% at 12.

Fill
~~~~

- One completed line, the buffered line, waits in the line builder's output register beside the open line until the fill
  engine takes it (``line_ready``). The engine takes it at the edge of its own write or when idle. A line that completes while
  the buffered line still waits is dropped.
- The engine reads the set from both tag macros at an edge that no lookup uses. Stream lookups go first.
- In the next cycle it compares the line's start PC, ASID and privilege with the eight ways and drops the line on a match, so no
  set ever holds two valid lines with one start. Otherwise it merges the new entry into the victim's 256-bit word.
- The merged word goes to the victim's tag macro at an edge that no lookup uses and when no accepted hit still waits to read
  its line (DR-13). Until then the victim word's other three entries wait in the fill write register.
- The eight ops go to the eight op-slot macros of the victim's bank one edge later, from a staging register that takes them
  when the tag side finishes, and the valid bit is set at that edge. A duplicate writes neither tag nor ops (DR-37).
- The next fill reads only after the previous one has written, so a merge never starts from a stale word (DR-4).
- The op-slot write enables reach sixteen macros in both rows, so they follow only flops. With the compare in front of them
  they placed at -45.9 ps (run P7). No lookup reads the ops of a fill before they are written, because the tag write held the
  port and no hit was waiting, so the first hit on the new line reads its ops two or more edges after the tag write.
- The victim is an invalid way where the set has one, alternating between the two tag macros where both halves have invalid
  ways, and otherwise the pseudo-LRU way.

With nothing in the way, a fill reads at one edge and writes at the next, so the engine takes a line every two cycles. At the
peak decode rate a line ends every 1.33 to 1.5 cycles (eight ops at up to six a cycle), so up to 1 - 1.33 / 2, a third, of the
lines on a first pass over straight code are dropped. A dropped line costs a later miss and never a wrong op. The testbench
reports the rate as ``fill_drop_pct`` in its decode-heavy run.

Lines
~~~~~

- A line holds up to eight ops. It starts at a stream's first instruction or where the previous line ended.
- A line ends after eight ops, after a JUMP op (a fused auipc/jalr included), at a fetch fault and where the stream ends.
- A fused pair is one op, so it never straddles a line end.
- A redirect into the second instruction of a pair misses, because lines match on the exact start PC. Decoding starts there,
  and the new line holds that instruction unfused.
- A line that holds a fetch-fault op is not cached. Otherwise a fault taken in one privilege would be replayed to another
  (DR-12).

Ordering rules and their models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill, lookup, redirect, flush and BIST rules above are model-checked in Murphi at one set, two ways and two lines, the
smallest size at which requests collide. One model holds the messages between the units, and the other the lookup and fill
pipeline cycle by cycle with all its tables. ``make model`` runs both outside CI. The models note lists what each model leaves
out and the cases it found.

Operation
---------

Build mode
~~~~~~~~~~

After reset, and after a redirect that misses, the block is in build mode. Windows pass the build path, and each group of up
to six ops goes to the queue and to the open line. The line builder hands each completed line to the fill engine.

Build mode never switches to stream mode by itself. A probe at a line end would learn of its hit only after younger windows had
been taken and younger ops had reached rename, so it could neither resume decoding later nor avoid sending ops twice (DR-1,
DR-2). Without probes, the tag macros serve only the fill in build mode.

Stream mode
~~~~~~~~~~~

- Stream mode starts only from a redirect whose lookup hits. The hit path then makes one lookup a cycle at the next line's
  start, formed from the hit entry, and the build path decodes nothing (``stream_active``).
- The instruction cache sends windows in sequence from the redirect target. The fetch register takes one and holds it, and
  frees it only once its block lies below the block of the next stream lookup (``stream_block``). The instruction cache is
  therefore never further ahead of the stream than the held window.
- A line with its end-of-stream flag set stops the stream until the next redirect.
- A lookup that misses returns the block to build mode at the miss PC (``decode_start``). Decoding starts at that parcel in the
  held window or a later one, and windows wholly before the miss PC are dropped.

fetch_ready
~~~~~~~~~~~

``fetch_ready`` comes from a flop. The held window is tested against ``stream_block`` in one cycle and freed in the next. A
same-cycle function of ``fetch_va`` would be a path from west pins to west pins with 1,066.67 - 32 - 430 - 430 = 174.67 ps,
about 175 ps, while a 34-bit magnitude compare needs over 300 ps even in SLVT (estimate, DR-7).

Redirect
~~~~~~~~

- ``uoc_redirect_control`` registers ``redirect_valid``, ``redirect_pc``, ``redirect_asid``, ``redirect_priv`` and
  ``redirect_flush`` at edge 0. The north port feeds flops only.
- The redirect empties the queue, the build path (``restart``), the open line and the lookup pipeline, and starts a lookup at
  the target with its ASID and privilege.
- The window presented at edge 0 belongs to the old stream and is dropped. The instruction cache receives the same redirect and
  sends only the new stream afterwards.
- Completed lines waiting for the fill engine are kept, since they hold correct decodes of their own addresses.
- A redirect at every edge in a row restarts each time, and only the last one sets the stream.

Flush
~~~~~

``redirect_flush`` with ``redirect_valid`` is used for fence.i, sfence.vma and ASID reuse. The registered flush clears all 512
valid bits at edge 1, before the first lookup of the new stream compares them in cycle 1, and cancels the open line, the
buffered line and the fill in the engine. A fill that wrote at edge 0 is cleared with the rest, and a fill that would write at
edge 1 is cancelled. Lines that the build path completes before its restart takes effect were built before the flush, so the
fill engine drops them. No fill started before the flush sets a valid bit after it.

Redirect timing at the east port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``redirect_valid`` arrives 580 ps into the cycle and ``uop_valid`` must leave 480 ps before its end. That leaves
1,066.67 - 32 - 580 - 480 = -25.33 ps before any logic, so the output register cannot react in the cycle of the redirect
(DR-11). ``uop_valid`` is low in the cycle after the edge that samples the redirect. A bundle transferred at that edge
belongs to the old stream and counts as delivered, and rename, which sees the same redirect, discards it.

Queue
~~~~~

The queue holds ``QUEUE_DEPTH`` ops, a parameter of ``uoc`` with a default of 8 and an accepted range of 8 to 16. The depth
is the value in range nearest the planned cell count (record D1 in the Runs note).

- Rename takes every valid op of a bundle at an edge where ``uop_ready`` is high.
- The output stage fills its six slots from the queue head and then from the line register. A bundle holds consecutive ops
  only.
- When the queue is nearly full it takes part of a line, and the line register keeps the rest until the output stage or the
  queue has taken it. The next line waits in the read stage until the line register accepts it, and the
  hits behind it wait in the hit queue.
- ``uop_ready`` arrives with 554.67 ps left in the cycle. It chooses between holding the bundle and loading the next one,
  advances the queue's read pointer, and decides whether the line register takes or drops an accepted line.

The bypass from the line register is what holds the rate. Without it a line enters the queue only whole. At a depth of 8 an
eight-op line then needs an empty queue, so after six ops leave, the two that remain block the next line for a cycle. Lines go
out one every two cycles, four ops a cycle. With the bypass the queue rate model sustains six ops a cycle at every depth from
8 to 16 for lines of six ops or more (see the models note). The testbench measures ``hit_ops_per_cycle`` over 1,000 cycles in
the middle of a long replay of eight-op lines with ``uop_ready`` held high.

BIST and cache enable
~~~~~~~~~~~~~~~~~~~~~

A BIST run hands the macros over in three steps, so that March data never reaches rename (DR-14).

#. The synchronized request raises ``bist_hold``. New lookups miss, the buffered line and the fill in the engine are
   dropped, and the valid bits are held clear.
#. The controller waits for ``cache_idle``, which means that every hit already accepted has loaded its line and no fill write
   is pending.
#. The controller raises ``bist_select`` and the collars give the macro pins to BIST.

The build path keeps delivering throughout. A stream in progress misses at its next lookup and continues in build mode. When
BIST ends, ``bist_hold`` falls with every valid bit clear. With ``uop_ready`` held low an accepted hit can wait for the line
register, and the BIST start waits with it. The 8,000-cycle target is counted with rename taking ops.

``CONTROL.cache_enable`` at 0 acts like ``bist_hold`` without the macro test. The top synchronizes the bit to ``clk`` with a
two-flop synchronizer, and a change of the bit invalidates every line. The ring node updates the register at the ``ring_clk``
edge that sends the response's last byte. The synchronizer presents the new level within three ``clk``
edges, one more if its first flop goes metastable, and the next edge makes lookups miss and clears the valid bits. That is
at most five edges, inside the eight that the interface
note allows.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 1,066.67 ps in func and bist, 10 ns in shift
     - everything except the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 5 ns in func and bist, 10 ns in shift
     - ring node and register map

Setup is checked at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 32 ps of setup and 8 ps of hold uncertainty and a
5% derate on cells and nets. The macros have only a typical view, which both corners read with a 10% derate, so every figure at
a macro pin is an estimate until a characterized view exists.

Crossings
~~~~~~~~~

The two clocks are asynchronous, and every crossing goes through a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - signal
     - from, to
     - method
   * - ``cache_enable``
     - ring, core
     - two-flop synchronizer in the top
   * - ``bist_start``
     - ring, core
     - two-flop synchronizer in the BIST controller, four-phase level handshake with ``bist_done``
   * - ``bist_done``
     - core, ring
     - two-flop synchronizer in the ring node
   * - ``bist_aborted``, ``bist_fail[17:0]``
     - core, ring
     - held stable while done is set, copied into ring flops at the rising edge of the synchronized done while
       ``CONTROL.bist_start`` is set (Result copy)

Each crossing has ``set_max_delay -ignore_clock_latency`` of one core period with ``set_false_path -hold``, and the clocks
get no clock groups. The results are stable for at least two ``ring_clk`` cycles (10 ns) before the copy, far beyond the
1,066.67 ps bound. The ring node serves reads from its copy, so a read never samples bits that a core reset is clearing (DR-5).

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each enters its own ``uoc_reset_synchronizer``. Its two
flops are the only ones in the block with an asynchronous reset. Every other flop has a synchronous, active-high ``reset``,
because no ASAP7 scan flop has an asynchronous one. The synchronizer output is an ordinary timed net in its domain. In
``test_mode`` the reset pin drives the domain directly, so scan capture controls it.

- Core reset alone clears the valid bits, the queue, the build path and the lookup pipeline, holds ``fetch_ready`` and
  ``uop_valid`` low from the moment ``rst_n`` falls, and abandons a running BIST. On leaving reset the controller answers a
  request that it finds high with done and ``bist_aborted`` without running, so a request left set neither starts a second
  run nor hangs (DR-5).
- Ring reset alone returns the ring registers to their reset values and holds ``ring_out_valid`` low from the moment
  ``ring_rst_n`` falls. The core keeps running and sees ``cache_enable`` at 1 and ``bist_start`` at 0. A running March
  completes, and since its request has fallen it ends without raising done. The ring registers keep their reset values
  until the next request (DR-32).

The interface note gives the edges at which each domain takes its first transfer after reset.

Outputs in reset
~~~~~~~~~~~~~~~~

Each reset synchronizer clears its two flops asynchronously, so its ``reset`` output rises as soon as the pin falls. The top
gates three valid or ready outputs with it, so that none of them reads 1 at an edge where the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - port
     - gate at the top
     - without the gate
   * - ``uop_valid[5:0]``
     - output stage's valid flops and ``!reset``
     - ops offered at the first ``clk`` edge in reset
   * - ``fetch_ready``
     - fetch register's ready flop and ``!reset``
     - a window offered at the first ``clk`` edge in reset counts as taken by the instruction cache, and the block drops it
       (DR-31)
   * - ``ring_out_valid``
     - ring node's valid flop and ``!ring_reset``
     - a byte offered at the first ``ring_clk`` edge in reset is sent to the next node

Each gate is one AND after the flop, and each output keeps its flop-to-port budget less one gate. The assertion path runs
from the pin through the synchronizer's asynchronous clear to the port. In func and bist the constraints bound every path
from ``rst_n`` to one core period and every path from ``ring_rst_n`` to one ring period, so that path is timed too. In shift
the constraints hold both resets high, since a reset there would clear the chains, and no path from the pins is timed.

The fall of a gated output follows the reset pin and not a clock edge. A neighbour that samples ``fetch_ready`` or
``uop_valid`` at the edge where ``rst_n`` falls can see it change inside its setup window. The neighbours on the west and
east edges share the core reset, so they are in reset at the same edge and ignore what they sample. The interface note
says so, and the hand-off note asks the integrator to keep it so (DR-33).

A packet on the ring that has sent some bytes when ``ring_rst_n`` falls loses the rest, so the next node sees a packet of up
to two bytes, or none if the reset comes before the header. The gate only moves the cut from the first ``ring_clk`` edge in
reset to the fall of the pin, and the node after it discards a short packet as it would one cut by its own reset.

Result copy
~~~~~~~~~~~

The ring node copies ``bist_aborted`` and ``bist_fail`` into its own flops and serves ``STATUS`` and the fail registers from the
copy. Two conditions make every copy the answer to a request that is still outstanding in the ring domain.

- The controller raises ``bist_done`` only with its synchronized request high. A March whose request has fallen by the end of
  its drain returns to idle without done, and leaves ``bist_aborted`` and ``bist_fail`` as they were. Done is therefore
  high only under a request and stays high until the request falls.
- The node copies at the rising edge of its synchronized done only while ``CONTROL.bist_start`` reads 1.

The qualified crossing needs the results held, and done high, at every copy. Done falls at most five ``clk`` edges after
``CONTROL.bist_start`` falls (the crossing bound of one core period, two synchronizer edges, one more if the first flop goes
metastable, and the state edge), which is 5.33 ns. Done's own crossing back to the node's first flop takes up to one more
core period, 6.4 ns in all. A copy at ``ring_clk`` edge E sees done as it was at edge E-2 and needs the request set over the
cycle before E. A request cleared at edge E-1 blocks the copy. One cleared earlier and set again by E-1 was low for at least
three edges (15 ns), since a write takes a three-byte packet and a ring reset holds the node for two edges and is followed
by one. Done had then fallen for 8.6 ns or more at E-2, so no rising edge reaches the copy. Done is therefore still high at
E. The argument needs ``clk`` running, as in every mode that runs BIST.

``STATUS.bist_done`` is not the synchronized done itself. It reads 1 only once the synchronized done has stayed high for
three ``ring_clk`` edges after the copy. A core reset that clears the results between the node's first sample of done and
its copy also pulls done low at the first ``clk`` edge in reset, so the synchronized done falls before it is confirmed and
the copy of the cleared results never reads as a finished run. The controller then answers the request, still high, with
done and ``bist_aborted`` after its 16 wake cycles, and that answer is copied and confirmed in turn (DR-5).

A core reset after ``STATUS.bist_done`` has read 1 does the same, so the aborted answer replaces a valid result. A master
that reads ``STATUS`` once and then the fail registers can take the fail registers of the aborted answer, all 0, for those
of the run. A master that can see a core reset during its reads should read ``STATUS`` again after the fail registers and
take them only if it still reads done without aborted. The interface note says so, but the BIST sequence that the bench
and the hand-off note follow does not yet make that read (DR-34, open).

After a ring reset the node's synchronizer restarts from 0 and ``CONTROL.bist_start`` reads 0 until the next write, so no copy is
taken until the next request. The interface note gives the outcome for a ring reset in each phase of the end of a March,
for a request written again while the old March runs, and for a core reset and both resets in the same window.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - mode
     - clocks
     - held by case analysis
   * - func
     - ``clk`` 1,066.67 ps, ``ring_clk`` 5 ns
     - ``scan_en`` 0, ``test_mode`` 0, BIST select 0
   * - bist
     - as func
     - ``scan_en`` 0, ``test_mode`` 0, BIST select 1 on the output of the controller's select register
   * - shift
     - both 10 ns
     - ``scan_en`` 1, ``test_mode`` 1

Port budgets
~~~~~~~~~~~~

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 38 22 28

   * - side
     - ports
     - budget outside
     - left inside for setup
   * - west
     - ``fetch_*``
     - 430 ps each way
     - 604.67 ps
   * - north
     - ``redirect_*``
     - 580 ps in
     - 454.67 ps
   * - east
     - ``uop_*``
     - 480 ps each way
     - 554.67 ps
   * - south
     - ``ring_*``
     - half the period each way
     - 2,468 ps
   * - south
     - ``scan_*``, every port in shift
     - half the period each way
     - 4,968 ps

Each west and north input goes straight into a flop, and each output leaves from a flop, so no path joins two ports in one
cycle. The two such paths that the design avoids are ``fetch_va`` to ``fetch_ready`` (175 ps) and ``redirect_valid`` to
``uop_valid`` (-25 ps).

Scan
~~~~

- Eight chains, balanced, none over 1,000 flops, stitched by placement after the flops are swapped to scan flops.
- A chain holds one clock domain, or changes domain once through a lockup latch. The ring-domain flops sit at the end of one
  chain behind a lockup latch.
- No chain ends on a synchronizer's first stage. The reset synchronizers' flops stay out of the chains.
- ``test_mode`` bypasses the reset synchronizers, so scan capture controls each reset domain.
- The scan ports stand in the RTL, with ``scan_out`` tied low until insertion.

Clock gating
~~~~~~~~~~~~

The block gates no clock in this release. The wide registers that load on an enable (the line register's ops, the queue
entries, the fill engine's line and the fetch register) take their enables from the late east and north inputs or from the
accept of the line register, and an integrated clock gate would need that enable a setup time before the clock rises
instead of before the flop's edge. The tree builder also balances gated branches against free ones only coarsely. The whole
clock tree drew 9.1 mW of the 112.0 mW at TT in run S8, so gating would save part of that at best. It is listed as not done
in the README.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle, long east to west, sized to 52% utilization with the macros counted. Before the first
synthesis we size it from the estimate below, and the floorplan script repeats the sum with the synthesized cell area.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - um2
   * - 16 op-slot macros, 16.72 x 42.0 um
     - 11,235.84
   * - 2 tag macros, 33.25 x 46.8 um
     - 3,112.20
   * - cells (estimate)
     - 7,500
   * - total
     - 21,848
   * - core at 52%, 21,848 / 0.52
     - 42,015
   * - core at 2:1, width sqrt(2 x 42,015)
     - 289.9 x 144.9 um, 537 rows of 0.27 um

An outline of 295 x 148 um would give 50.0% (DR-8). The cells fill 27% of the 27,667 um2 left beside the macros, which leaves
room for the scan flops, the hold buffers, the taps and repair.

Macros
~~~~~~

::

    north: redirect pins above the tag pair
    +------------+------------------------------------------------+-----------+
    | fetch      | [00 ch 08] [01 ch 09] [02 ch 10] [03 ch 11]    |           |
    | align      |                      north row, slots 0 to 3   | queue     |
    | expand     |------------------------------------------------| and       |
    | decode     | [tag 0  lookup  tag 1]  line register   BIST   | output    |
    | fusion     |   write bus ==>              line ==>          | stage     |
    | line       |------------------------------------------------|           |
    | builder    | [04 ch 12] [05 ch 13] [06 ch 14] [07 ch 15]    |           |
    |            |                      south row, slots 4 to 7   |           |
    +------------+------------------------------------------------+-----------+
    south: clk, resets, ring, scan

The numbers are those of the ``u_slot_ram`` instances, bank 0 on the west of each pair and bank 1 on the east, with the pair's
channel (ch) between them.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - macros
     - place
     - orientation
   * - op slots 0 to 3
     - north row, flush with the north core edge, one pair a slot
     - bank 0 MY, bank 1 R0
   * - op slots 4 to 7
     - south row, flush with the south core edge, one pair a slot
     - bank 0 MY, bank 1 R0
   * - tags
     - west end of the middle band, under the redirect pins
     - ``u_tag_ram_0`` MY, ``u_tag_ram_1`` R0

- The macro pins are on M4 at the west edge of an unmirrored macro. In a pair the bank-0 macro stands west and is mirrored, and
  the bank-1 macro stands east unmirrored, so both pin edges face a channel of about 8 um. The channel holds both collars and
  the slot's bank mux. Both macros of a pair take the same 64 write-data bits, and the write enable picks the bank.
- The tag macros face each other across a lookup channel of 24 um, which holds the compare, the two tag collars and the fill's
  merge register. The loop from their outputs back to their addresses stays inside this channel.
- The channel width follows from its exits. The two macros bring about 1,060 pins to it, and the nets leave at its north and
  south ends. A micrometre of channel gives about 28 M3, 19 M5 and 10 free M7 tracks upright, 43 after a 25% derate, so two
  ends carry about 86 nets per micrometre and the pins alone need 12.3 um. The first routed layout had 12 um, and its global
  route overflowed there by up to four tracks a cell (run R1). We take twice the minimum.
- A pair is 2 x 16.72 + 8 = 41.44 um wide and a row of four pairs 165.8 um. The middle band is 144.9 - 2 x 42.0 = 60.9 um
  high. The tag pair is 2 x 33.25 + 24 = 90.5 um wide and 46.8 um high, which leaves about 7 um above and below it.
- The build path takes the west column and the queue and output stage the east column. They share the 124 um of width beside
  the macro rows, about 60 um each (estimate).
- Every macro has a placement keep-out of about 1 um (planned), so no cell blocks a pin.

Routing
~~~~~~~

The macros block M1 to M4 only, so buses run over them on M5 and M6. The counts below are estimates.

- Vertical, per slot pair. About 150 signals cross between the channel and the middle band (64 read, 64 write, 8 address and
  the controls). Across 41.44 um they have 863 M5 tracks and 431 free M7 tracks.
- Horizontal, write bus. The 256 write-data bits of slots 0 to 3 run east over the north row on M6, and those of slots 4 to 7
  over the south row. A row is 42.0 um high and has 656 M6 tracks, so each bus takes about 39%.
- Horizontal, line. The 512-bit line runs east from the line register to the queue on M4 and M6, which give about 1,270 and 950
  tracks in the middle band.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 42 10 36

   * - side
     - ports
     - pins
     - place
   * - west
     - ``fetch_*``
     - 319
     - along the build path column, M4 and M6, 0.45 um of edge a pin
   * - north
     - ``redirect_*``
     - 58
     - above the tag pair, M5
   * - east
     - ``uop_*``
     - 429
     - along the output stage, M4 and M6, 0.34 um of edge a pin
   * - south
     - ``clk``, ``rst_n``, ``ring_*``, ``scan_*``, ``test_mode``
     - 40
     - M5, ``clk`` at the middle of the edge

The pins on the north and south edges use M5 and those on the west and east edges M4 and M6, so no pin sits on an M7 track.
The redirect pins lie above the north row, and their wires cross the slot-0 and slot-1 pairs on M5 to the redirect register
beside the tag pair.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

M7 runs north to south at a pitch of 64 nm, so the block has 289.9 / 0.064 = 4,530 M7 tracks. Every third one, 1,510 in all,
belongs to the core. The flow places a routing obstruction the width of a wire on each over the whole height of the block, and
the LEF abstract shows them. The block keeps 3,020 tracks, and its signals and the grid's M7 landings use only those.

Power grid
~~~~~~~~~~

- M1 and M2 rails follow the rows.
- M5 straps run north to south and M6 straps east to west. Over the macros the M5 straps land on the macros' M4 supply pins.
- M7 carries only via landings between the reserved tracks. Each landing is one track wide and holds three cuts in a
  column along the track, and the stack from M6 to M9 has three V6, three V7 and two V8 cuts.
- An M8 and M9 mesh carries the supply across the block, and its straps are the block's power pins.
- Static IR drop must stay within 2.5% on each rail, 15.75 mV at 0.63 V. The block is one level, so the whole allowance is its
  own, measured from its M8 and M9 pins.

For the drop analysis each op-slot macro draws 1.8 mW and each tag macro 2.4 mW, 33.6 mW or about 53 mA in all. An op-slot
macro draws 2.56 W/mm2 over its 702 um2 and a tag macro 1.54 W/mm2, so the rows of op-slot macros are the densest load and
get the M5 and M6 straps at the closest pitch. The cells' power comes from the activity of the sustained workload run.

The stacks from M6 to M9 carry the whole current of the block. Each net has 420 of them, one where an M9 strap crosses
an M6 strap of its net, so at 112 mW (about 160 mA) each stack passes about 0.38 mA on average and more beside the
macro rows. With the platform's cut resistances of 8.2 ohm for V6 and V7 and 6.3 ohm for V8, a stack of single cuts
has 22.7 ohm and drops 8.6 mV at that mean current, about half of the allowance. Three, three and two cuts give
8.6 ohm and 3.3 mV. Layout R3 had single cuts and missed the limit by 0.2 points. Layout R5, with three, drops 1.52% (10.6 mV) at
the same power in run S8.

Clock tree
~~~~~~~~~~

- ``clk`` enters at the middle of the south edge and runs north over the south row on M5 to the root in the middle band.
- One tree serves the flops and the 18 macros. Each macro's clock pin hangs on the same leaf level as the flops around it, so
  a macro and the registers that feed and take its data see nearly the same latency. A separate macro tree would open a skew
  that hold repair at 1,712 macro pins would have to pay for.
- Both tag macros hang on one clock buffer, because the tag loop runs from one to the other.
- The tree uses LVT buffers and M5 wires. We expect about 300 ps of insertion delay at this size (estimate).
- ``ring_clk`` serves about 100 flops of the ring node in the south-west corner.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 18 26 28 28

   * - item
     - limit
     - planned
     - basis
   * - cells
     - about 52,000, ceiling 104,000
     - 70,394
     - first synthesis at QUEUE_DEPTH 8 (commit 88be674)
   * - flops
     - at most 7,600
     - about 6,880 at a queue depth of 16 (estimate)
     - eight chains of 950, 5% left for lockups
   * - SLVT
     - at most 32% of cells
     - none in the tag loop
     - measured after routing
   * - SRAM paths
     - 30 ps setup slack in func at SS
     - about 95 ps beyond it on the tag loop (estimate)
     - every path to or from a macro pin
   * - hit rate
     - 6 ops per cycle
     - 6 at every depth from 8 to 16
     - queue rate model
   * - hit latency
     - 6 edges
     - 5
     - hit path table
   * - BIST
     - 8,000 cycles
     - about 5,230 (estimate)
     - BIST table below
   * - IR drop
     - 2.5% per rail
     - not yet estimated
     - drop analysis after the grid
   * - scan
     - 8 chains, none over 1,000 flops
     - about 860 a chain
     - flop table below

Cells
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - cells (estimate)
   * - decoders
     - 15,000
   * - queue and crossbars
     - 10,000
   * - aligner
     - 6,000
   * - flops
     - 7,000
   * - collars and BIST
     - 4,000
   * - the rest
     - 10,000
   * - total
     - 52,000

The hold buffers at the macro inputs, about 3,400, come on top. The sum stays far inside the ceiling.

The table above is the estimate we made before any RTL existed. The first synthesis of the RTL gave 72,903 cells at a queue
depth of 12 (run P1), and 70,394 at the depth of 8 that the accepted range allows nearest the estimate (commit 88be674,
record D2). The planned count is now 70,394. These are Yosys's ``stat`` counts, which include the 18 SRAM macros. We
count a layout by the sign-off command's ``synth_cells`` instead, the standard cells of the synthesized netlist without the
macros. It is 70,383 for R7 (Yosys 70,401, S12) and 70,549 for R8, whose netlist is the synthesis of the 1.1 RTL that the
ECO was proved against (S14). The 166 more cells are the new cones, since the ECO's copy of them comes from that netlist. The flop count came in close to its own estimate (7,364 against about 6,880, run P6), so the
excess is in the combinational logic of decode, alignment and the crossbars. We neither pad the design nor cut its function to
meet the estimate. The sum stays inside the ceiling of 104,000.

Flops
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - register
     - flops (estimate)
   * - valid bits
     - 512
   * - replacement
     - 448
   * - open line and buffered line, each 512 op bits and 67 bits of start PC, ASID, privilege, count, next start and jump
     - 1,158
   * - fill write register, three entries
     - 192
   * - fill staging register, ops with the set and way
     - 521
   * - line register with its PC and count
     - 560
   * - queue at 16 entries, with PCs
     - 1,300
   * - output register (6 valid, 384 data, 38 PC and state)
     - 430
   * - fetch register
     - 320
   * - A1 and A2
     - 480
   * - X
     - 192
   * - D and U
     - 800
   * - redirect and lookup state
     - 120
   * - hit queue, read, previous and back registers
     - 80
   * - ring node, BIST controller, collars and synchronizers
     - 300
   * - total
     - about 7,420

This is 180 below the budget of 7,600. At the default depth of 8 the queue holds about 650 flops and the total about 6,770.
A second buffered line would add 579 and was left out (DR-9). The first synthesis replaces this table with a count, and the
queue depth is then set. Spread over eight chains, 6,880 flops make 860 a chain. The synthesis of release 1.2 at depth 8
has 7,561 flops (7,579 registers with the macros in layout R9), 441 more than release 1.1 for the staging register.

BIST cycles
~~~~~~~~~~~

March C- has ten operations an address (``w0``, ``r0 w1``, ``r1 w0``, ``r0 w1``, ``r1 w0``, ``r0``). The op-slot macros have 256
addresses and set the length, since the tag macros have 64 and their collars act only where ``bist_address[7:6]`` is 0. One
operation a cycle gives 10 x 256 = 2,560 cycles for a background, and 2 x 10 x 256 = 5,120 for the solid background and the
checkerboard. A ``ring_clk`` cycle is 5 / 1.06667 = 4.69 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - core cycles (estimate)
   * - ring write of ``CONTROL``, three bytes into the node
     - 14
   * - request synchronizer, hold and drain with no traffic
     - 5
   * - March C-, two backgrounds
     - 5,120
   * - done synchronizer into ``ring_clk``, three ring cycles
     - 14
   * - the ``STATUS`` read that sees done, at most one packet late
     - 19
   * - three result reads of four ring cycles each
     - 56
   * - total
     - about 5,230

The margin to 8,000 is about 2,770 cycles, or 35%. The testbench reports ``bist_cycles`` from the ring write that starts the
run to the ring read of the result.

Measured
~~~~~~~~

Each figure is entered with the run that made it. The runs are described in the Runs note. Bench B1 is the sign-off
bench check at commit 8b2c761 and bench B2 the checks of lock, design, bench, coverage and mutants at commit a46bb49.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - figure
     - target
     - measured
     - run
   * - cells after synthesis
     - 70,394 (planned, from the first synthesis at depth 8)
     - 70,394 at QUEUE_DEPTH 8 (72,903 at 12), in Yosys with the macros. ``synth_cells`` 70,383 in R7, 70,549 in R8
     - D2, P1, S12, S14
   * - flops after placement
     - at most 7,600
     - 7,364 at QUEUE_DEPTH 12
     - P6
   * - core outline and utilization
     - 2:1 at 52%
     - 300.2 x 149.0 um core, 52.6% at floorplan
     - P6
   * - setup WNS at SS, placed, ideal clocks
     - no worse than -53 ps
     - -3.4 ps
     - P6
   * - tag loop slack, SS
     - 30 ps
     - +17.9 ps placed, +71.5 ps routed and extracted after the ECO
     - P6, R5
   * - worst slack at an SRAM pin, func, SS
     - 30 ps
     - +17.9 ps in and -3.4 ps out placed, +80.5 and +80.5 ps routed and extracted after the ECO
     - P6, R5
   * - setup and hold, all modes
     - met
     - setup +7.8 ps at SS in func and bist, hold +2.5 ps at FF
     - S8
   * - SLVT share after routing
     - at most 32%
     - 7.1% of logic cells
     - R5
   * - ``hit_ops_per_cycle``
     - at least 6
     - 6.00
     - bench B2
   * - ``hit_latency_cycles``
     - at most 6
     - 5
     - bench B2
   * - ``bist_cycles``
     - at most 8,000
     - 5,206 (RTL)
     - bench B2
   * - ``fill_drop_pct``
     - about 33 at most
     - 29.76 on random code
     - bench B2
   * - longest scan chain
     - at most 1,000
     - 918 of eight chains
     - R5
   * - static IR drop
     - 2.5% per rail
     - 1.52% on VDD and 1.49% on VSS at 112 mW, with three-cut stacks from M6 to M9 (2.72% with single cuts in S6)
     - S8

The floorplan as built is 304.56 um wide, so M7 has 4,759 tracks and 1,587 of them are reserved, against the estimate of
4,530 and 1,510 above.

Risks
-----

- The tag loop, with the collar mux on the macro address path, and the fill's merge path beside it.
- The 512-bit read path and the queue crossbars to the east edge with a third of M7 gone.
- Hold at the 1,712 macro input pins, which need 58 ps at every corner.
- The clock tree across 18 macros and about 7,000 flops.
- Fill drops on the first pass over straight code, which the testbench reports as a rate.
