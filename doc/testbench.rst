Testbench of libreville-uoc
===========================

The top-level bench ``uoc_tb`` holds one instance ``dut`` of ``uoc`` with its parameters at their defaults. It stands in
for the neighbours of the block: the instruction cache on the west port, rename on the east port, the branch unit on the
north port and a ring master on the south port. A scoreboard compares every op that rename takes with a reference model
of the op stream, written from the interface note alone. The bench sees the design only through its ports. It uses no
DPI, writes no file and reaches into no instance.

Each run is chosen with ``+test=NAME`` and ends with the line ``BENCH PASS``. The first failed check prints
``BENCH FAIL`` with the test, the cycle and the reason, raises ``$error`` and stops the run. Where a run names its
passes, the first line of the reason ends with the pass, since the sign-off report quotes only that line. ``+seed=N``
draws other code and traffic, and ``+trace`` prints every window, redirect and bundle that the bench samples.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - part
     - function
   * - clocks and resets
     - ``clk`` at ``+period_ns`` (1.06667 ns by default), ``ring_clk`` at 5 ns with an offset of 1.3 ns, both resets
       asserted and released away from the clock edges
   * - instruction cache
     - sends the windows of the current stream in address order from a sparse program memory, the first with
       ``fetch_start`` at the target parcel. Restarts after every redirect, with the first window two cycles after
       the redirect edge. Sets ``fetch_fault`` by block and privilege. The gap between windows is set per phase,
       and the cache can be told to stop after a given block, with ``fetch_end`` below 15 if wanted. A test may
       also give it a list of segments to send after that block, each a new stream without a redirect
   * - rename
     - drives ``uop_ready`` at random with a set percentage, as an on and off pattern, or held low
   * - branch unit
     - redirects on request of a test, 0 to 4 cycles after rename takes a JUMP op (to the jal target when code is
       written there, else to a listed target), and at random with a set rate, some of them with
       ``redirect_flush``
   * - ring master
     - sends three-byte packets with a hop count of 0 and reads the packets that come back on ``ring_out``
   * - scoreboard
     - checks the east port rules and the op stream after every redirect
   * - ``uoc_model_pkg``
     - reference model: program memory, fetch access, RVC expansion, decode, fusion, the op stream and its lines
   * - ``uoc_program_pkg``
     - random and hand-placed code for the runs

The bench samples every port at the rising edge of its clock and drives its inputs a fifth of a period later. The
design therefore sees stable inputs at each edge, and inputs the bench does not use in a cycle (window data without
``fetch_valid``, redirect fields without ``redirect_valid``) carry random values so that the design must not use them.

Scoreboard
----------

A redirect sampled at an edge opens a new expected stream at ``redirect_pc`` with ``redirect_priv``. After a core reset
the first window taken opens the stream at its ``fetch_start``. The scoreboard keeps the PC of the next expected op and
asks the model for the op there. It checks the following at every edge outside core reset:

- ``uop_valid`` is a prefix.
- ``uop_valid`` is 0 at the edge after a redirect.
- A bundle not taken is offered again unchanged (valid bits, ``uop_pc`` and every valid slot), unless a redirect was
  sampled with it.
- A bundle taken at the redirect edge is checked against the old stream. The new stream then starts at the target, so a
  bundle sent again appears as a wrong op, because the runs redirect to a PC other than the bundle's.
- Every op taken is the model's next op, at ``uop_pc`` for slot 0 and at the previous slot's PC plus its length for the
  others, with all 64 bits equal. No op follows a fetch-fault op or the end of a stream that ended in a window with
  ``fetch_end`` below 15, except where a run names the segments that may follow in stream mode (below).
- Where the instruction cache sends segments, each segment is a stream that ends at its last window, so a 32-bit
  instruction cut off there makes no op. Once the model has no op left in a segment, the next op must be the first
  op of the next segment. A bundle may hold ops of two segments only where they are consecutive in address.
- A run may also give the scoreboard segments that the instruction cache does not send, or an earlier end for the
  stream. The first covers a replay that runs on into cached lines of the next segment, the second a stream mode that
  stops after a line ending in a jump.

During the reset windows the bench judges no output before the reset has acted. Both resets start high at power-up and
fall a tenth of a period later, so that their synchronizers see a falling edge whatever state the flops start in, and
the bench drives every input to a known value at time 0. Its own variables all have initial values.

A stream may stop early, so the scoreboard never asks for more ops by itself. The runs ask for them where the interface
note requires delivery, each with a time limit. Hit latency is counted in edges from the redirect edge to the edge that
launches the first op, that is the edge before the one that samples ``uop_valid[0]`` high. A latency of 6 or less counts
as a hit.

At every ``clk`` edge with ``rst_n`` low, and at the first two edges after it rises, the bench checks that
``fetch_ready`` and ``uop_valid`` are 0. At every ``ring_clk`` edge with ``ring_rst_n`` low, and at the first three
after it rises, ``ring_out_valid`` must be 0. Both rules start at the first edge, since the plan gates the three outputs
with the reset synchronizer's output, which asserts as the pin falls. The instruction cache counts a window as sent at
any edge where ``fetch_valid`` and ``fetch_ready`` are both 1, so a window taken at an edge in reset is lost, and the
bench fails it under that name before the rule on ``fetch_ready``. Outside ring reset every byte taken at one ring edge
must leave at the next, and every packet that comes back must have three bytes.

Reference model
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - function
     - result
   * - ``expand``
     - 32-bit form of a compressed parcel and whether it is illegal
   * - ``decode32``, ``decode``
     - the 64-bit op of one instruction, legal or exception, as the micro-op format and decode rules give it
   * - ``fusion_of``
     - the fusion kind of two instructions in their 32-bit forms
   * - ``op_at``
     - the op that starts at a PC for a privilege and an optional stream end, fused with its partner where both
       end in one 32-bit block, or the fetch-fault op where the window of its first parcel, or of the rest of a
       straddle, faults
   * - ``stream``
     - the ops of a stream from a start PC, up to a count
   * - ``lines``
     - the complete lines of a stream: a line ends after eight ops, after a JUMP op and where the stream ends, and a
       line holding a fetch-fault op is left out

Random code draws its AMO words from all ten AMO functions and lr, and about one illegal word in four is an AMO or
SYSTEM word one field away from a legal one: another funct5, lr with ``rs2`` not 0, a legal function under funct3 0, 1
or 4 to 7, sfence.vma with ``rd`` not 0, or a funct3 0 word that is not ecall, ebreak, sret, mret or wfi. Its OP-IMM-32
words include slliw, srliw and sraiw, its OP-32 M words include mulw, and its illegal OP and OP-32 words include
funct7 0000010. One compressed parcel in fifty of mixed code is ``c.ebreak``, which a random parcel hits once in 65,536
draws.

The corner encodings are directed code for the decoders. They hold 89 words.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - group
     - words
     - content
   * - SYSTEM, funct3 0
     - 15
     - ecall, ebreak, sret, mret, wfi, sfence.vma, and nine illegal neighbours (uret, ecall with ``rd`` set, sret
       with ``rs1`` set, mret and wfi with one bit of funct12 changed, funct12 0x100 and 0x7b2, wfi with ``rd``
       set, funct7 0001011)
   * - AMO
     - 64
     - every funct5 with funct3 2 and 3, ``rs2`` not 0
   * - lr
     - 4
     - funct3 2 and 3, ``rs2`` 0 and not 0
   * - AMO with a bad width
     - 6
     - a legal function with funct3 0, 1, 4, 5, 6 or 7

Each word fills two blocks: eight copies, then a ``c.nop``, seven copies and a ``c.nop``. A window of eight 32-bit
words is decoded as groups of six and two, so the first block puts the word in lanes 0 to 5 and the second block
puts it there from the other parcel alignment.

Memory that no run has written reads as ``c.nop`` in every parcel, so a stream that runs past its code still decodes
to legal ops from any alignment. Blocks have one of four fetch accesses: all privileges, supervisor and machine only,
user and machine only, or none.

Replacement reference
---------------------

