D2: early accept at queue depth 8
=================================

Record D1 left the queue at 12 entries, because depths 8 and 9 gave 5.34 ops a cycle in ``test=workload``. The cause was the
line register's accept. It steers the op-slot macro addresses, so it cannot wait for ``uop_ready``, and it assumed that no
bundle leaves unless the output register is empty. An eight-op line then needed a queue of at most ``QUEUE_DEPTH - 8`` ops,
which at depth 8 means an empty queue, and the line register skipped every third cycle.

Fix
---

Commit 88be674 accepts on the assumption that the bundle leaves. When rename stalls in that cycle and the line does not fit
with the bundle held, the line register keeps its contents and drops the line, and the cache reads it again one cycle later
(plan, Hit read and accept). The same commit sets ``QUEUE_DEPTH`` to 8, the value in the accepted range nearest the planned
cell count. Commits 676487a and 59a08cc add assertions only.

We ran ``make check-depths`` on both RTLs. It builds the bench at each depth on a copy of the RTL and runs ``test=workload``
and ``test=redirects``.

::

    816a5da (the accept of record D1)
    depth 8: hit_ops_per_cycle 5.34, hit_latency_cycles 5, workload PASS, redirects PASS, MISS under 6.00
    depth 9: hit_ops_per_cycle 5.34, hit_latency_cycles 5, workload PASS, redirects PASS, MISS under 6.00
    check-depths: FAIL 2 of 4 depths missed: 8 9

    59a08cc (the early accept)
    depth 8: hit_ops_per_cycle 6.00, hit_latency_cycles 5, workload PASS, redirects PASS
    depth 16: hit_ops_per_cycle 6.00, hit_latency_cycles 5, workload PASS, redirects PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 816a5da
     - 59a08cc
   * - ``hit_ops_per_cycle`` at depths 8, 9, 12, 16
     - 5.34, 5.34, 6.00, 6.00
     - 6.00 at each
   * - ``hit_latency_cycles``
     - 5
     - 5
   * - ``test=redirects`` seeds 1 to 30 at depth 8
     - 28 pass, seeds 6 and 21 fail (an op delivered past the end of the stream)
     - 30 pass
   * - ``test=redirects`` seeds 1 to 30 at depth 16
     - 30 pass
     - 30 pass
   * - sign-off bench, 16 runs at the default depth
     - BENCH PASS at depth 12
     - BENCH PASS at depth 8
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - cells after the first synthesis
     - 73,341 at depth 12
     - 70,394 at depth 8 (the first synthesis of 88be674)

The rate figures are those of ``make check-depths``. The bench and mutant figures come from ``signoff run --only
lock,design,bench,coverage,mutants`` at 88be674, and the seed sweep from ``make check-depths-seeds``.

Open
----

- Depths 10, 11 and 13 to 15 are not run. The model's argument in the plan covers them, and no run does.
- The rate with ``uop_ready`` drawn at random is not measured at any depth.
- The two seeds that failed at depth 8 on 816a5da were not traced. They no longer fail, and we do not know whether the old
  accept caused them or only moved the draws of ``uop_ready``.
