Models of libreville-uoc
========================

The line cache decides which ops reach rename after a redirect. Its rules for fills, lookups, redirects, flushes and the BIST
handover are the ordering and replay rules of the block, so we check them with two Murphi models before and beside the RTL.
The message model holds the units of the block and the messages between them. The pipeline model holds the lookup and fill
pipeline cycle by cycle with all its tables. A third model, in Python, gives the rate of the hit path's queue.

Both Murphi models work at one set, two ways and two lines, the smallest size at which requests collide.

- Two lines are needed for a fill to meet a hit or a lookup of another line.
- Two ways are needed for a fill's victim to differ from the way that hits, and for a merged tag word to hold an entry other
  than the one written (design review DR-4).
- One set is enough, because fills, hits and flushes meet only within a set.

The pipeline model also runs at four and at five lines, because the line register drops a line only behind two others of
its stream.

Running the models
------------------

The models are run outside CI. The checker is Rumur 2025.02.02 from the Debian package ``rumur`` (``apt-get install -y
rumur``). Its generated C is compiled with ``-O2 -mcx16`` and the verifiers use two threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make model``
     - builds both models and the deep and stream pipeline runs into ``build/murphi/`` and runs them. It fails when a model
       cannot be built, or when a verifier finds an error, leaves a cover unmet, does not print its verdict, or runs past
       600 s.
   * - ``make model-faults``
     - runs every case in ``tests/cases/murphi/``. Each case is a patch to a model that puts one rule in its naive form, and it fails unless
       each case gives a counterexample of the kind listed for it.
   * - ``python3 model/queue_rate.py --check``
     - prints the queue rate table and compares it with the plan's figures