The interface note promises only that a fill never evicts the line most recently filled or hit in its set. The plan
fixes the policy further. A fill takes an invalid way where its set has one, alternating between the two tag macros
while both halves of the set have one, and otherwise the way that a tree pseudo-LRU of 7 bits per set points at. Every
fill and every hit touches the tree. The bench holds a reference of one set under these rules for the replacement
sequence of ``fill_order``.

- The plan leaves open which invalid way of a half a fill takes and at which half the alternation stands. The
  reference follows every choice, 2 x 4 x 4 x 3 x 3 x 2 x 2 = 1,152 of them for eight fills into an empty set, and
  each lookup keeps the choices that predict its hit or miss. The run fails when none is left.
- Hits on all eight lines set every bit of the tree, whatever it held before, so each sequence starts from a flush
  and needs no knowledge of the tree.
- The first fill after the hits takes the way the hits point at, and the second the way the tree points at once the
  first fill has touched it. The second fill therefore shows a fill that updates the tree wrongly, which the rule
  about the most recent line does not.
- A line that misses is decoded again and filled, and the reference fills it as well, so the lookups after it still
  count.

Duplicate fills
---------------

The interface note drops the fill of a line that is already cached or buffered, so that no set holds two lines with one
start PC, and a dropped line costs a later miss and never a wrong op. A dropped duplicate must therefore write neither
its tag nor its ops, and change no valid bit. ``fill_order`` ends with two cases in set 0, both at privilege 0 with
``uop_ready`` high and the block idle for 40 cycles after each step. ``+part=full_set`` and ``+part=filling_set`` run
each alone.

- A full set. A flushing redirect whose stream offers no window empties the cache. The line of eight 32-bit adds at
  0x5000 (parcel 0) is then filled under ASIDs 400 to 407, each from one window of parcels 0 to 15. A stream of ASID
  400 from 0x4ff8, an add and ``jal x0, 256``, takes block 0x4fe0 from parcel 12 and, three cycles later, block 0x5000
  up to parcel 1. It fills a jump line in set 63 and then completes a line of one add at 0x5000, cut by the stream
  end, which matches ASID 400's line. We then look up the line at 0x5000 under all eight ASIDs with no window offered,
  so only cached ops can arrive, and each must give all eight adds. Last, the jump line at 0x4ff8 must hit.
- A set that the duplicates fill. After a flush the line of eight adds at 0x3012 (parcel 9, running into block
  0x3020) is filled under ASIDs 1 to 4. For each ASID a stream from 0x300a, an add and a jal in the same block, then
  fills a jump line and completes the line at 0x3012 again. The last duplicate meets a set of eight distinct lines,
  four at each start PC. We look up all eight with the windows offered, so that a miss shows in the latency before
  the ops arrive.

The branch unit stays quiet, so each stream runs on past its jal in address order, as a stream does until the branch
unit's redirect arrives.

The bench checks every op of these lookups against the reference model, all 64 bits at its PC, and counts the ops of
each line that does not end in a jump.

Which line a wrongly written duplicate would reach depends on the victim. After the eight fills into the empty set,
the replacement reference gives ASID 400's line as the victim under 768 of its 1,152 choices and ASID 402's under the
rest. A duplicate that wrote its ops into its own line would show there as a wrong op, and one that wrote another
line's way would lose that line. We look up every line of both sets so that either shows.

Both cases fail on the RTL of c334539, whose fill engine writes a duplicate's op slots into the victim way. The whole
run fails in the full set at cycle 33,053 with "slot 1 at 0000005004", an op of all zeros where the second add is
due. Alone, the full set fails at cycle 574 in the same way, and the filling set at cycle 499 with "line of ASID 1
after duplicates that fill a set: redirect to 0000003012 missed (latency 11)".

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - run
     - traffic
     - checks beyond the scoreboard
   * - ``workload``
     - 448 lines of eight 32-bit ops, decoded with a window every fourth cycle, then replayed from a redirect with
       ``uop_ready`` high
     - prints ``hit_ops_per_cycle`` over 500 cycles from the 50th cycle after the first op, and
       ``hit_latency_cycles`` of the replay
   * - ``mixed_code``
     - every fusion kind in 16- and 32-bit forms, a pair as the eighth op of a line and after eight ops, pairs across a
       window edge that fuse and that do not, straddles, 2 KB of random mixed code, then a replay of every line,
       redirects to the second of each pair, streams from each of the 16 parcels of a block of 32-bit words whose
       every parcel has its low bits at 11, the first an illegal OP-32 word, streams ending at ``fetch_end`` 3, 8 and
       9, five one-window streams ending at ``fetch_end`` 1 to 13, and random redirects
     - a parcel before ``fetch_start`` never makes the first parcel the second half of an instruction, the stream
       ending early delivers every op up to its end and nothing after, a straddle whose first half is
       the last valid parcel makes no op, and the line of a one-window stream hits afterwards
   * - ``stall_sweep``
     - after ``backpressure`` in the same simulation (``+test=backpressure,stall_sweep``, since the bench takes at most
       twelve runs), a replay of eight-op lines with ``uop_ready`` low for one and for several cycles from each edge
       across a hit, alone and with a redirect or a flush at each edge from the one before the stall to the third
       after it, with a BIST request during a stall, a miss after a stall, a miss with rename held from each edge of
       the cached lines to edge 40, past the first build group, a BIST request during a stall from each edge of a
       four-line stream, and new lines that take the way of the line at the end of the stream
     - every stream arrives whole and in order in each of 431 passes, the four-line stream misses after each of its
       BIST runs, and the rate with ``uop_ready`` high stays 6.00 over the full bundles. Run alone, it fails on eight
       of the nine bad designs of the hit accept in "Checks seen to fail". ``backpressure`` fails first on seven of
       them, and on the DR-17 design the shared run fails in ``stall_sweep``
   * - ``redirects``
     - redirects while idle, in build mode, in stream mode, with a bundle stalled, right after a line is completed,
       into a cached region whose third line is not cached, while a bundle is taken, on three edges in a row, eight
       chains of eight stream breaks without a redirect, the last started in stream mode over two blocks whose
       complete lines are each warmed from their own start, and 2,500 cycles of random redirects and flushes
     - the cached region with a gap delivers all 96 ops in order, at least one redirect met a bundle transfer, a
       window transfer, a stalled bundle and a redirect on the edge before, each chain delivers exactly its ops, the
       chain started in stream mode stops after its first cached line that ends in a jump where it has one, and a
       replay from every line start of a chain stops at its segment's end or runs on only into the segments that
       follow it in address
   * - ``backpressure``
     - ``uop_ready`` at 30%, every other cycle, one cycle in four, two in seven and held low for 60 cycles, in build
       mode and in stream mode, every on and off pattern up to four on and six off and six random rates in stream
       mode, ten streams over a region whose line n is not cached (n from 1 to 10) with rename stalled and windows
       sent at once, and at 50% and twelve on and off patterns over mixed code
     - every stream delivers its ops within its limit, the missing line included. Over mixed code a redirect that
       hits may stop after a line that ends in a fused auipc/jalr, so the run waits for the ops up to the end of the
       first such line at most
   * - ``core_reset``
     - a window on the port at the first edge after ``rst_n`` falls, with the block idle and ready and the fall at
       0.02, 0.15, 0.3, 0.5, 0.7, 0.85 and 0.98 of a cycle after the edge before, core reset in mid-traffic with a
       ring read and a redirect during it, a redirect at the third edge after, a window offered from the third edge
       after a reset with ``test_mode`` high for four of its cycles, a core reset after a finished BIST with
       ``bist_start`` left high, and one in mid-BIST
     - no window is taken at an edge in reset, and the window offered across each of the seven resets starts the
       stream at its ``fetch_start`` and delivers its ops and those of the three blocks after it. ``ID`` reads 0x55
       during the reset, the window starts the stream at its ``fetch_start``, ``FAIL_SLOT_LOW`` reads only the old
       copy or 0 across the reset, ``STATUS`` then reads done and aborted with no fail bit
   * - ``ring_reset``
     - register checks and packets for other nodes, a ring reset in mid-traffic with the cache disabled, and one in
       mid-BIST. Then Marches started under a stall with slot macro 5 faulty (see "End of a March" below): 20 ring
       resets from 4 us before the end to just after it and one after ``STATUS`` has shown done, four requests
       written again after a ring reset, four core resets and three of both resets in the same window. Last, six
       reads cut by a ring reset after each of their bytes, early and late in the ring cycle
     - ops keep coming during both resets, a packet from the third ring edge after is served, ``CONTROL`` reads
       0x01, lines hit again, and a later BIST run passes. After every ring reset at the end of a March ``CONTROL``
       reads 0x01 and ``STATUS`` and the three fail registers read 0 until a new request, which then runs to a clean
       result. A request written again gets done only with the faulty macro's result, from the old March when written
       1,500 ns before its end. After a core reset ``STATUS`` shows done only as 0x05 or 0x03, ``FAIL_SLOT_LOW`` reads
       0x20 or 0, and both settle at the aborted answer. The packet after each cut is served
   * - ``bist``
     - a clean BIST run, one with a stuck-at-0 in ``u_slot_ram_13`` bit 41, one with a stuck-at-1 in
       ``u_tag_ram_1`` bit 200, stuck-at-0 in bit 1 and stuck-at-1 in bit 130 of ``u_tag_ram_0``, and two faults of
       ``u_tag_ram_0`` that appear only during one March element, bit 201 at 1 in element 1 and bit 64 at 0 in
       element 2 of the solid background
     - ``STATUS`` and exactly the fail bit of the faulty macro, lines hit afterwards, and prints ``bist_cycles`` of
       the clean run
   * - ``bist_traffic``
     - BIST started during a stream and during build mode with random redirects, ``cache_enable`` cleared and set
       during a stream, three BIST requests 0, 5 and 30 cycles into a stream held by rename, and one while the read
       of the last line of a stalled four-line stream waits alone. Through the end of five of the runs, one-block
       streams of two compressed lines in every even set are decoded at full rate
     - lookups miss while BIST runs and after it ends, lookups miss with the cache disabled and for lines decoded
       while it was, lines fill again once it is set, a clear and set in a row invalidates a cached line, the held
       streams deliver every op across the request, and after each of the five runs a lookup of the checkerboard
       tag entry misses in every even set
   * - ``fill_order``
     - seven lines in seven ways of one set and then two lines completed back to back in that set, two compressed
       lines in one block with a redirect to a hit 0 to 7 cycles after the first, a line decoded twice 0 to 7 cycles
       apart, a new line completed just before a hit that waits 40 cycles for ``uop_ready``, eight lines in every
       set, four more regions of 64 lines with hits in between, then new code, a flush, lookups of the 640 lines of
       ten regions, and the lines of the other two regions, 9 and 11, refilled in every set, one of them while a
       stalled hit or a stream holds the tag port. Then, in sets 14 and 49, eight lines filled after a flush, hit in
       two orders, two more fills and a lookup of all ten lines. Last, the two sets of duplicate fills below
     - the first of the two back-to-back lines hits after the second has found the set full, an older line of the
       same set still hits, the line built twice hits, the line completed before the stalled hit is filled, all
       512 lines hit, the line most recently filled or hit in each set hits after the next fill, the 640 lines
       cached before the flush miss, looked up from blocks without fetch access so that no lookup fills, both
       refilled lines hit with the new code, every lookup of the ten lines agrees with the replacement reference,
       and every line of the duplicate sets hits with its own ops
   * - ``privilege``
     - user and supervisor fetches of supervisor-only, user-only and shared code in ASID 7, a machine fetch, ASID 8,
       and a straddle into a supervisor-only block
     - a user fetch of supervisor code gets the fetch-fault op even after the supervisor line is cached, the
       supervisor then gets the real ops, lines of another privilege or ASID miss, and the straddle faults at the
       carried half's PC
   * - ``decode_random``
     - 4 KB of random code (65% compressed, 4% illegal, 3% jumps, 8% pairs) decoded at a window a cycle, then a
       redirect to each line start, the same for 2 KB of compressed code without jumps, the corner encodings below
       from their first parcel and from the second, then 3,000 cycles of random redirects, flushes and backpressure
     - prints ``fill_drop_pct`` of the random code as the share of line starts that miss, and fails when more than a
       third of the eight-op compressed lines miss
   * - ``flush``
     - a flushing redirect to a cached line, flushes 0 to 7 cycles after a line is completed, code rewritten while the
       block runs elsewhere followed by a flushing redirect, and a flush during a stream
     - the flushed line misses, a line completed before a flush is never found after it, and the new code is
       delivered and then cached

