Design review of libreville-uoc
===============================

We worked concrete cases through the plan against its requirements and recomputed its budgets, and each fault below was shown
on a case, with its fix now in the plan. DR-12 to DR-14 were found later by reading the plan and went through the same steps. DR-15 to DR-30 come from
working cases through the new hit read and accept of the plan alone, without the RTL, at depths 8 and 16. DR-31 and DR-32
are the two faults of release 1.0 that release 1.1 mends, and DR-33 to DR-36 come from working the resets of the ends of
a March, and the windows at the ports, through the plan's change alone, again without the RTL. DR-37 is the fault of
release 1.1 that release 1.2 mends.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - DR-1
     - Straight code, one eight-op line per window. A redirect to W0 misses, and a build-mode probe of W1's start hits three
       edges later, when W1 to W3 have left the instruction cache. The block streams L1 and misses on L2, whose fill was
       dropped. W2 is gone, so the block hangs or loses 16 instructions.
     - serious
     - Stream mode starts only from a redirect whose lookup hits. The fetch register holds the window that the stream has not
       passed, so a stream miss always finds its window.
     - ``test=redirects`` (a cached region whose third line is not cached, every op once and in order),
       ``test=backpressure`` (a stream over a missing line, which catches the planted fault), ``murphi/pipeline.m``
   * - DR-2
     - In the same probe window, ops after the line end reach rename before the hit is known, and the cached line then sends
       them again.
     - serious
     - Line-end probes are removed, and build mode never switches to stream mode by itself.
     - ``test=redirects`` scoreboard, ``murphi/messages.m`` order check
   * - DR-3
     - Line P is in way 2, and a second fill of P goes to victim way 5. The next lookup of P raises hits 2 and 5, the encoder
       gives way 7, and that line goes to rename.
     - serious
     - The fill compares its start PC, ASID and privilege with all eight ways and the buffered line, and is dropped on a
       match.
     - one-hot hit assertion in the tag lookup, ``test=fill_order`` (redirect to a line whose fill is buffered, then a
       replay), ``murphi/pipeline.m``
   * - DR-4
     - Fills A and B of set S both read tag macro 0 before A writes. Stream lookups then hold the macro, and B writes its
       stale word, which puts way 1's old tag back over A's ops while way 1 stays valid.
     - serious
     - One fill engine handles one line at a time, and the next fill reads only after the previous one has written.
     - ``test=fill_order`` (two lines starting in one 32-byte block, a redirect between a fill's read and write),
       ``murphi/pipeline.m``
   * - DR-5
     - A core reset at cycle 3,000 of a BIST run clears the acknowledge while the ring holds the request, so the core runs
       again or waits for the request to fall. A ring read can also sample fail bits while the reset clears them.
     - serious
     - Out of reset the core answers a request that it finds high with done and ``bist_aborted`` without running. The ring
       node copies the results at the rising edge of the synchronized done and serves reads from the copy.
     - ``test=core_reset``, ``test=ring_reset``
   * - DR-6
     - With an adder for the next index, the tag loop needs about 940 ps in LVT at SS against about 665 ps of room
       (1,066.67 - 32 - 30 - 55 - 252 = 698 ps, less the 5% derate), and is still about 108 ps over in SLVT.
     - serious
     - Each tag entry stores the next start parcel and a set increment of 0, 1 or 2. The candidates set, set+1 and set+2
       are formed in parallel with the read, and the one-hot hit picks one in a single AND-OR, about 570 ps (estimate).
     - placed timing report of the flow, with the tag loop reported alone against 30 ps at both macro pins
   * - DR-7
     - A ``fetch_ready`` computed from ``fetch_va`` in the same cycle is a west-to-west path with
       1,066.67 - 32 - 430 - 430 = 175 ps, and a 34-bit magnitude compare takes over 300 ps in SLVT.
     - serious
     - ``fetch_ready`` comes from flops. The held window is tested against the stream's block and freed a cycle later.
     - placed timing report (no path from a west input to ``fetch_ready``), ``test=workload`` (a stream long enough to
       free and drop windows)
   * - DR-8
     - With 14,348 um2 of macros and 7,500 um2 of cells, 52% needs 42,015 um2, which at 2:1 is 290 x 145 um. The first
       outline of 295 x 148 um is at 50.0%.
     - minor
     - The outline is computed from the synthesized cell area at 52%, near 290 x 145 um.
     - floorplan check script in CI
   * - DR-9
     - The named registers come to about 7,000 flops, and to 7,900 with two buffered fill lines and a queue of 16, past the
       7,600 that eight chains of 950 allow.
     - minor
     - One buffered line, and a flop budget itemized at a queue depth of 16.
     - flop count at the first synthesis
   * - DR-10
     - Compressed code ends an eight-op line every 1.5 cycles. A probe and a fill need four tag accesses a line, 1.33 per
       macro per cycle, more than the single-ported tag macros give.
     - minor
     - The probes are gone with DR-1. A fill takes two tag cycles, so up to a third of fills drop at the peak rate, which
       costs later misses and never a wrong op. Victims alternate between the tag macros. No further fix.
     - ``FIGURE fill_drop_pct`` printed by ``test=decode_random``
   * - DR-11
     - ``redirect_valid`` arrives 580 ps into the cycle and ``uop_valid`` must leave 480 ps before its end, which leaves
       -25 ps before any logic, so ``uop_valid`` cannot fall in the cycle of the redirect.
     - minor
     - ``uop_valid`` falls in the cycle after the edge that samples the redirect, and rename discards a bundle transferred at
       that edge. The interface note states this.
     - ``test=redirects`` (a redirect while ``uop_ready`` is high and a bundle is valid)
   * - DR-12
     - The line cache ignores privilege. A user jump to a supervisor-only address K faults, and the fault op is filled under
       K and the ASID. The trap handler at K then hits and replays the fault forever. In the other direction the kernel's
       line at K is replayed to user code.
     - serious
     - ``fetch_priv`` and ``redirect_priv`` ports, privilege in the tag entry and in the compare, and no line that holds a
       fetch-fault op is ever filled.
     - ``test=privilege``, ``murphi/pipeline.m``, ``murphi/messages.m`` data check
   * - DR-13
     - A hit on way 3 has been accepted but cannot read its line while ``uop_ready`` is low. A waiting fill picks way 3 as
       its victim and writes, and the hit then reads the new line's ops under the old start PC.
     - serious
     - The fill writes its tag word and its ops at one edge, and only when no accepted hit still waits to read its line.
     - ``test=fill_order`` (a fill waiting while a hit waits for ``uop_ready``), ``test=backpressure``,
       ``murphi/pipeline.m``
   * - DR-14
     - BIST started during a stream gives the macro pins to the collars while accepted hits still read their lines, so March
       data reaches rename as ops.
     - serious
     - On a BIST request lookups miss first, accepted hits drain, and only then do the collars switch. The build path
       delivers throughout.
     - ``test=bist_traffic``, ``murphi/messages.m`` ownership check, ``murphi/pipeline.m``

   * - DR-15
     - A fill waits for a victim way that holds the last line of a stream. That line is offered, accepted and dropped at
       the edge where the fill, seeing no hit in the hit queue, writes. The re-read then returns the fill's ops under the
       old line's count and PC.
     - serious
     - A pending hit lasts from its lookup's compare until the line register takes its line, and the line on offer, the
       dropped flag and the back register all count. The fill writes only when none is pending, decided from flops (plan,
       Hit read and accept).
     - ``test=stall_sweep`` (fill passes); RTL assertion that no op-slot write goes while a hit is pending; ``murphi/pipeline.m``
   * - DR-16
     - A redirect reaches a line that ends in a JUMP and is the victim of a waiting fill. The fill sees no hit queued in
       the compare cycle and writes at the next edge, while the hit enters the hit queue, so the line's ops are the fill's.
     - serious
     - The lookup in its compare cycle counts as a pending hit, so the fill never writes at the edge after a lookup.
     - ``test=fill_order``, ``murphi/pipeline.m``
   * - DR-17
     - ``cache_idle`` reads true while the last accepted line waits to be taken. The line is dropped at the edge where the
       collars switch, and its re-read meets March data.
     - serious
     - ``cache_idle`` waits until no hit is pending, the dropped line and the back register included, so a BIST start waits
       for rename as well.
     - ``test=stall_sweep`` (BIST passes over a four-line stream) and ``test=bist_traffic``, which both fail on
       ``stall_sweep_bist_during_drop.patch``; ``murphi/pipeline.m``
   * - DR-18
     - A redirect or flush registered at the edge of a drop, or one edge before or after it, leaves the re-read or the back
       register to send an old-stream line after the redirect.
     - serious
     - The registered redirect clears the hit queue, read stage, dropped flag, back register, line register and queue at
       the next edge, over any load at that edge.
     - ``test=stall_sweep`` (redirect and flush passes); ``test=redirects`` seeds 1 to 30 at depths 8 and 16 (``make check-depths-seeds``).
       ``murphi/pipeline.m`` clears at the edge that samples the redirect, one edge early, so it does not cover this.
   * - DR-19
     - The previous register loads from the last entry popped from the hit queue or the back register. In a stall of three
       cycles it then holds the line read after the dropped one, so one line is lost and the next is sent twice.
     - serious
     - The read register holds the address of every read. The previous register loads from it at each accept, and a line
       that is not accepted is read again from it. The select order is previous, read, back, hit queue.
     - ``test=stall_sweep`` (long stall pass); RTL assertions that drops never come at two edges in a row and that the back register is
       never loaded while full; ``murphi/pipeline.m``
   * - DR-20
     - A stream misses while a dropped line or the back register still waits, and a build group enters the queue ahead of
       those ops.
     - serious
     - The build path offers a group only when no hit is pending and no lookup is held.
     - ``test=backpressure`` and ``test=stall_sweep`` (miss passes with rename held past the first build group), which
       both fail on ``stall_sweep_build_ahead_of_drop.patch``, on the line register's assertion and without assertions.
       ``murphi/pipeline.m`` checks that no hit is pending when the stream misses, but does not model build groups
   * - DR-21
     - A room rule for lookups that counts on a pop every cycle overflows the three-entry hit queue once a drop stops the
       pops for two cycles.
     - minor
     - A lookup issues only while the hit queue and the lookup in flight hold at most two, with no pop counted. The back
       register lies outside the three.
     - RTL assertion that the hit queue never overflows, in every bench run with ``uop_ready`` drawn at random
   * - DR-22
     - The plan does not say whether an empty output register loads. If it loads only with ``uop_ready`` high, a rename
       that raises ready after valid never gets a bundle.
     - minor
     - The output register loads when it holds no valid op or when ``uop_ready`` is high, and the accept, the take and the
       queue's read pointer use that one signal.
     - ``hit_latency_cycles`` of 5 in ``test=workload``; RTL assertion that an accept with an empty output register is
       always a take
   * - DR-23
     - The accept uses a stream break without a definition, and the take is safe only if the accept's count of leaving ops
       is exact.
     - minor
     - A stream break marks a build group whose PC does not follow the op before it. The accept then counts one leaving op,
       which is safe. Without a break the count is exact.
     - RTL assertions that an accepted line is fully consumed by a loading bundle, and that the accept is exact without a
       break; ``test=mixed_code``
   * - DR-24
     - A re-read line has no start PC of its own, so a PC counted per line would fall out of step at a drop.
     - minor
     - None needed. Cache lines continue the stream, and the output stage counts the PC on by each op that leaves, which a
       drop does not change.
     - ``test=stall_sweep`` and ``test=redirects``, which compare each op's PC
   * - DR-25
     - The plan does not give the rule for ``group_ready``. The on-load rule would overflow the queue on a stall, since a
       group cannot be read again.
     - minor
     - Groups keep the held-bundle rule and wait for the hit path to empty. The build path is slower at depth 8, and
       ``fill_drop_pct`` is 29.76% against 31.25% at 12.
     - queue overflow assertion in ``test=mixed_code`` and ``test=backpressure``
   * - DR-26
     - The plan does not say how a fill and a lookup touch the pseudo-LRU bits of one set at one edge, or whether the fill
       touches its victim.
     - minor
     - The fill touches its victim when it reads the set. At the same edge in the same set the fill's touch wins and the
       lookup's is lost, which changes only the next victim and never an op.
     - none, since the choice of victim affects only the hit rate
   * - DR-27
     - The plan gives no budget for ``uop_ready`` into the line register's load enable, or for the accept and the new
       selects ahead of the op-slot address.
     - minor
     - Two rows in Other paths at the macro pins.
     - placed and routed timing of the flow, and the SRAM pin check
   * - DR-28
     - The flop table leaves out the hit queue and the read stage registers.
     - minor
     - About 80 flops added to the table, 6,960 in all.
     - the flop count at placement, 7,138 at depth 8 (run R6)
   * - DR-29
     - The Queue section says the lookups behind a waiting line read again, and gives 12 as the default depth in one place
       and 8 in another. The back register reads as if it kept data.
     - minor
     - The text now says that hits wait in the hit queue, that the default depth is 8, and that the back register holds an
       address.
     - none
   * - DR-30
     - A drop costs rename a short bundle, not only one cycle of the line register, so with ``uop_ready`` drawn at random
       the rate falls below six a ready cycle at depth 8.
     - minor
     - None. The target is set with rename ready. The plan now says so.
     - not measured
   * - DR-31
     - ``rst_n`` falls between two edges while the instruction cache offers a window. ``fetch_ready`` came from a flop with a
       synchronous reset and still read 1 at the first edge, where the core was already in reset, so the window counted as
       taken and the block dropped it (release 1.0).
     - serious
     - ``fetch_ready`` is gated with the synchronizer's ``reset`` and reads 0 from the moment the pin falls, as
       ``uop_valid`` did. ``ring_out_valid`` is gated with ``ring_reset`` the same way.
     - ``test=core_reset`` (a window offered at the first edge after the fall at several offsets, and the core-reset rule at
       every edge with ``rst_n`` low), with a fault entry that puts the 1.0 port back
   * - DR-32
     - A ring reset during a March clears ``CONTROL.bist_start``. The March ends with a done of one core cycle, which the
       node catches about one time in five, so ``STATUS`` and the fail registers read a result with no request made since
       the reset (release 1.0).
     - serious
     - The controller raises done only under its request, and the node copies only while ``CONTROL.bist_start`` reads 1
       (plan, Result copy).
     - ``test=ring_reset`` (a ring reset swept over the end of a March, each followed by reads of ``STATUS`` and the fail
       registers), with a fault entry that puts both 1.0 conditions back
   * - DR-33
     - The gated outputs of DR-31 fall with the reset pin, not at a clock edge. A neighbour that samples ``fetch_ready`` or
       ``uop_valid`` near the edge where ``rst_n`` falls can go metastable, or take a part of ``uop_valid`` that is not a
       prefix. ``ring_out_valid`` has the same window at the next node.
     - moderate
     - None in the design. The west and east neighbours share the core reset and the ring nodes share the ring reset, so each
       receiver is itself in reset at that edge. The interface and hand-off notes say so.
     - not tested, since only a gate-level simulation with delays shows the window
   * - DR-34
     - A core reset after ``STATUS.bist_done`` has read 1 makes the controller answer the request again with an aborted
       done. Its copy replaces the run's results, so fail registers read after the first ``STATUS`` read can be the aborted
       answer's zeros. A ring reset between the reads returns them to 0 in the same way.
     - moderate
     - The interface note tells the master to read ``STATUS`` again after the fail registers. The BIST sequence that the
       bench and the hand-off note follow does not make that read yet. Open.
     - not tested
   * - DR-35
     - A core reset between the node's first sample of done and its copy clears the results before the copy, so the copy
       takes cleared results.
     - serious if shown as a result
     - None needed. ``STATUS.bist_done`` reads 1 only after three confirmation edges, and the core reset pulls done low
       first, so that copy never reads as a finished run. The plan now describes the confirmation.
     - ``test=core_reset``, a core reset during BIST, and DR-5's fault entry
   * - DR-36
     - The plan left out where ``STATUS.bist_done`` comes from, gave the cache-enable delay as four edges where a metastable
       first flop makes it five, gave 5.33 ns for done's fall without its own crossing back, and did not say how the new
       reset paths are timed in shift, where the constraints hold both resets high.
     - minor
     - The plan's Outputs in reset, Result copy and BIST and cache enable sections now give each.
     - none
   * - DR-37
     - A fill whose compare finds a duplicate still wrote its eight ops into the victim way, because the op-slot write
       followed only flops. Where the victim was the matching way, the way kept the other version's tag, count and next
       start, so a replay of a line cut after one op returned zero ops in slots 1 to 7. Elsewhere the victim's valid bit
       was cleared and a valid line was lost (release 1.1).
     - serious
     - A duplicate writes neither tag nor ops. The ops are written one edge after the tag, from a staging register, so
       the compare stays off the sixteen op-slot write enables (plan, Fill).
     - ``test=fill_order`` (a full set whose duplicate has the matching way as its victim, and a set of eight lines whose
       duplicate has another way as its victim), with a fault entry that lets a duplicate write its ops, and
       ``murphi/pipeline.m`` with its case of the same fault

The bench runs are named by their plusarg, and ``make model`` runs the two Murphi models outside CI. ``test=mixed_code``,
``test=bist`` and ``test=flush`` cover rules of the plan that no finding changed.