Idle fields are undefined (Murphi's ``undefine``) wherever a register holds nothing, so that states differing only in dead
values are one state. Redirects, BIST requests and core resets are bounded. A stuck state can then also be reached with no
event left that could clear it, and the deadlock checks see it there.

Message model
-------------

The message model is ``murphi/messages.m``. Each unit is a state machine, and each message is one step of the checker, in any
order that the units' states allow. A message that a unit's state does not expect is an error.

The program is a straight stream of six ops at positions 0 to 5 in three windows of two ops. Lines start at op 0 and op 3,
hold up to three ops, and op 5 is a jump. A line therefore ends inside a window, which is the case where a stream miss needs
the window that the fetch register still holds. Redirects go to either line start, in either of two ASIDs and either of
two privileges, with or without a flush.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - unit
     - state
     - messages
   * - branch unit
     - redirects left
     - sends a redirect, with or without a flush
   * - instruction cache
     - next window, ASID and privilege
     - sends the windows in order from the target's window
   * - fetch register
     - held window
     - takes a window when empty. Frees it when decoded, or in stream mode once it lies wholly before the stream PC
   * - build path
     - decode PC, open line
     - decodes a window into a group for the queue, and offers each completed line to the fill engine
   * - hit path
     - mode (idle, lookup, stream, build, stopped), stream PC, pending lookup, up to two accepted hits
     - sends lookups, takes the hit or miss, reads the line of the oldest accepted hit
   * - line cache
     - tag word, valid bits, ops of each way, the way used last
     - answers lookups, fill reads and writes, and line reads
   * - fill engine
     - buffered line, merged word, victim
     - reads the set, drops a duplicate, writes the victim way
   * - BIST controller and ring
     - controller state, request, done, aborted, runs for the request
     - BIST start as a level, hold, take the macros, done, release
   * - rename
     - next expected op, ASID and privilege
     - takes ops in queue order

Ops are checked where they enter the queue. The queue is in order, so the order that rename sees is the order of entry, and
any stall of ``uop_ready`` shows up as a later step of the line read.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - check
     - holds that
   * - ownership
     - BIST takes the macros only when no accepted hit waits to read its line and no fill holds a merged word. No line read,
       fill read or fill write reaches a macro that BIST owns.
   * - data
     - A hit returns the ops of the line with its exact start PC, ASID and privilege, decoded after the last flush. At most
       one way of the set hits.
   * - order
     - Every op of a stream reaches rename once and in order. The build path never gets a window past its decode PC. BIST
       runs at most once a request, and its done comes with a run or with the aborted bit.
   * - deadlock
     - From every state a state can be reached where the stream is delivered, the fill engine is empty and BIST is off with
       the ring idle (a Rumur liveness property).

In this model every tag access is one step, so one owner of a tag port a cycle holds by construction. The pipeline model
checks it cycle by cycle.

Pipeline model
--------------

The pipeline model is ``murphi/pipeline.m``. One firing of its cycle rule is one cycle and the edge that ends it. The inputs
sampled at the edge are chosen freely: a redirect to any line with or without a flush, a completed line offered by the build
path, ``uop_ready``, and the level of the BIST request. The build path is not modeled beyond the lines it offers. The line
register, the queue and the output register are modeled by their op counts at a ``QUEUE_DEPTH`` of 8, with lines of one to
eight ops and bundles of up to six.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - register
     - design
     - stage
   * - ``start``
     - redirect target registered at edge 0
     - cycle 0, tag address
   * - ``tag_out``
     - tag macro read data, undefined when not read
     - cycle 1
   * - ``compare``
     - lookup comparing its tag word
     - cycle 1
   * - ``access``
     - set and hit way at the head of the hit queue
     - cycle 2, data address
   * - ``data_out``
     - op-slot read data, undefined when not read
     - cycle 3
   * - ``transfer``
     - read register, the hit whose line is on the bank mux and offered to the line register
     - cycle 3
   * - ``dropped``
     - ``read_drop`` registered by the cache
     - read stage
   * - ``previous``
     - set and way of the dropped line, undefined when ``dropped`` is clear
     - read stage
   * - ``back``
     - the line read after the dropped one
     - read stage
   * - ``held``
     - ops in the line register and the queue together, the line register's ``held_ops``
     - cycle 4 and queue
   * - ``output_valid``
     - the output register holds a bundle (``uop_valid[0]``)
     - output stage
   * - ``tag``, ``valid``, ``data``
     - tag word of the set, valid bits, op slots of each way. The victim's valid bit and op slots are undefined from its
       tag write to its op write.
     - macros and flops
   * - ``recent``
     - the way used last, the replacement state of a two-way set
     - flops
   * - ``buffer``, ``fill_state``
     - buffered line and fill engine state (idle, waiting, reading, merged)
     - fill engine
   * - ``fill_victim``, ``fill_word``
     - victim and fill write register
     - fill engine
   * - ``staged``
     - staging register, the line and way whose ops go to the op slots at the next edge (``data_owed``, ``write_ops``,
       ``data_way``), undefined when no op write is owed
     - fill engine
   * - ``valid_pending``
     - the owed op write sets its way's valid bit
     - line cache
   * - ``flushed``
     - a flush was sampled at the last edge
     - fill engine
   * - ``bist``, ``bist_request``
     - controller state (off, hold, run, done) and the synchronized request
     - BIST controller
   * - ``expected``
     - the next line that the line register must take
     - checker
   * - ``missed``
     - the line at which the stream's lookups missed
     - checker
   * - ``counting``
     - the line register took a line at the last edge, and its op count is still to be chosen
     - checker

In each cycle the model forms every macro address and enable from registers, because ``redirect_valid`` and ``uop_ready`` come
too late in the cycle. It then applies the edge.

- A lookup in cycle 1 compares the tag word with its key under the valid bits. A hit is accepted into cycle 2 when cycle 2
  is free at the edge. The next lookup, formed from the hit entry, reads at the same edge. A hit that cannot be accepted reads
  its tag word again.
- The line register accepts the line of cycle 3, from registers, when ``held`` is at most 8 + 6. Without stream breaks a
  bundle takes min(6, ``held``) ops, so this is the plan's test that what the line register and the queue hold, less the
  bundle, fits in the queue.
- The output register loads when it is empty or when ``uop_ready`` is high. At that edge the line register takes an accepted
  line if the output register loads or if ``held`` is at most 8. Otherwise the line is dropped, and the line register and the
  queue keep what they hold.
- At each edge the bundle leaves, the queue takes what is left up to eight ops, and the line register keeps the rest. A line
  taken replaces what the line register keeps. Its op count, one to eight, is chosen by a second rule right after the edge.
- A line that is not accepted reads its way again at once. When the line is accepted, or cycle 3 is empty, the read stage
  advances. It reads the back register if that holds a line, and otherwise the hit in cycle 2, which frees cycle 2.
- In the cycle after a drop the line register is offered no line. The read stage reads the dropped line again from
  ``previous`` and moves the line that the macros show, read at the edge of the drop, into ``back``.
- The fill engine reads the set at an edge that no lookup uses. In the next cycle it compares the line with both ways and
  drops it on a match, and a dropped duplicate writes nothing. Otherwise it merges the entry into the victim's word and
  writes the tag word at that edge, or later from the fill write register. The tag write goes only at an edge that no
  lookup uses and while no hit is pending, which means a lookup in cycles 1 to 3, a dropped line or a line in the back
  register.
- At the tag write the staging register takes the line and the victim way. At the next edge the line's ops go to the
  victim way and its valid bit is set. The hold cancels this op write with its valid bit. A flush at the tag write cancels
  only the valid bit, and the ops still reach the way, which stays invalid.
- The engine takes a new line when idle, at the edge of its tag write, or when its line is dropped. The next fill can
  therefore read the set at the edge of the op write.
- The victim is an invalid way, or else the way not used last. Accepted hits and fills update the replacement state.
- A redirect empties cycles 0 to 3, the dropped flag, the back register, the line register, the queue and the output
  register, and registers its target. With a flush it also clears the valid bits, cancels the buffered line and the fill, and
  marks every held line as decoded before the flush.
- The BIST request raises the hold at the next edge. The hold makes lookups miss, cancels the buffered line, the fill and
  an owed op write, and keeps the valid bits clear. The controller takes the macros when cycles 2 and 3 are empty, no line
  is dropped or waits in the back register, and the engine is idle with no op write owed. It tests for one cycle and
  releases the hold once the request falls.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - check
     - holds that
   * - ownership
     - At each edge at most one of the lookup, the fill read, the fill's tag write and BIST uses the tag macro port, and at
       most one of the line reads (cycle 2, the line read again at once, the back register and the dropped line), the fill's
       op write and BIST uses the op-slot port. The fill never writes its tag word while a hit waits in cycle 2 or 3, is
       dropped or waits in the back register (design review DR-13 and DR-15). BIST never owns the macros while any of these
       holds a hit (DR-14 and DR-17).
   * - data
     - At most one way hits (design review DR-3). The line taken by the line register is the line of the hit's exact key,
       read by a macro, and decoded after the last flush. No decision reads the victim's valid bit between its tag write
       and its op write.
   * - order
     - Lines reach the line register in stream order from the redirect target, each once, and none after the line that ends
       the stream. The line register takes a line only at an edge where everything it holds leaves into the bundle and the
       queue. Once no hit is pending, the stream's lookups have missed at the line that the line register expects next, so
       the hit path lost no line on the way.
   * - deadlock
     - From every state a state can be reached where the hit path, the read stage, the line register, the queue and the
       output register are empty, the fill engine is idle with no op write owed, and BIST is off.

The model counts ops and does not name them. The queue and the output stage keep ops in order by construction, so an op can
be lost or repeated only where the line register takes a line over ops it still holds, takes a line twice, or takes one out
of turn. The order check covers all three, and with it every op reaches rename once and in lookup order. The order of ops
inside the queue and the output stage is left to the bench, which compares every op that reaches rename.

``held`` is the sum that the line register keeps in ``held_ops``, and the accept, the take and the bundle depend on nothing
else. The queue holds min(``held``, 8) ops, except right after a take, when the new line's ops are all in the line register.
No decision needs that split, so the model does not keep it.

A drop needs two lines of the stream before it. The first line is taken by an empty line register, and no bundle loads at
that edge. The second is taken as the first bundle loads, which leaves up to ten ops held behind a full output register. Only
the third line can then meet a stall with more than eight ops held. A dropped line has a line behind it in the back register
only in a stream of four, and the back register holds a line while cycle 2 holds the next only in a stream of five. The
runs therefore reach different cases.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - run
     - size
     - reaches
   * - small
     - two ways, two lines, both privileges, three redirects, one BIST request
     - the accept and the take while rename stalls at random, but no drop
   * - deep
     - four ways, four lines, one privilege, two redirects, one BIST request
     - drops, the back register, a redirect at the edge of a drop and in the cycle after it, a fill and a BIST start that
       wait for a dropped line, a take while rename stalls
   * - stream
     - five ways, five lines, one privilege, one redirect, no BIST request
     - a hit in cycle 2 that waits behind the back register

Cover statements in the model name each of these cases, and Rumur fails a run that never meets a cover. A cover that a run
is too small for, or that needs a second redirect or a BIST request that the run does not have, is met by its size term.
Without those terms the small run fails with the eight covers of drops and of a take while rename stalls unmet (308,622
states, 8 errors). ``make model`` makes the deep and stream runs from ``murphi/pipeline.m`` by changing only the sizes. The
small run never fills cycles 1 to 3 and the line register at once, and the deep run is the least that does.

Four more covers name the cases of the fill's op write.

- The next fill reads the set at the edge of an op write.
- A lookup reads the tag word of a line whose ops are written at the same edge.
- A flush at the tag write leaves the ops without their valid bit.
- The hold cancels an op write.

Every run meets the first three, and the stream run, which has no BIST request, meets the last by its size term. With the
ops written at the tag edge, as in release 1.1, the small run has the 242,594 states of the model before the staging
register and leaves all four unmet.

Results
-------

All runs were made with ``make model`` with two threads, on the model as committed with this table. The state and rule
counts do not depend on the thread count. The times are wall-clock times on a shared machine and vary by a fifth or so from
run to run.

.. list-table::
   :header-rows: 1
   :widths: 16 44 13 14 13

   * - run
     - size
     - states
     - rules fired
     - time
   * - messages
     - 1 set, 2 ways, 2 line starts, 6 ops, 2 ASIDs, 2 privileges, 3 redirects, 1 BIST request, 1 core reset
     - 1,274,838
     - 4,588,827
     - 12 s
   * - pipeline
     - 1 set, 2 ways, 2 lines, 1 ASID, 2 privileges, 3 redirects, 1 BIST request
     - 308,622
     - 8,439,813
     - 84 s
   * - pipeline, deep
     - 1 set, 4 ways, 4 lines, 1 ASID, 1 privilege, 2 redirects, 1 BIST request
     - 2,590,642
     - 32,111,107
     - 438 s
   * - pipeline, stream
     - 1 set, 5 ways, 5 lines, 1 ASID, 1 privilege, 1 redirect, no BIST request
     - 1,175,218
     - 5,632,285
     - 136 s

Every pipeline run has a queue depth of 8, lines of one to eight ops and bundles of up to six. No run found an error, and
every cover was met. The rules fired include the rule that chooses a line's op count.

Most of a pipeline run's time goes to Rumur's proof of the deadlock property, which runs on one thread after the search.
The deep run searched for 163 s and spent the remaining 275 s on that proof. The time-out of each run is 600 s, and the
deep run stays 162 s inside it, more than the fifth by which times vary.

- The deep run was cut down to stay inside the time-out before the early accept. With one privilege and three redirects it
  explored 2,584,828 states in 700 s without an error, and with both privileges and three redirects it had passed 13.4
  million states after 25 minutes when we stopped it. It therefore checks one privilege and two redirects, and the privilege
  compare is left to the small run.
- The stream run with one BIST request explored 4,425,875 states without an error in 532 s, 344 s of them in the liveness
  proof, too near the time-out to keep. It therefore has no BIST request, and a BIST start that waits for a dropped line is
  left to the deep run.

The op write one edge after the tag write adds a cycle after every tag write, in which the line waits in the staging
register. Kept as the design holds them, the victim's valid bit and old ops split that cycle's states by values that no
decision reads. Undefining them removes between half and three quarters of the states that the staging register added, and
every run ends a quarter or so above its count before the change. The table gives the three pipeline runs as they were
before the staging register, with it and the dead values kept, and as committed, each made with ``make model`` on the same
shared machine.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - run
     - ops at the tag write
     - staged, dead values kept
     - staged, dead values undefined
   * - pipeline
     - 242,594 states, 70 s
     - 485,946 states, 110 s
     - 308,622 states, 84 s
   * - pipeline, deep
     - 2,068,461 states, 346 s
     - 3,264,065 states, 481 s
     - 2,590,642 states, 438 s
   * - pipeline, stream
     - 904,835 states, 100 s
     - 1,458,532 states, 174 s
     - 1,175,218 states, 136 s

``make model-faults`` runs the 26 cases in 96 s with four compile jobs (``make -j4``). Every case gives its counterexample
within a minute. ``pipeline_stale_merge`` is the slowest, at 28 s to 52 s over our runs.

Counterexamples on the naive rules
----------------------------------

Each case below is a copy of a model with one rule in its naive form, marked ``FAULT`` at the change. The bench runs in the
last column are the ones whose stimulus meets the same case. The five cases of the drop also set the sizes at which it
happens: three ways and three lines, four lines for the fill that waits, and five ways and five lines for the back register,
each with one privilege and one redirect.

.. list-table::
   :header-rows: 1
   :widths: 25 27 30 18

   * - case
     - naive rule
     - counterexample
     - bench run
   * - ``messages_probe_switch``
     - a line end in build mode looks up the next start and streams on a hit (DR-1, DR-2)
     - op 3 reaches rename in the decoded group and again in the cached line that starts there (order)
     - ``test=redirects``
   * - ``messages_window_release``
     - the fetch register frees a window once the stream PC has entered it
     - a lookup of op 3 misses after the window holding op 3 was freed, and the build path gets the next window (order)
     - ``test=redirects``
   * - ``messages_queue_order``
     - the queue takes a decoded group while a line of the hit path is in flight
     - a stream misses at op 3, and op 3 is decoded and delivered before the accepted line of ops 0 to 2 is read (order)
     - ``test=redirects``, ``test=backpressure``
   * - ``messages_bist_early``
     - BIST takes the macros on the request (DR-14)
     - BIST owns the macros while an accepted hit waits (ownership)
     - ``test=bist_traffic``
   * - ``messages_flush_keeps_fill``
     - the flush clears the valid bits only
     - a line decoded before the flush is written after it, and the flushing redirect's own lookup hits it (data)
     - ``test=flush``
   * - ``messages_privilege``
     - the tag compare leaves out the privilege (DR-12)
     - a redirect hits the line of the same start PC and ASID filled for the other privilege (data)
     - ``test=privilege``
   * - ``messages_reset_reruns``
     - out of reset the controller takes a request found high as new (DR-5)
     - a core reset in mid-run, and BIST runs again for the same request (order)
     - ``test=core_reset``
   * - ``messages_reset_hangs``
     - out of reset the controller waits for a request found high to fall (DR-5)
     - the ring waits for a done that never comes (deadlock)
     - ``test=core_reset``
   * - ``pipeline_duplicate_fill``
     - the fill does not compare its line with the ways it read (DR-3)
     - the build path offers a line that is already cached, the fill writes it to the other way, and a lookup hits both
       ways (data)
     - ``test=fill_order``
   * - ``pipeline_duplicate_writes_ops``
     - a duplicate still writes its ops into the victim way one edge after its compare, and leaves the way's valid bit
       (DR-37)
     - the set holds line 0 of both privileges, the user line is offered again, and its ops go into the way of the
       supervisor line, whose next lookup returns them (data)
     - ``test=fill_order``
   * - ``pipeline_ops_from_buffer``
     - the op write takes the ops from the line registers, not from a staging register
     - the engine takes line 1 at the tag write of line 0, and a lookup of line 0 returns line 1's ops (data)
     - ``test=fill_order``
   * - ``pipeline_pending_from_flop``
     - the tag write waits for the hits that were pending in the last cycle, from a flop
     - a lookup that has just read the tag port hits in cycle 1, is accepted at the edge of the tag write and reads its way
       at the edge of the op write (ownership)
     - ``test=fill_order``
   * - ``pipeline_stale_merge``
     - a second buffered line reads the set while the first waits to write (DR-4)
     - the second line writes its stale word and puts a way's old tag back over the first line's ops, and a hit returns them
       (data)
     - ``test=fill_order``
   * - ``pipeline_fill_ignores_waiting_hit``
     - the fill writes whenever no lookup uses the tag port (DR-13)
     - the fill writes while the line of an accepted hit is on offer to the line register (ownership)
     - ``test=fill_order``, ``test=backpressure``
   * - ``pipeline_fill_ignores_compare``
     - the tag write waits for hits in cycles 2 and 3 and for lines to be read again, not for a hit in cycle 1 (DR-16)
     - a hit in cycle 1 is accepted at the edge of the tag write and reads its way at the edge of the op write (ownership)
     - ``test=fill_order``
   * - ``pipeline_bist_early``
     - BIST takes the macros in the cycle after the request (DR-14)
     - BIST owns the macros while a hit is in cycle 3 (ownership)
     - ``test=bist_traffic``
   * - ``pipeline_flush_write_race``
     - a fill whose tag word is written at the flush edge still sets its valid bit at the op write
     - the flushing redirect's own lookup hits the line, decoded before the flush (data)
     - ``test=flush``
   * - ``pipeline_flush_keeps_fill``
     - the flush leaves the buffered line and the fill in the engine
     - the fill writes after the flush, and its line is hit (data)
     - ``test=flush``
   * - ``pipeline_line_after_flush``
     - the buffer takes a line offered in the cycle after a flush
     - the old stream's last line is filled after the flush and hit (data)
     - ``test=flush``
   * - ``pipeline_privilege``
     - the tag compare leaves out the privilege (DR-12)
     - a lookup hits the line filled for the other privilege (data)
     - ``test=privilege``
   * - ``pipeline_port_from_flop``
     - the fill engine takes the tag port when no lookup drove it in the last cycle
     - a redirect's lookup and a fill read drive the tag port in the same cycle (ownership)
     - ``test=fill_order``
   * - ``pipeline_accept_without_drop``
     - the line register takes every accepted line, whether or not the bundle leaves
     - lines of seven and eight ops leave nine ops held behind a full output register, rename stalls, and the third line is
       taken over the op that the queue has no room for (order)
     - ``test=backpressure``
   * - ``pipeline_drop_without_reread``
     - the cache takes no note of a drop and reads on
     - the stream's third and last line is dropped and never read again, and the hit path empties before it reaches the
       line register (order)
     - ``test=backpressure``
   * - ``pipeline_fill_ignores_drop``
     - the fill write waits for hits in cycles 1 to 3 only (DR-15)
     - a fourth line waits to fill while the stream's last line is dropped. In the cycle after the drop cycles 1 to 3 are
       empty, and the fill writes at the edge where the dropped line is read again (ownership)
     - ``test=fill_order``
   * - ``pipeline_bist_ignores_drop``
     - ``cache_idle`` waits for cycles 2 and 3 only (DR-17)
     - BIST takes the macros at the edge where the dropped last line of the stream is read again (ownership)
     - ``test=bist_traffic``
   * - ``pipeline_queue_before_back``
     - an advance reads cycle 2 before the back register
     - in a stream of five lines the third is dropped, and the fifth leaves cycle 2 ahead of the fourth in the back register
       (order)
     - none traced

What the models found
---------------------

- A fill must not write while a lookup is in cycle 1. The interface note asks the write to wait for accepted hits, but a
  hit in cycle 1 is accepted at the very edge of the write, and reads its way one edge later. With the ops written at the
  tag edge, as in release 1.1, a hit whose way was the victim returned the new line's ops under its own start PC. With the
  ops one edge later the hit reads at the edge of the op write, and the op-slot port has two owners. The model counts a
  lookup in cycles 1 to 3 as a waiting hit.
- A line that the build path offers in the cycle after a flush was decoded before it, because the build path empties only a
  cycle after the edge that sampled the redirect. The fill engine drops it. Without this rule a flushed line comes back.
- At a stream miss the build path may decode the miss PC while the line of an earlier hit still waits for the line
  register. The queue takes a decoded group only when no line of the hit path is in flight, or ops reach rename out of
  order. The plan's rule that one path feeds the queue at a time has to be read this way.
- The fetch register must compare the window's last parcel with the stream PC. Freeing a window that the stream PC has
  entered loses the ops before a line end inside the window.
- With one buffered line that the engine fills in place, the compare against the buffered line has nothing to match, and
  the compare against the ways keeps the hit one-hot alone. With two buffered lines the compare against the first line
  stops a duplicate but not a stale merge, which needs the read-after-write order.
- A flush and a fill's tag write at one edge leave the line invalid, as the interface note states. Letting the op write one
  edge later set the valid bit brings back a line decoded before the flush.
- In the cycle after the drop of a stream's last line, cycles 1 to 3 and the back register can all be empty while the
  dropped line still waits to be read again. A fill or a BIST start that looks only at the stages takes the op-slot port at
  the edge of the re-read. The dropped flag has to count as a pending hit by itself, as the plan now states.
- A line read again after a drop is dropped again when rename still stalls, so the previous register has to load from the
  read register at that drop too (DR-19). The counterexample of ``pipeline_fill_ignores_drop`` drops the same line twice in
  three cycles.
- A run of four lines cannot tell the back register's order from the hit queue's. A probe that reads cycle 2 first found no
  error in 412,302 states at four ways and four lines with one redirect, and fails at five. The stream run exists for this
  reason.
- The op write one edge after the tag write needs no rule of its own against lookups. The tag write held the tag port and
  no hit was pending, so no line read falls on the op write. A lookup can read the new tag word at the edge of the op write
  at the earliest, and its hit then reads the op slots from cycle 2, at the third edge after the tag write. The plan's Fill
  section puts this read two edges after the tag write, so its argument holds with an edge to spare.
- A duplicate that writes its ops into a valid victim way gives that way's line the duplicate's ops (DR-37). In the model
  this needs a full set whose two lines share a start, here line 0 in both privileges.
- Neither the hold's cancel of an owed op write nor the term of ``cache_idle`` that waits for it is needed in the model.
  The controller uses the macros two edges after the hold rises at the earliest, and an op write is owed for one edge. A
  probe of the small run with both taken out found no error in 301,574 states.

What the models leave out
-------------------------

Message model:

- Cycle timing. Every message is one step, so the tag port's one owner a cycle is checked only in the pipeline model.
- The split of the fill's write. A fill writes its tag word, its ops and its valid bit in one step, and the op write one
  edge after the tag write is checked only in the pipeline model.
- ``cache_enable``, which acts like the BIST hold without the macro test, the ring reset, the synchronizers and the fail bits
  with their copy in the ring node.
- Fusion, fetch faults, instructions that straddle windows and windows ending before parcel 15. Lines end only after three
  ops and at the jump.
- The block's own stream after a core reset. A core reset ends the stream, and the next one starts with a redirect.
- Redirects to a PC other than a line start, which miss by the exact-start rule like a line not yet cached.

Pipeline model:

- The build path, its groups and stream breaks. Lines are offered at any cycle with any key. ``group_ready`` is not modeled,
  and ops delivered by the build path after a miss are not checked here. The order check holds that once no hit is pending
  every line of the stream up to its miss has reached the line register, which is what the gate of a group relies on (design
  review DR-20), but the gate itself is not checked.
- The identity of ops. The queue and the output stage are counted, and the order of ops inside them rests on their
  construction and the bench.
- A line's op count is chosen when the line register takes it and is not kept with the line in the cache, so a line read
  again may come back with another count. This allows more than the design does and hides no error.
- The hit queue has one entry, cycle 2, where the design has three. The lookup issue rule and the queue's room (DR-21) are
  left to the RTL assertion.
- The registered redirect. The model clears the hit path, the read stage, the line register, the queue and the output
  register at the edge that samples a redirect. The design clears them one edge later, so a drop or take at that later edge
  (DR-18) is not modeled.
- The second tag macro and the second op-slot bank. Both ways stand in one tag word, and the alternation of victims between
  the tag macros is not modeled.
- The tree pseudo-LRU of eight ways. The model keeps the way used last, which for two ways is the same thing. In the runs
  of three to five ways the victim, when no way is invalid, is way ``WAYS - 1 - recent``, which with three or five ways can
  be the way used last. The victim decides only which line is lost, and no check depends on it.
- The BIST run itself, which takes one cycle, and the synchronizer on the request.
- The hold's cancel of an owed op write and the term of ``cache_idle`` that waits for it. The model finds no error without
  them, as above, so neither is checked.
- The staging register's loads at a duplicate's release. The design loads the register at every release, and the model
  holds a line in it only while an op write is owed.
- The core reset, ``cache_enable`` and the ring.
- ASIDs. The small run has one ASID, and the ASID compare is checked in the message model.
- The deep run has one privilege and two redirects, and the stream run one privilege, one redirect and no BIST request, as
  above.

What we had to decide
---------------------

- The op-slot address comes from registers, so the accept assumes that the bundle leaves. A line that fits only then is
  dropped when rename stalls and read again one cycle later.
- The model keeps the sum of the ops in the line register and the queue, as ``held_ops`` does, and not the split, which no
  decision uses.
- A line's op count is chosen by a second rule right after the edge that takes the line. As a parameter of the cycle rule it
  made eight times as many rule instances, and the deep run took 900 s for 1,916,853 states. The states between the take and
  the choice are counted in the results.
- The fill compares in the cycle after its read and writes its tag word in that cycle when it may, so a line takes two tag
  cycles as the plan intends.
- A flush at the tag write cancels only the valid bit of the op write, as in the design, whose op-slot write waits for the
  hold and not for the flush. The ops reach a way that stays invalid until a later fill writes it again.
- The hold that cancels an owed op write is the controller outside ``BIST_OFF`` in the cycle that ends with the op write.
- The victim's valid bit and old ops are undefined from the tag write to the op write. Rumur stops on any read of an
  undefined value, so this is also a check that no decision uses the way in between. A probe that lets a lookup read the
  tag port at the edge of a tag write, with the tag port's owner check taken out, stops on the read of the undefined valid
  bit after 1,429 states.
- The victim is an invalid way, or else the way not used last. A fill sets the replacement state at its compare.
- The model applies a flush at the edge that samples it. The plan registers the flush and clears the valid bits at edge 1,
  with the same outcome, because no lookup of the new stream compares before cycle 1 and a write at edge 0 is cleared.
- Under the BIST hold a redirect starts no lookup and misses. ``cache_idle`` means that cycles 2 and 3 are empty, no line is
  dropped or waits in the back register, and the fill engine is idle with no op write owed.
- In the message model a stream starts only from a redirect, and after a miss the build path decodes to the end of the
  stream.

Queue rate
----------

``model/queue_rate.py`` is a cycle model of the hit path's output side: the line register, a queue of ``QUEUE_DEPTH`` ops and
the six-wide output stage. A long replay sends one line a cycle from the cache while the line register is free, and rename
takes every valid op at every edge (``uop_ready`` held high, as in the bench's measurement of ``hit_ops_per_cycle``). At each
edge:

- The output stage takes up to six ops from the queue head and then, with the bypass, from the line register.
- The queue takes what is left of the line register's ops up to its free space. The entries read at the same edge count as
  free. Without the bypass a line enters the queue only whole.
- An empty line register takes the next line.

The table was made by ``model/queue_rate.py``. It gives the ops a cycle over 1,000 cycles after 200 cycles of warm-up.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - ops a line
     - depth 8, bypass
     - depth 8, no bypass
     - depth 12, bypass
     - depth 12, no bypass
     - depth 16, bypass
     - depth 16, no bypass
   * - 4
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
   * - 5
     - 5.00
     - 5.00
     - 5.00
     - 5.00
     - 5.00
     - 5.00
   * - 6
     - 6.00
     - 6.00
     - 6.00
     - 6.00
     - 6.00
     - 6.00
   * - 7
     - 6.00
     - 4.67
     - 6.00
     - 6.00
     - 6.00
     - 6.00
   * - 8
     - 6.00
     - 4.00
     - 6.00
     - 6.00
     - 6.00
     - 6.00

With the bypass six ops a cycle hold at every depth for lines of six ops or more, as the plan states. Lines of four or five
ops are limited by one line a cycle from the cache, not by the queue.

Without the bypass a depth of 8 gives four ops a cycle for eight-op lines. An eight-op line needs an empty queue. After six
ops leave, the two that remain block the next line for a cycle, so a line goes out every two cycles. For seven-op lines the
queue holds one line plus one op, and the pattern repeats every three cycles with 14 ops, 4.67 a cycle.

The bypass result rests on the queue writing entries that are read at the same edge, which puts ``uop_ready`` into the
queue's write enables. With ``--free-from-flops`` the queue writes only entries free at the start of the cycle. Depth 8 then
gives 5.83 ops a cycle for seven-op lines, because every sixth cycle the queue takes four of a line's five remaining ops and
the line register keeps one, which blocks the next line. Depths of 9 and more still give six.

``--check`` compares the table with the plan's 16 figures (six ops a cycle, or the line length below six, at every depth with
the bypass, and four at depth 8 without it) and fails on any difference. ``--expect DEPTH:OPS:on|off:RATE`` adds or replaces
a figure. The check passes as the table stands, and fails with ``--expect 8:8:off:6``.