End of a March
~~~~~~~~~~~~~~

A ring reset clears ``CONTROL.bist_start`` and leaves a running March going, so the ring registers must keep their reset
values when it ends. Release 1.0 raised done at the end of every March, for one core cycle where the request had
already fallen, and the ring node copied the results whenever a ring edge fell inside that cycle. The sweep must
therefore meet that cycle with a ring edge in several passes, which a ring write alone cannot arrange. The write reaches
the core at a ``ring_clk`` edge and the March then takes a fixed number of core cycles, so its end always lies in the
same 1.07 ns of the ring cycle, and a sweep of the reset's time alone would find a one-cycle done in every pass or in
none.

- Each pass warms the 16 straight lines, replays them with rename held from edge 9, and writes ``CONTROL`` 0x03. The
  interface note lets BIST have the macros only once every accepted hit has loaded its line, so the March starts when
  rename is let go. The bench lets it go at the first core edge that comes a set time after a ``ring_clk`` edge, to
  0.1 ns, and that time steps by 0.618 of the ring cycle from pass to pass. Any ten passes in a row then leave no
  gap over 0.9 ns in the ring cycle, under the 1.07 ns of a one-cycle done.
- Slot macro 5 reads bit 7 as 1 from 200 cycles after the release to the end of the pass. By then the replay has
  arrived whole, and the March reads the macro first in element 1, from its cycle 256. A copy taken from the March
  left running therefore shows in ``STATUS`` and ``FAIL_SLOT_LOW``.
- A calibration March measures the time from the release to the first ``STATUS`` read that shows done, 5,522.9 ns. That
  read follows done by the ring node's five or six edges and by up to one polling packet, so the end of the drain lies
  some 30 to 70 ns before it. The requests written again narrow this. One whose ``bist_start`` rose about 75 ns before
  the read was answered by the old March and one 55 ns before it was not, so the drain ends between about 57 and 72 ns
  before the read.
- The ring reset falls 4,000, 2,500, 1,500, 900, 500, 250, 130, 100, 94, 88 and 82 ns before the calibrated read,
  where the node is out of reset before the end of the drain, then 74, 67, 61, 55, 49, 41, 30, 16 and 0 ns before it,
  across the end of the drain, the copy and the node's confirmation. Within the reset's own ring cycle its time moves
  with the release's phase as well. One more pass resets the ring 1.7 ns after the read that shows done. The reads
  of the reset values come 300 ns after the calibrated read, and the clean run after them.
- The requests written again follow a ring reset 2,500 ns before the read, with ``bist_start`` rising 1,500, 75, 55
  and 35 ns before it. The core resets fall 300, 60 and 25 ns before the read and after the read that shows done,
  with ``bist_start`` left set. Both resets fall together 300 and 40 ns before it and after that read.
- Each pass runs about two Marches, about 11,000 core cycles, so ``ring_reset`` takes 355,287 cycles. Each pass starts
  the watchdog again. ``+part=`` runs one group alone (``traffic``, ``sweep``, ``rewrite``, ``core``, ``both``, ``cut``)
  and ``+pass=N`` one pass of the sweep, after the calibration and before the pass after done. In ``core_reset``,
  ``+part=window`` and ``+part=rest`` split the window passes from the rest.

Sizes and margins
-----------------

- The line cache holds 64 sets of 8 lines of up to 8 ops, 4,096 ops. At six ops a cycle the longest replay that hits
  throughout lasts 4,096 / 6 = 683 cycles, so the 1,000-cycle window of the plan cannot be filled by one replay. We
  replay 448 lines (7 in each set, one way spare), 3,584 ops or about 597 cycles, and measure over 500 of them.
- Warming takes 448 windows at one every fourth cycle, about 1,800 cycles. A fill takes two tag cycles, so a line every
  four cycles leaves every fill room, and the replay must hit on every line.
