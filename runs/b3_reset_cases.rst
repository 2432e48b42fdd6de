B3: outputs in reset and the result copy after a ring reset
===========================================================

Release 1.1 changes two behaviours of the 1.0 RTL (commit 8f13b75), and the bench of release 1.0 passed both. We
tightened the bench until it fails on the 1.0 RTL and passes on the 1.1 RTL (commit b83cfb0).

Cause and fix
-------------

In 1.0 ``fetch_ready`` came straight from the fetch register's ready flop, which has a synchronous reset. After
``rst_n`` falls between two edges the port still reads 1 at the first edge, where the core is already in reset. The
instruction cache counts a window offered there as taken, and the block drops it. ``ring_out_valid`` behaved the same
way at the first ``ring_clk`` edge of a ring reset. The bench judged neither output at that edge. 1.1 gates both with
their domain's reset, as ``uop_valid`` already was (plan, Outputs in reset, DR-31).

A ring reset clears ``CONTROL.bist_start`` and leaves a running March going. In 1.0 the controller raised done at the
end of that March for one core cycle, and the ring node copied ``bist_aborted`` and ``bist_fail`` whenever a ring edge
fell inside that cycle. ``STATUS`` and the fail registers then read nonzero with no request since the reset. The
bench's ring reset in mid-BIST had no faulty macro, so the copy held zeros, and it did not read the registers after
the March ended. 1.1 raises done only under a request and copies only while ``CONTROL.bist_start`` reads 1 (plan,
Result copy, DR-32).

The bench now checks ``fetch_ready`` and ``uop_valid`` at every ``clk`` edge with ``rst_n`` low and
``ring_out_valid`` at every ``ring_clk`` edge with ``ring_rst_n`` low, and fails a window taken at an edge in reset as
lost. ``core_reset`` offers a window at the first edge after ``rst_n`` falls for seven points of the fall in the cycle.
``ring_reset`` cuts six reads by a ring reset, and places 21 ring resets, four requests written again, four core
resets and three of both resets against the end of a March with slot macro 5 faulty. A ring write alone always ends
its March in the same 1.07 ns of the ring cycle, so the March is started by releasing rename from a stalled hit at a
chosen phase against ``ring_clk`` (Testbench note, End of a March).

Runs
----

Both sets were made with the bench of commit f69aa00 and ``signoff run signoff/uoc.toml --only lock,design,bench -j 4``,
on 1.0 after ``git checkout 8f13b75 -- rtl/`` (``--out build/signoff_bench_old``) and on 1.1 (``--out
build/signoff_bench_new``)::

    FAIL  bench        14 of 16 items passed, 519 s
            fail run/test=core_reset: BENCH FAIL test=core_reset cycle 50: window at 0000300000 taken at clk edge 1
            with rst_n low, where the block drops it, in the pass with rst_n falling 0.02 of a cycle after an edge
            fail run/test=ring_reset: BENCH FAIL test=ring_reset cycle 47908: after a ring reset at the end of a
            March, before any request: register 02 reads 04, expected 00, in the pass with sweep pass 2, ring reset
            1500.0 ns before the done read, release 2.31 ns past ring_clk

    PASS  bench        16 of 16 items passed, 483 s

The shared run stops at its first failure, so we ran single parts with the 1.0 bench binary
(``build/signoff_bench_old/bench/obj/bench +verilator+seed+1 +test=... +period_ns=1.06667``)::

    +test=core_reset +part=rest
    BENCH FAIL test=core_reset cycle 5942: fetch_ready is high at clk edge 1 with rst_n low
    +test=ring_reset +part=cut
    BENCH FAIL test=ring_reset cycle 5946: ring_out_valid is high at ring_clk edge 1 with ring_rst_n low
    +test=ring_reset +part=sweep +pass=5
    BENCH FAIL test=ring_reset cycle 11651: after a ring reset at the end of a March, before any request: register
    02 reads 04, expected 00, in the pass with sweep pass 5, ring reset 250.0 ns before the done read, release 1.60 ns
    past ring_clk
    +test=ring_reset +part=sweep +pass=10
    BENCH FAIL test=ring_reset cycle 11641: ... sweep pass 10, ring reset 82.0 ns before the done read, release 2.04 ns
    past ring_clk

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - 1.0 RTL (8f13b75)
     - 1.1 RTL (b83cfb0)
   * - ``core_reset``
     - fail at cycle 50, the first window pass
     - pass, 9,064 cycles
   * - ``core_reset +part=rest``
     - fail at cycle 5,942, ``fetch_ready`` at the first edge
     - pass
   * - ``ring_reset``
     - fail at cycle 47,908, sweep pass 2
     - pass, 355,287 cycles, 32 passes at the end of a March
   * - ``ring_reset +part=sweep``, one pass each
     - passes 2, 5 and 10 of 20 fail, releases at 2.31, 1.60 and 2.04 ns past ``ring_clk``
     - all pass
   * - ``ring_reset +part=cut``
     - fail at the first cut
     - pass
   * - ``ring_reset +part=core``, ``+part=both``
     - fail on ``fetch_ready`` at the first edge of the first core reset
     - pass
   * - ``ring_reset +part=rewrite``
     - pass, the old March answers at 1,500 and 75 ns, a new March at 55 and 35 ns
     - pass, the same answers
   * - the other ten runs
     - pass, same cycles
     - pass, same cycles

The three sweep passes that fail on 1.0 are among the eleven placed 82 ns or more before the read, where the node
leaves reset before the drain ends. The pass after the read that shows done passes on 1.0. The failing passes'
releases lie within 0.71 ns of each other, inside the 1.07 ns of the one-cycle done, as expected when the catch
depends only on the phase of the March's end against ``ring_clk``. ``uop_valid`` was already gated in 1.0, so its
rule passes there.

With the DR-31 and DR-32 entries the faults check passed 10 of 10 items in 1,483 s (``--only
lock,design,bench,faults -j 4``, ``--out build/signoff_faults``), both new patches failing at the cycles of the 1.0
runs above. The coverage and mutation checks (``--out build/signoff_mutants``) gave 100% of 1,516 lines and 685
branches, 30 of 30 mutants over all modules and 19 of 20 in control logic, as in release 1.0. The survivor is the
``expected_valid`` mutant of the line register that the Testbench note takes as equivalent at the ports.

What went unchecked
-------------------

- The requests written again pass on 1.0 as well, since 1.0 met those outcomes. The core resets and both resets at
  the end of a March fail on 1.0 only by the ``fetch_ready`` rule in their first pass, so their own checks were not
  reached there. We have no bad design that these three groups alone catch.
- The end of the drain is not visible at the ports. The calibration places it within about 15 ns (between 57 and 72
  ns before the first ``STATUS`` read that shows done), so the passes near the end are spread over 0 to 74 ns.
- A March left running by a ring reset with no request after it gives no sign at the ports that it completed. The
  requests written again show that it runs on.
- The gate-level runs were not repeated. ``ring_reset`` grows from about 15,000 to 355,300 cycles, and all twelve
  runs took 9.0 s of simulation in the 1.1 bench check on the shared machine, against 3.5 s before.
- The power-up edge never failed on 1.0 in these runs. Eight simulator seeds of ``privilege`` passed there, so the
  1.0 flops did not start at 1 in any of them.