- A ring packet takes three ring cycles plus one idle cycle, and its answer arrives one ring cycle later, about 25 ns or
  24 core cycles. ``bist_cycles`` runs from the start write to the answer to the first read of the fail bits, so it
  includes about two packets, or some 50 core cycles, on top of the BIST itself. Polling ``STATUS`` adds up to one
  packet more. Against the limit of 8,000 cycles and the planned 5,200, that leaves about 2,700 cycles of margin.
- The instruction cache answers two cycles after the redirect edge, so the first window of a miss is taken at the
  third edge at the earliest. Through the fetch register and the six build stages a missed target cannot launch before
  about edge 10, well above the hit limit of 6, so the latency alone tells hits from misses.
- The fill-drop region of 4 KB gives about 200 lines over 64 sets, about 3 a set, and the compressed region adds 128
  lines, 2 a set. No line of a first pass is evicted before its replay, so every miss is a dropped fill.
- Compressed code without jumps makes a line of eight ops every 16 bytes. At six ops a cycle a line ends every 1.33
  cycles, the peak decode rate for which the interface note allows a third of the lines to be dropped. A fill takes
  two tag cycles and one line waits in the buffer, so at most one line in three can find the buffer full, and the
  run fails above that.
- Random code has shorter lines after its jumps, which end faster than the fill engine can take them. Its drop rate
  is printed and not bounded.
- The set regions of ``fill_order`` hold one straight line in each of the 64 sets, 2 KB each, and lie 4 KB apart.
  A fill takes an invalid way first, so eight regions fill all 512 ways. Warming a region takes 64 windows at one
  every fourth cycle, about 300 cycles, and checking it takes 64 redirects of about 8 cycles, about 520 cycles.
  The run warms 12 regions, checks 15 and then expects 640 misses of about 13 cycles, so the part takes about
  3,600 + 7,800 + 8,300 = 19,700 cycles.
- After a fill into a full set only the line most recently filled or hit is sure to stay. We therefore check a
  region only where it held that place in every set at the last fill, and warm each region without a hit in its
  sets, since a warming stream misses and never looks up again.
- With rename stalled the hit path stops once the queue (12 ops) and the line register are full, about two lines
  in, while the instruction cache could send the 12 blocks of a missing-line region in 24 cycles. The stall of 10
  plus 4 cycles for each line before the gap lets the cache reach its last block before the stream reaches the gap.
- A stream-break chain has eight segments of one to three blocks with gaps of up to four blocks, about 1 KB, so each
  of the eight chains gets its own 2 KB of code. Each chain starts with a flushing redirect, so no line of an
  earlier chain can hold ops beyond the end of a segment of this one.
- The corner encodings take 178 blocks, 5.7 KB, about 1,500 ops.
- After the flush in ``fill_order`` each miss fills a line, and in a set that still held stale lines the fill would
  evict one of them before its own lookup. The 640 lookups therefore go to blocks without fetch access, whose
  fetch-fault op makes a line that is never cached, and a stale hit shows as a wrong op as well as by its latency.
  They come before the refills of regions 9 and 11, whose old lines a flush that missed a set would leave valid, so
  that such a flush is found by the lookups and not first by the refills.
- A fill taken in the drain cycles at the end of BIST would write nothing, because the collars still own the macros,
  and yet set its valid bit over March data. The bench cannot see those cycles, so it keeps lines coming through
  the end of five BIST runs. Compressed code completes a line in about two of every three cycles, so each run offers
  a line in the first drain cycle with a chance of about two in three, and five runs miss it with a chance of about
  one in 250.
- The last March element reads back the checkerboard, so every tag word of an even set is 0x5555 repeated. By the tag
  entry of the plan that is PC[38:11] 0x5555555, start parcel 5, ASID 0x5555 and privilege 1, and a lookup of that
  PC in the set with that context must miss. Odd sets read privilege 2, which no port uses, so we look up even sets
  only and keep the decoded lines in even sets.
- Six output slots, the 12-op queue and the eight-op line register hold 26 ops, so with rename stalled the fourth
  line of a four-line stream waits in the read stage, the only hit left.
- At the flush in ``fill_order`` the lines of regions 9 and 11 are valid in every set. Region 11 was filled last, and
  region 9 was hit just before that fill, so neither was its victim. Their old entries therefore still sit in the
  tag words when the same start PCs are filled again, and a duplicate check that looked at invalid ways would find
  them.
- The replacement sequence makes 20 fills and 18 lookups in each of four rounds, at 50 to 100 cycles each, which adds
  about 4,700 cycles to ``fill_order``.
- By the cycle count of the ring and BIST note, the March starts 5 core cycles after the ``ring_clk`` edge that takes
  the last byte of the ``CONTROL`` write, and that edge comes at most four ring cycles, 19 core cycles, after the
  write begins. The tag macros read in element 1 from cycle 256 to 383 of the March, in element 2 from 768 to 895,
  and in no other element before cycle 1,664. The fault that appears in element 1 is held from cycle 120 to 620 of
  the write, and the one in element 2 from 520 to 1,400, which covers every read of the element and no other read
  with more than 100 cycles to spare on each side.
- The duplicate cases keep both start PCs in set 0. 0x4ff8 lies in block 0x4fe0, which is set 63, so the jump line of
  the full set goes elsewhere and the duplicate meets the set as the eight fills left it. 0x300a lies in the block of
  0x3012, so each jump line of the other case takes a way of set 0, and the fourth duplicate meets a full set. The
  cases make 35 redirects, about 41 cycles each, and add 1,450 cycles to ``fill_order``.

Results
-------

The runs were made with Verilator 5.046 against the RTL at the time of writing.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - run
     - result
     - figure
   * - ``workload``
     - pass
     - ``hit_ops_per_cycle`` 6.00, ``hit_latency_cycles`` 5
   * - ``bist``
     - pass
     - ``bist_cycles`` 5,206
   * - ``decode_random``
     - pass
     - ``fill_drop_pct`` 29.76
   * - the other nine
     - pass
     -

All twelve runs together took 6.7 to 7.1 s in the bench check before ``stall_sweep`` was added, with between 500 and
37,500 core cycles each. ``bist`` took 37,500 cycles, since it holds seven BIST runs, and ``bist_traffic`` 36,500, since
it decodes through the end of five. ``fill_order`` takes 34,000. The shared ``backpressure,stall_sweep`` run takes about
117,700 cycles, as ``stall_sweep`` alone takes 112,717 with its twelve short-stream BIST passes, and took 1.17 s of
simulation at 54a2c4f. ``ring_reset`` is now the longest, 355,287 cycles since f69aa00, as its 32 passes at
the end of a March run about two Marches each. In the bench check of record B3 on the 1.1 RTL it took 4.98 s of
simulation, and all twelve runs 9.0 s, where the same check on the shared machine gave 3.5 s before the change.

Seeds
~~~~~

``redirects`` failed 14 of 30 seeds on the current RTL, for two faults of the bench. Both are fixed.

- The chain that starts in stream mode warmed its first two blocks with one stream. Two lines that end in one window
  can find the fill engine busy, so a line could be dropped, and the run also waited for ops after a cached line
  ending in a jump, where stream mode stops (seeds 9, 12, 15, 17, 20, 27 and 30). Each complete line of the two
  blocks is now warmed again from its own start, where it is always filled, and the run ends its expected stream
  after the first of those lines that ends in a jump.
- A replay from a line start of one segment ran on into the first line of the next segment where that segment starts
  at the very next parcel (seeds 3, 4, 7, 8, 10, 25 and 26, for example seed 26 at cycle 945 with the op at
  0x58015c). The interface note stops stream mode only after a line that ends in a jump, and the line that follows
  holds the program's own ops at the next address, so we take this as allowed (see Assumptions). The scoreboard now
  accepts those segments in a replay, and still fails an op past the last of them.

A sweep of the other runs then found that ``backpressure`` failed 4 of 8 seeds. Over mixed code it waited for half
the ops after a redirect, where a redirect that hits may stop after a line that ends in a fused auipc/jalr. It now
waits for the ops up to the end of the first such line at most. With these changes seeds 1 to 30 of ``redirects`` and
seeds 1 to 12 of every other run pass. With the late BIST faults and the replacement sequence, seeds 1 to 12 of
``bist`` and ``fill_order`` pass as well.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each bad design below is a patch to the RTL in ``tests/cases/bench/``, applied with ``patch -p1`` to a copy of the
project. The clean RTL passes every run.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - patch
     - change
     - result
   * - ``fill_order_flush_misses_set.patch``
     - a flush leaves the valid bits of set 63
     - ``fill_order`` fails at cycle 16,521 in the 640 stale-line lookups with "slot 0 at 00006037e0", where
       region 3 hits in set 63 and sends an old op in place of the fetch-fault op. Before the lookups went to blocks
       without access, the misses of earlier regions evicted the stale lines just ahead of their lookups, and this
       patch passed. With the lookups after the refills of regions 9 and 11 it was first caught there, at cycle
       13,567, so the lookups now come first
   * - ``fill_order_stale_merge.patch``
     - a fill that waits for the tag port writes a word merged from the last tag read
     - ``fill_order`` fails at cycle 711, where an older line of the same set misses after two fills into one block.
       The refills after the flush are not reached
   * - ``backpressure_queue_lane.patch``
     - the queue writes ops from lane 0 of the line register instead of its head
     - ``backpressure`` fails at cycle 67 in build mode at 30% ready, with a wrong op. The pattern sweeps are not
       reached
   * - ``bist_traffic_read_not_idle.patch``
     - a line read that waits for the line register does not keep the cache busy
     - On the present RTL, where ``cache_idle`` still waits for a dropped line and the back register,
       ``bist_traffic`` fails at cycle 18,573 with "slot 0 at 00003000e0", where the seventh line of the stream held
       by rename arrives with a wrong op in the second BIST request with hits waiting (offset 5). ``stall_sweep``
       alone fails at cycle 80,160 with "slot 0 at 0000b02060", where the fourth line of the four-line stream arrives
       as March data (0xaaaaaaaa), in the BIST pass with the stall from edge 7. Against the RTL of its first entry
       ``bist_traffic`` failed only at cycle 30,720, in the request with a lone hit waiting
   * - ``bist_tag_compare_half.patch``
     - the tag collars compare only the upper half of the read word
     - ``bist`` fails at cycle 21,369 in the run with a stuck-at-0 in bit 1 of ``u_tag_ram_0``, where ``STATUS``
       reads 0x01 and no fail bit is set
   * - ``fill_order_refill_duplicate.patch``
     - the duplicate check of a fill compares the line with invalid ways too
     - ``fill_order`` fails at cycle 27,373 in the refills after the flush with "line filled while a hit or a
       stream held the tag port, set 0: redirect to 000060b000 missed (latency 11)". The line of region 11 in set 0
       found its own old entry and was dropped. Before the refills went to regions 9 and 11 this patch passed the
       whole run. The old entries of regions 0 and 1 had then been evicted before the flush or sat in the way that
       the refill took, where a duplicate still sets the valid bit. ``flush`` (cycle 831) and ``bist_traffic``
       (cycle 12,175) fail on it too
   * - ``backpressure_single_op.patch``
     - the output stage takes slot 1 when only one op is available
     - ``backpressure`` stops at 164 ns, between the redirects of cycles 142 and 176 in build mode at alternate
       cycles, on the line register's assertion that its held count equals the ops in the queue and the register.
       Without the assertions, as in the mutation check, the first wrong op reaches rename only in the pattern
       sweeps, at cycle 1,063
   * - ``stall_sweep_take_on_stall.patch``
     - the line register takes every accepted line, also when rename stalls and the line does not fit, so no line is
       dropped and the ops it held are lost
     - ``backpressure`` fails at cycle 428 in stream mode at 30% ready with "slot 2 at 0000300038", where ops are
       missing. ``stall_sweep`` alone fails at cycle 788 with "slot 2 at 0000b01038", in the pass with a stall of 1
       from edge 6
   * - ``stall_sweep_drop_not_read_again.patch``
     - the cache ignores ``read_drop``, so a dropped line is not read again
     - ``backpressure`` fails at cycle 428 in stream mode at 30% ready with "slot 4 at 0000300040". ``stall_sweep``
       alone fails at cycle 788 with "slot 4 at 0000b01040", in the pass with a stall of 1 from edge 6
   * - ``stall_sweep_previous_from_pop.patch``
     - the previous register loads at each accept from the last entry popped from the hit queue or the back register
       (DR-19)
     - ``backpressure`` fails at cycle 434 in stream mode at 30% ready with "slot 0 at 0000300060". ``stall_sweep``
       alone fails at cycle 2,044 with "slot 0 at 0000b01040", in the pass with a stall of 3 from edge 6. Every pass
       with a stall of 1 or 2 passed it, as DR-19 predicts
   * - ``stall_sweep_redirect_keeps_back.patch``
     - the back register loads in the cycle after a drop even when the registered redirect clears the read stage at
       that edge (DR-18)
     - ``backpressure`` fails at cycle 687 with "slot 0 at 0000300000". The first bundle after the redirect that
       starts stream mode after a long stall holds an op of the old stream. ``stall_sweep`` alone fails at cycle
       4,182 with "slot 0 at 0000b01040", in the pass with a stall of 1 from edge 6 and a redirect at edge 6
   * - ``stall_sweep_redirect_keeps_reread.patch``
     - the registered redirect at the edge of a drop does not cancel the read of the dropped line in the next cycle
       (DR-18)
     - ``backpressure`` fails at cycle 687 with "slot 0 at 0000300000", as above. ``stall_sweep`` alone fails at
       cycle 4,183 with "slot 0 at 0000b01060", in the same pass
   * - ``stall_sweep_redirect_keeps_drop.patch``
     - a drop at the edge after the one that samples the redirect survives the clear (DR-18)
     - every run passes. No drop can happen at that edge, so the patch does not change the design at the ports (see
       below)
   * - ``stall_sweep_fill_during_drop.patch``
     - a pending hit counts the lookup, the hit queue and the line on offer, and no longer a dropped line, the back
       register or a line read while hidden, so a fill may write under them (DR-15)
     - ``backpressure`` fails at cycle 1,380 in the pattern sweep of three cycles in five with "slot 2 at
       0000300248", an op of all zeros. ``stall_sweep`` alone fails at cycle 21,567 with "slot 0 at 0000a04bc0",
       at the lookup of new line 9 after the pass with a stall of 1 from edge 6 and line 1 last of 4. The RTL
       assertion on op-slot writes uses the patched signal and does not fire
   * - ``stall_sweep_build_ahead_of_drop.patch``
     - the build path waits only for the lookup, the hit queue and the line on offer, not for a dropped line or the
       back register (DR-20)
     - ``backpressure`` stops at 1,362 ns, after the redirect of cycle 1,278 in the pattern sweep of two cycles in
       eight, on the line register's assertion that a line and a group are never taken at one edge. Without the
       assertions it fails at cycle 2,661 in the stream over a missing line 3 lines in, with "slot 0 at
       0000380660". ``stall_sweep`` alone stops at 31,890 ns on the same assertion, and without the assertions fails
       at cycle 29,920 with "slot 0 at 0000b063a0", the first op of the missing line, both in the miss pass with
       rename held from edge 8 to edge 40
   * - ``stall_sweep_bist_during_drop.patch``
     - ``cache_idle`` waits for the lookup, the hit queue and the line on offer, not for a dropped line or the back
       register (DR-17)
     - ``backpressure`` passes. ``stall_sweep`` alone fails at cycle 47,369 with "slot 0 at 0000b02040", where the
       third line of the four-line stream arrives as March data (0x55555555), in the BIST pass with the stall from
       edge 1. In the bench's shared run it fails in the same pass, at cycle 52,322. ``bist_traffic`` fails at cycle
       30,629 with "slot 0 at 0000900040", where the second line of the four-line stream held by rename arrives as
       March data

The 640 stale-line misses, the BIST request with a hit waiting, the tag macro 0 fault runs and the refills after the
flush are now seen to fail. The ``uop_ready`` pattern sweeps in ``backpressure`` are still unproven, and we found no
bad design that they alone catch.

- The sweeps exist to split lines between the queue and the line register in many ways. In stream mode every line
  holds eight ops and every bundle from a full queue six, so the held count moves in steps of 8 and 6 between the
  same few values whatever the ready pattern, and the 30% phase before the sweeps already passes through the splits
  that the sweeps make. A fault that acts on one split is caught there.
- What the sweeps add is build mode from the middle of a block at high ready rates, where rename catches up with the
  build path and a bundle can find a single op. The patch above aims at that case. Its first bad bundle comes in
  the alternate-cycle phase of build mode, and the run stops there on the design's own assertion, although the first
  wrong op at the ports waits for the sweeps.
- Of the 150 mutants that the mutation check builds, three others are first caught by ``backpressure`` in the
  sweeps. Two change the compare step of the fill engine and the window drop of the fetch register, which the sweeps
  reach because they start streams in the middle of blocks. We did not trace the third to its source line.
- Two of the bad designs of the hit accept below fail first in the sweeps. ``stall_sweep_fill_during_drop.patch``
  sends a wrong op there, and the run stops, so we do not know whether a later phase would catch it as well.
  ``stall_sweep_build_ahead_of_drop.patch`` stops there only on the design's own assertion, and without the
  assertions it is first caught by the streams over a missing line.

Hit accept under stalls
~~~~~~~~~~~~~~~~~~~~~~~

The nine ``stall_sweep_*.patch`` designs put back naive forms of the hit accept that the plan's "Hit read and accept"
section and DR-15 to DR-20 of the design review guard against. Each was applied to a copy of commit 2ef874f and run
through the sign-off bench (``signoff run signoff/uoc.toml --only lock,design,bench -j 2``, where the lock check does
not apply to a copy). The bench it built then ran ``+test=stall_sweep`` alone, and each failed run again with
``+verilator+noassert``, all at the default seed. The clean copy passed 16 of 16 items in 301 s, and
``stall_sweep`` alone passed with 405 passes. It then missed DR-20 and DR-17, and the run gained two sets of passes
for them, described below. Each design was run again in the same way on a copy of commit 54a2c4f, where the clean copy
passed ``--only lock,design,bench,coverage -j 4`` with 16 of 16 bench items and 100% of lines and branches, and
``stall_sweep`` passed with 431 passes. The six designs caught before failed at the same cycles with the same
messages, the design that plants an unreachable drop passed every run again, and the table below lists the other runs
that failed in that second round.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - patch
     - other runs that fail
   * - ``stall_sweep_take_on_stall.patch``
     - ``mixed_code``, ``redirects``, ``ring_reset``, ``bist_traffic``, ``fill_order``, ``decode_random``
   * - ``stall_sweep_drop_not_read_again.patch``
     - the same six, ``fill_order`` with "stalled hit: 16 of 24 ops after 200 cycles"
   * - ``stall_sweep_previous_from_pop.patch``
     - ``mixed_code``, ``redirects``, ``ring_reset``, ``bist_traffic``, ``fill_order``
   * - ``stall_sweep_redirect_keeps_back.patch``, ``stall_sweep_redirect_keeps_reread.patch``
     - ``mixed_code``, ``redirects``, ``ring_reset``
   * - ``stall_sweep_fill_during_drop.patch``
     - ``ring_reset``
   * - ``stall_sweep_build_ahead_of_drop.patch``
     - ``bist_traffic``, on the same assertion
   * - ``stall_sweep_bist_during_drop.patch``
     - ``bist_traffic``, and the shared run ``backpressure,stall_sweep`` in ``stall_sweep``
   * - ``stall_sweep_redirect_keeps_drop.patch``
     - none

- ``stall_sweep`` alone fails on eight designs. Five fail in passes with the stall from edge 6, the first stalled
  edge at which a line is dropped, since the design that never reads a dropped line again passes edges 1 to 5. DR-19
  needs one line dropped twice, which takes a stall of at least three cycles. The DR-15 design fails in the fill
  part, at a lookup of the new line after its stream. The DR-20 and DR-17 designs fail in the new passes below.
- In the bench's own run (``+test=backpressure,stall_sweep``) ``backpressure`` fails first on seven of the nine.
  ``stall_sweep`` is reached only on the DR-17 design, where ``backpressure`` passes, and it fails there.
- ``stall_sweep`` at first missed DR-20. In a miss pass the five cached lines leave by edge 13 with rename ready, and
  the first op of the missing line follows at edge 27 (one pass of the clean copy, ``+test=stall_sweep +part=miss
  +trace``). A stall of at most three cycles that starts by edge 14 delays the hit lines by a few edges, so the hit
  path is empty long before the build path offers its first group, and no group meets a dropped line. The streams
  over a missing line in ``backpressure`` hold rename for 10 + 4n cycles while the windows arrive, which does reach
  the case.
- The miss part now adds 14 passes over new gap regions that hold rename from each edge from 1 to 14, across the
  cached lines and the lookup that misses, up to edge 40. That is 13 edges past the first op of the missing line with
  rename ready, so the first group is offered while rename still holds cached lines dropped, in the back register
  or behind a full line register. Without the assertions the DR-20 design passes the holds from edges 1 to 7 and
  fails in the one from edge 8. With them it stops in that same pass, 4 ns before the wrong op.
- ``stall_sweep`` at first missed DR-17. Its BIST passes replay 16 lines, so the hit queue stays full through the
  stall, and ``cache_idle`` stays low on the queued hits whatever it makes of a dropped line. A display in a scratch
  copy of the clean RTL (``+test=stall_sweep +part=bist``) found the hit queue at three entries in all 59 cycles of
  ``bist_hold`` in which a dropped line or the back register waited. Only a stream short enough to leave the hit
  queue empty while a line waits dropped, as the four-line stream of ``bist_traffic``, reaches the case.
- The BIST part now adds 12 passes over the first four lines of ``SHORT_REGION``, whose fourth line ends in a jump
  so that the stream stops there. With rename ready the stream leaves in six bundles at edges 7 to 12 after the
  redirect (the pass with the stall from edge 12 in ``+test=stall_sweep +part=bist +trace`` on the clean copy), so
  the stalls, from each edge from 1 to 12, start before the first bundle and at each bundle up to the last. The
  stall lasts through the ``CONTROL`` write and 20 cycles more. Each pass then checks the stream whole, the BIST
  result clean, and a miss on the first line after the BIST, since the interface note has every line invalidated
  when BIST ends. The DR-17 design fails in the first pass, with the stall from edge 1.
- The same BIST passes catch ``bist_traffic_read_not_idle.patch``, in the pass with the stall from edge 7, where
  the fourth line arrives as March data (0xaaaaaaaa).
- Each new BIST pass runs a whole BIST of about 5,200 cycles, so ``stall_sweep`` grows from 45,238 to 112,717
  cycles, and twelve such passes would overrun the 60,000 cycles that the bench's watchdog allows a run. Each of these
  passes therefore starts the watchdog again. In the bench check the shared run took 1.17 s of simulation in place of
  0.93 s.
- ``stall_sweep_redirect_keeps_drop.patch`` passes every run because the case it plants cannot occur. ``uop_valid``
  falls at the edge r that samples the redirect, so the output register is empty in cycle r, loads at edge r + 1,
  and a line accepted in cycle r is always taken. The plan's clear of a drop at r + 1 therefore guards a case that
  the design never reaches. A drop at edge r is reachable, and both other DR-18 designs fail on it.
- We did not check which of the 12 BIST passes and 14 held miss passes the two designs would fail in after the
  first, since the run stops at the first failure. Nor did we see in the design which of the dropped line, the back
  register and the full line register each pass reaches, as the passes were written from the plan and the interface
  note alone.

Design review faults
~~~~~~~~~~~~~~~~~~~~

The sign-off faults check puts the naive design of each serious finding of the design review back into a copy of the
project and requires that one bench run, which passes on the clean RTL, fails on it. Each entry of the sign-off
configuration names a patch to the RTL and that run. The patches are in ``tests/cases/faults/``, and DR-4 reuses
``fill_order_stale_merge.patch`` from the bad designs above. A failed RTL assertion counts as a failed run, as it
does in the bench check.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - finding
     - patch
     - run
     - how it fails
   * - DR-1
     - ``stream_window_released.patch``: the fetch register frees every window while a stream hits, without the
       compare against the stream's block
     - ``backpressure``
     - cycle 5,229 in the stream over a missing line, 7 lines in, "56 of 96 ops after 1500 cycles". The window of
       the missing line was freed before the stream reached it, so the block hangs there
   * - DR-2
     - ``line_end_probe.patch``: build mode looks up the next line's start at each line end, and a hit restarts the
       build path and switches to stream mode
     - ``redirects``
     - cycle 616 in the cached region with a gap, "slot 0 at 0000380680". The build path had sent the ops of the
       line at 0x380660 before the probe of that line hit, and the cached line sends them again
   * - DR-3
     - ``fill_without_duplicate_check.patch``: the fill writes its victim way without comparing the line with the
       ways of its set
     - ``fill_order``
     - about cycle 1,670, on the one-hot hit assertion of the tag lookup, at the lookup of a line built twice
   * - DR-4
     - ``fill_order_stale_merge.patch``: a fill that waits for the tag port writes a word merged from the last
       read of the tag macros instead of its own
     - ``fill_order``
     - cycle 711, "older line in the same set after two fills: redirect to 0000300000 missed (latency 11)"
   * - DR-5
     - ``bist_reset_reruns.patch``: out of core reset the BIST controller runs the March again for a request that
       it finds high
     - ``core_reset``
     - cycle 11,496, "STATUS 05 after a core reset with bist_start high, expected done and aborted"
   * - DR-6
     - none
     -
     - a timing fault, see below
   * - DR-7
     - none
     -
     - a timing fault, see below
   * - DR-12
     - ``privilege_ignored.patch``: lookups and fills compare start PC and ASID only, and a line that ends in a
       fetch-fault op is filled
     - ``privilege``
     - cycle 78, "slot 0 at 0000400000". The supervisor's redirect to 0x400000 hits the line filled from the user's
       faulting fetch and receives the fetch-fault op
   * - DR-13
     - ``fill_ignores_waiting_hit.patch``: a fill writes as soon as the tag port is free, whatever hit is pending
     - ``fill_order``
     - about cycle 665, on the line cache's assertion that no op-slot write goes while a hit is pending, in the
       stream between the fills of two lines in one block
   * - DR-14
     - ``bist_without_drain.patch``: the BIST controller gives the macro pins to the collars one cycle after the
       request, without waiting for ``cache_idle``
     - ``bist_traffic``
     - cycle 378, "slot 0 at 00003002a0", in the BIST started during a stream, where a line read under the collars
       reaches rename
   * - DR-31
     - ``fetch_ready_in_reset.patch``: ``fetch_ready`` comes straight from the fetch register's ready flop, without
       the gate of the core reset
     - ``core_reset``
     - cycle 50, "window at 0000300000 taken at clk edge 1 with rst_n low, where the block drops it", in the first
       window pass, with ``rst_n`` falling 0.02 of a cycle after an edge
   * - DR-32
     - ``result_copy_after_ring_reset.patch``: the ring node copies the results at every rising edge of its
       synchronized done, without ``CONTROL.bist_start``, and the controller raises done at the end of every March,
       also one whose request has fallen
     - ``ring_reset``
     - cycle 47,908, "register 02 reads 04, expected 00" after a ring reset at the end of a March, in sweep pass 2,
       with the reset 1,500 ns before the calibrated done read

Each patch up to DR-14 was first run against the whole bench (``signoff run --only lock,design,bench``), and every
cycle in the table is the same there. The DR-31 and DR-32 patches were run only in the faults check, and their
cycles are those of the same runs on the 1.0 RTL (record B3 in the Runs note). Since a run stops at its first
failure, that record also gives the single parts that show the ``fetch_ready`` rule, the ``ring_out_valid`` rule and
the other sweep passes failing there.

- DR-1. The fix has two halves, and this patch plants the fetch register's. The other half, a stream started by a
  probe in build mode, is in the DR-2 patch, which fails the cached region with a gap in ``redirects``. With this
  patch ``redirects`` passes, although the design review names it for DR-1. There the gap is the third line, which
  the stream looks up before the instruction cache has sent that window. The first six gaps of ``backpressure``
  pass as well. ``bist_traffic`` (cycle 12,497) and ``decode_random`` (cycle 6,269) fail where the next bundle
  starts past the expected PC, so ops were lost.
- DR-2. This patch also plants the build-mode probe with which DR-1 begins. It fails seven of the twelve runs,
  each first on a wrong op.
- DR-3. ``fill_order`` catches this only by the assertion. Without it, as the mutation check simulates the RTL,
  ``fill_order`` passes. A display of the hit vector in a scratch copy showed six double hits in the run, all on
  ways 0 and 4. The encoder then gives way 4, which holds the same line, so the scoreboard of ``fill_order`` does
  not see this fault. ``mixed_code``, ``redirects``, ``ring_reset`` and ``decode_random`` still fail with a wrong
  op, ``decode_random`` first at cycle 1,445 after ways 1 and 2 hit and way 3 was read.
- DR-4. The patch plants the stale word. The order of the finding, a second fill that reads the set before the
  first has written, needs a second set of fill registers and is not planted.
- DR-5. The patch plants the core's half of the finding. The ring node's copy of the results at the rising edge of
  the synchronized done is not planted.
- DR-31. The patch plants ``fetch_ready`` alone. ``ring_out_valid`` taken straight from its flop, the same fault on
  the ring, has no entry, and only the reads cut by a ring reset in ``ring_reset`` catch it.
- DR-32. The patch plants both halves of the fix, as 1.0 had them. By the plan's argument either half alone keeps
  the copy out after a ring reset, so neither has an entry of its own, and we have not run them. On the 1.0 RTL three
  of the 20 sweep passes fail, those whose March ends in the phase of the ring cycle where a ring edge meets the
  one-cycle done.
- DR-13. Without the assertion ``fill_order`` fails at cycle 690 with a wrong op at 0x380010, and seven other runs
  fail as well.
- DR-6 and DR-7 have no entry. Both faults are in timing. An adder for the next index gives the same index as the
  candidate select, and a ``fetch_ready`` formed from ``fetch_va`` in the same cycle breaks only the rule that it
  comes from flops. The bench samples every port at the clock edge, so no run can tell either naive design from
  the planned one. The design review leaves both to the placed timing report of the flow. An entry would need the
  flow to placement and the timing checks in each copy, which we have not set up.

The faults check builds the bench once on the clean copy and once for each of the ten patches, and runs the named
run in each. With ``-j 4`` on the shared machine it took 1,483 s and passed 10 of 10 items (``signoff run --only
lock,design,bench,faults`` at the commit that added the DR-31 and DR-32 entries, record B3). With eight patches at
a39a94a it took 620 s. The shared machine carried a load of about 11 during this run.

Coverage
~~~~~~~~

All twelve runs reach every line and branch of the RTL that is counted, 1,516 lines and 685 branches of the 1.1 RTL
in the check of record B3, where this note gave 1,467 and 660 for an earlier RTL. One point is
excluded, the default item of the BIST controller's state case, which no input reaches. The default item of the
OP-32 funct7 case in the decoder needs an OP-32 word with a funct7 other than 0, 0100000 and 0000001. Random illegal
32-bit words hold one about once in 40, which the runs did not always draw, so the block of streams from every parcel
starts with one.

Gate-level runs
~~~~~~~~~~~~~~~

The sign-off gate-level check ran all twelve runs on the synthesized netlist of the flow from three random starts
and from all ones, and every run passed. Building the netlist bench took about 5 minutes, and each start of the
twelve runs took about 80 s of CPU time, 155 s on the shared machine. In the whole sign-off run S3 the check passed
on the final netlist of layout R2 as well. Those runs predate the late BIST faults, the refills of regions 9 and 11
and the replacement sequence, which add about 15,000 cycles. The next whole sign-off run repeats them.

Mutation check
--------------

The sign-off mutation check draws 30 mutants over all modules and 20 in control logic. On the 1.1 RTL the bench catches
30 of the 30 and 19 of the 20, against bars of 26 and 14, and the one left is the ``expected_valid`` survivor below
(``signoff run --only lock,design,bench,coverage,mutants -j 4`` at the bench of record B3, 1,293 s for the mutants). One
more of the control draw, the way bit that steers the pseudo-LRU update inverted, was proved to change no output and
replaced. Release 1.0 had the same figures, and so had the 1.2 RTL in sign-off run S16, where the survivor was numbered
108. The draw holds two mutants of the new output gates, and both are caught. The
gate of ``ring_out_valid`` held open fails ``privilege`` at the first ring edge of the power-up reset, where the
mutation check starts the flops at random values, and the ring reset held asserted at that gate fails ``core_reset``
when a ring byte does not leave one cycle after it arrived. This note gave 29 of the 30 for an earlier draw. Two of the
four earlier survivors are now caught, the BIST background by the late faults of ``bist`` at cycle 32,007 and the
pseudo-LRU update by the replacement sequence of ``fill_order`` at cycle 28,919. The first-parcel mark of parcel 14 in
the aligner was caught only by chance of the random chains, and the streams from every parcel of ``mixed_code`` now
catch it on purpose.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - behaviour broken
     - run
     - check that fails
   * - first-parcel mark of one parcel in the aligner stuck at 0
     - ``mixed_code``
     - the stream from that parcel takes it as the second half of the parcel before
   * - forwarding of a pending valid bit into the fill set's valid register
     - ``fill_order``
     - the line filled into the last free way misses, because the fill right behind it took the same way
   * - ``bist_hold`` low in the drain cycles at the end of BIST
     - ``bist_traffic``
     - the checkerboard entry of an even set hits and sends March data as ops
   * - sret, AMO funct5 and lr decode in one lane
     - ``redirects``, ``decode_random``
     - scoreboard on random code and corner encodings
   * - valid bit of one way and set set late, never or in another set
     - ``fill_order``
     - a line of a full set misses
   * - pseudo-LRU bit of a fill
     - ``fill_order``
     - the line filled last before another fill misses
   * - pseudo-LRU update of a fill into set 14 replaced by the update of the last hit
     - ``fill_order``
     - a lookup after the two fills of the replacement sequence agrees with no choice of the reference
   * - one bit of the BIST background pair of tag macro 0 inverted
     - ``bist``
     - the fault that appears only in element 1 at an odd bit sets no fail bit, because the collar wrote and
       expected that bit's complement
   * - window freed early in stream mode
     - ``backpressure``
     - the stream over a missing line stops
   * - stream break handling in the line register
     - ``redirects``
     - a chain of breaks stops or bundles ops that are not consecutive
   * - line not ended at the end of a stream
     - ``mixed_code``
     - the line of a one-window stream misses

One mutant survives in the present draw, and a second survived an earlier one. Both change only which ops of build
mode go out together, and the interface note sets no rule for that.

- ``expected_pc`` in the line register held at 0, in the earlier draw. Every group is then taken as a stream break,
  so bundles in build mode end at group edges. The ops and PCs stay right and only fewer go out per bundle. The
  interface note requires the ops of a bundle to be consecutive and sets no bundle size and no rate for build mode, so
  the bench has no rule to check. The plan's output stage fills its six slots where it can, but that describes the
  design and is no promise at the ports.
- ``expected_valid`` in the line register set in every cycle after a redirect or reset (survivor 110 in the run above,
  the value of its ``decode_start`` branch stuck at 1). Its only effect is that the first group after a core reset is
  not taken as a stream break when its PC is 0. Nothing comes before that group, and its PC and ops are the same either
  way. The interface note says only that the first window after reset starts a stream, so we take it as equivalent at
  the ports.

Assumptions
-----------

Where the interface note leaves a point open, the bench takes the following view:

- The instruction cache stops after a window with ``fetch_fault`` and resumes only after a redirect, as it would for an
  exception.
- ``fetch_ready`` need not be high at the third edge after core reset. A window offered from that edge on must be taken
  and must start the stream.
- ``c.lui`` with ``rd`` 2 is ``c.addi16sp``. ``c.lui`` with ``rd`` 0 and a nonzero immediate is a hint and expands to
  ``lui x0``.
- While ``bist_done`` reads 0, the other ``STATUS`` bits are not checked, except after a ring reset and before the
  next request, where the whole register must read 0.
- The outcomes at the end of a March are those of the plan's sections Resets and Result copy, which the interface note
  does not give yet. After a ring reset ``STATUS`` and the fail registers keep their reset values until the next
  request. A request written again while the old March runs is answered by that March when it is high as the drain
  ends, and by a new March otherwise, and either answer is the faulty macro's result.
- A fetch-fault op has ``compressed`` at 0, so its length is 4.
- A window with ``fetch_end`` below 15 ends its stream at once, so the open line completes there and is filled under
  the rule for lines that complete while the fill engine is free. The next window or redirect is not needed.
- A segment that starts in the same block after a window with ``fetch_end`` below 15 is a new stream. Its first op
  may share a bundle with the op before it only when the two are consecutive in address, and no pair fuses across
  the break.
- A segment sent after a stream that hit is decoded only once the stream has missed. The runs therefore start
  chains in build mode, or in stream mode over lines that end inside the first segment.
- Stream mode stops only after a line that ends in a jump. After a line that ended where its stream ended it looks
  up the next parcel, and where a cached line starts there it goes on. Those ops are the program's own at the next
  address, so a replay that runs on into the segments that follow in address is allowed. The plan's "end-of-stream
  flag" could also be read as stopping there, which the interface note does not say.
- With ``test_mode`` high the reset pin drives the core domain directly, as the plan states, so the outputs stay low
  while ``rst_n`` is low whatever ``test_mode`` does.
- Where both halves of a set have an invalid way, fills alternate between the halves, as the plan states. Only fills
  into that set happen during the replacement sequence, so an alternation kept for the whole cache and one kept per
  set give the same order there.

Checks not made
---------------

- The one-hot hit vector of each lookup is inside the block. We check its effect only, by replaying lines that share
  a set and start PCs that were built twice.
- The hit rate over 1,000 cycles, for the capacity reason above.
- The 8-cycle bound for a change of ``cache_enable``. The bench waits 20 cycles after it has received the write's
  answer.
- That a March left running by a ring reset completes when no request follows. It then ends with no sign at the
  ports, and we check that the ring registers keep their reset values past its end and that the next run passes. A
  request written again 1,500 ns before the end is answered by that March, which shows that it runs on.
- Where the drain ends. The end of a March is not visible at the ports, and the calibration and the requests written
  again place it only to within about 15 ns. The passes near the end are therefore spread from 0 to 74 ns before the
  calibrated read. They also rest on the time from the release to the end being the same in every pass, which the
  bench does not measure outside the calibration.
- Any bad design that only the requests written again, or the core resets and both resets at the end of a March,
  would catch. The 1.0 RTL passes the first group, and fails the other two only on the rule on ``fetch_ready`` in
  their first pass (record B3 in the Runs note).
- Which invalid way of a half a fill takes, which the plan leaves open. The replacement reference accepts any. The
  victims of full sets are checked against the tree in sets 14 and 49 only, and elsewhere only for the rule that the
  line most recently filled or hit stays.
- How many ops go out together in build mode. The interface note requires only that the ops of a bundle are
  consecutive, and sets no rate for build mode, so a bundle that ends early at a group edge passes.
- A BIST background at other bits or in the checkerboard. The late faults cover one odd and one even bit of tag macro
  0 in the solid background, where the value is the same at every address and the window needs no exact timing.
- That a redirect at the third edge after core reset is taken. The first window would start the same stream without
  it, so the run shows only that a window offered at the same edge is dropped.
- That stream mode stops after a line ending in a jump, except in the chain that starts in stream mode. Elsewhere the
  bench allows it but does not require it.
- That a duplicate fill reaches the fill engine's compare. A duplicate dropped because the buffered line was still
  waiting looks the same at the ports, so on a correct design the duplicate cases cannot show which drop they met.
  The failures on c334539 show that both cases reach the compare there.
- The duplicate cases at a queue depth other than the default, since the bench overrides no parameter. A scratch
  copy with a depth of 16 failed both on the RTL of c334539, the whole run at cycle 33,039 and each case alone at
  the same cycle as at a depth of 8, and passed all twelve runs with the duplicate fill dropped whole.
- A wrongly written duplicate that loses ASID 402's line in the full set. The lookups cover it, but the RTL of c334539
  chose ASID 400's way as the victim, so only the wrong-op form was seen to fail.
- Scan, clock-domain crossings and the timing of ``fetch_ready`` from flops, which other checks cover.
