Sign-off checks of libreville-uoc
=================================

The sign-off command (``signoff run signoff/uoc.toml``) judges most of what the block must meet. Nine targets of the
plan and the hand-off are outside it: the setup margin at the SRAM pins, the SLVT share, the shape of the scan chains, a scan
shift, the four-state reset state, the March C- cycle count on a netlist, six ops a cycle at every queue depth, the BIST
packet sequence that the hand-off note gives, and 6 ps of hold inside the block. We check these
with our own scripts in ``checks/``, each a make target that prints one verdict line, ``check-NAME: PASS ...`` or
``check-NAME: FAIL ...``, and exits non-zero on a miss. A check that cannot run fails with ``FAIL cannot run``: a missing
database or netlist, a tool that stops, a log without its verdict line or a line the netlist reader does not know is never
a pass.

Normal operation
----------------

The checks read the files that the flow leaves at its end, and each verdict line names the file it read.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - input
     - default
     - stand-in, named on the command line
   * - database and parasitics
     - ``build/flow/final.odb`` with ``build/flow/final.spef`` (``LAYOUT`` names another folder)
     - ``build/flow/place.odb`` with ``CHECKS_SPEF`` empty, for placement estimates
   * - netlist
     - ``build/flow/final.v``
     - ``build/flow/scan.v``, the stitched netlist of the scan stage


A missing default file fails the check. A stand-in is used only when named. The depth check reads the RTL and the bench
instead, and builds what it runs under ``build/checks/depths/`` (``CHECKS_DEPTHS_BUILD`` names another folder).

The variables ``CHECKS_DATABASE``, ``CHECKS_SPEF`` and ``CHECKS_NETLIST`` name other files. ``make checks`` runs all
ten and reports how many missed. The sequence check reads the log that ``check-march`` leaves on the final netlist. ``make check-cases-checks`` runs every check on its bad input, as described below.

The simulations use the kit's cell models. The kit models only the RVT cells, so ``checks.mk`` makes a copy for each
flavour (L, R and SL) under ``build/checks/cells/``, with the cell names changed and a 10 ps clock-to-output delay on
every flop and latch. Without that delay a flop whose clock comes through more zero-delay buffers than its neighbour's
takes the neighbour's new value in Verilator. Icarus showed no such race, but the same models serve both. The macros
use the project's models in ``model/macros/``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - target
     - reads
     - limit
     - how it decides
   * - ``check-sram-pins``
     - database, parasitics, ``uoc_func.sdc``
     - 30 ps
     - setup slack at SS on every signal pin of the 18 macros, clock pins aside, in the functional mode
   * - ``check-slvt``
     - database
     - 32%
     - SLVT cells (master name ending ``_SL``) over all standard cells
   * - ``check-scan-chains``
     - netlist
     - 8 chains, 1,000 flops
     - trace of each chain from ``scan_out[i]`` back to ``scan_in[i]``
   * - ``check-scan-shift``
     - netlist, chain table
     - every chain
     - Icarus shift of a pattern through all chains
   * - ``check-reset-state``
     - netlist
     - no unknown
     - Icarus four-state run from unknown flops and memories through both resets
   * - ``check-march``
     - netlist, bench
     - 8,000 cycles
     - the bench's ``+test=bist`` run in Verilator on the netlist
   * - ``check-depths``
     - RTL, bench
     - 6.00 ops a cycle
     - the bench's ``workload`` and ``redirects`` runs in Verilator at ``QUEUE_DEPTH`` 8, 9, 12 and 16
   * - ``check-hold-margin``
     - database, parasitics, the three modes' constraints
     - 6 ps
     - hold slack at FF of every path inside the block, one session a mode

SRAM pins
~~~~~~~~~

The script ``checks/sram_pins.tcl`` loads the libraries and corners as ``flow/setup.tcl`` does, reads the database,
the SPEF at SS and the functional constraints (strictly, so a name that matches nothing stops it), and propagates the
clocks, as the flow's stages do after the clock tree. Each macro's own clock buffer, the insertion delay and the derate on
the clock paths then count, and the port budgets take the mean clock arrival. The placed stand-in has no SPEF and no tree,
so there the script estimates parasitics from placement and keeps the clocks ideal. It then finds every signal pin of the ``fakeram_256x64``
and ``fakeram7_64x256`` instances, 1,712 inputs and 1,536 outputs.

- An input pin is an endpoint, so one search at SS returns the worst path to each.
- A path out of a macro starts at its clock pin, so each output pin needs a search of its own, about 0.15 s. We search at
  SS every output pin whose slack over both corners is below 30 ps, and the ten lowest. The slack over both corners is
  never above the slack at SS, so a pin left out cannot be under the margin.
- A pin with no timed path is listed as untimed and not judged. On the placed design these are bits 50 and 51 of
  ``wd_in`` on the 16 op-slot macros, which are constant.

The verdict gives the worst pin into and out of the macros with its slack, and the count of pins under 30 ps. Every pin
with its slack is in ``build/checks/sram_pins.rpt``.

SLVT share
~~~~~~~~~~

The script ``checks/slvt.tcl`` reads the database alone and counts the standard cells. Taps, fill and decap (LEF class
``CORE WELLTAP`` or ``CORE SPACER``, or a master named ``TAPCELL``, ``FILLER`` or ``DECAP``) and the macros are left out.

Scan chains
~~~~~~~~~~~

The script ``checks/scan_chains.py`` reads the netlist with ``checks/netlist.py``, which takes pin directions from the
kit's LEF files and stops on any statement it does not know. From ``scan_out[i]`` it follows each net back to its driver
through buffers, inverters and latches (``DLL`` or ``DHL``, from ``Q`` to ``D``). At the ``QN`` of an ``SDFH`` flop it
goes on from that flop's ``SI``, until it reaches an input port. The clock domain of a flop is the clock port behind its
``CLK`` pin, through buffers, inverters and clock gates. The chain fails when

- the trace ends anywhere but at ``scan_in[i]``, such as at a tie, a logic gate or an open pin, or loops,
- a chain holds more than 1,000 flops, or there are not 8 chains,
- a scan flop is on no chain or on two,
- the domain changes more than once along a chain, or changes where no latch stands between the two flops, or the latch
  is not clocked by the domain that launches into it,
- the last flop of a chain is a synchronizer's first stage (a name matching ``u_*synchronizer.first_stage*``).

It prints each chain's length, its domains and lockup latch, whether ``scan_out`` sees the bits inverted, and its last
flop. Flops that are not scan flops (the four asynchronously reset flops of the two reset synchronizers) are counted in a
note and not judged. The script also writes the chain table (``+lengthI`` and ``+invertI``) for the shift.

Scan shift
~~~~~~~~~~

The bench ``checks/uoc_scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1, the resets inactive and every other
input at 0, and drives ``clk`` and ``ring_clk`` from one 100 MHz shift clock, as a tester shifts them in phase. Each chain
takes its own maximal-length 16-bit sequence for 256 cycles, driven at the falling edge. After rising edge n the last flop
of a chain of length L holds the bit sent before edge n - L + 1. Each flop inverts (the kit's scan flops have only
``QN``), so the bench compares ``scan_out[i]`` with the sent bit, inverted when the chain table says so, with ``!==``. An
unknown therefore fails too. A chain passes when all 256 bits arrive. The chain table comes from the trace, so the shift
proves in simulation what the trace claims, including the ``SE`` connection, which the trace does not follow.

Reset state
~~~~~~~~~~~

The bench ``checks/uoc_reset_state_tb.sv`` runs in Icarus, whose cell primitives and macro arrays start at X. Both resets
are low from time 0 for 8 ring cycles, with both clocks running at their functional periods, and rise together 0.3 of a
core period after an edge, away from the edges as an asynchronous reset is. Each domain is out of reset from the second
rising edge of its clock after its pin rises. From that edge on the bench samples the control outputs a tenth of a period
after every rising edge of their clock.

- ``fetch_ready`` and ``uop_valid[5:0]`` at every ``clk`` edge,
- ``ring_out_valid`` at every ``ring_clk`` edge.

The interface note calls no other output a control output. After 16 idle cycles the bench sends a redirect and up to 48
windows of ``addi x0, x0, 0`` with ``uop_ready`` high, so lookups read macros that nothing has written, and reads ``ID``
and ``STATUS`` over the ring. It then watches 240 more cycles. One unknown control output at one sample fails the check.
The count of unknown ``uop_data`` and ``ring_out`` bits at the end is printed and not judged.

March C- on the netlist
~~~~~~~~~~~~~~~~~~~~~~~

The target builds the bench that ``design.json`` names (top ``uoc_tb``) with Verilator against the netlist, the macro
models and the cell models, and runs ``+test=bist +period_ns=1.06667``. It passes when the run ends on ``BENCH PASS``
with no ``BENCH FAIL`` or error, and the line ``FIGURE bist_cycles N`` has N at most 8,000. The run does a clean March C-
pass, four passes with a stuck bit injected by the macro model, and a replay, and the figure is the clean pass, counted in
core cycles from the write of ``bist_start`` to the read of ``FAIL_SLOT_LOW``.

The sign-off command's gatesim runs the same bench run on the final netlist from three random starts and from all ones,
but judges only BENCH PASS. It keeps each run's log, with the same ``FIGURE bist_cycles`` line, in its out folder under
``build/signoff/uoc/gatesim/final/``, as ``run.test=bist.seed1.log`` to ``run.test=bist.seed3.log`` and
``run.test=bist.ones.log`` (``synth/`` holds the same for the synthesized netlist). The figure is not in its
``report.json``, which records figures from the RTL bench alone (``bench_bist_cycles``). No gatesim run has been made
yet, since it needs the final netlist, so these names are those the sign-off command gives its logs and are still to be
seen.

Queue depths
~~~~~~~~~~~~

The plan asks for six ops a cycle at every ``QUEUE_DEPTH`` from 8 to 16. The sign-off bench builds ``uoc`` at its default
depth alone, since a bench there never overrides a parameter. ``check-depths`` copies the RTL files of ``design.json``
for each depth to ``build/checks/depths/depth_N/`` and changes the default of ``QUEUE_DEPTH`` in the copy of
``rtl/uoc.sv``. The build of a depth stops when the copy does not hold the new default exactly once.

- The bench of ``design.json`` is built around each copy with the macro models, with the sign-off command's Verilator
  options: ``--timing``, the bench's timescale, ``--x-initial unique`` and ``--x-assign unique``, and the same warnings
  waived.
- Each run starts from the project's root with ``+verilator+seed+1`` and ``+period_ns=1.06667``, as the sign-off runs do.
- The C++ is compiled at -O0, where the sign-off build uses -O1. The bench's main process becomes one function of about
  35 MB of C++, which takes six minutes at -O1 and under one at -O0. The runs are the same either way (at depth 12 on
  commit 816a5da both builds ended ``workload`` at cycle 2,503 and ``redirects`` at cycle 5,929), and take under half a
  second at -O0.
- The four builds run side by side, one thread each, with at most six jobs (``CHECKS_DEPTHS_JOBS``).

Each depth runs ``+test=workload`` and ``+test=redirects``. A run passes when the bench exits 0 within 60 s and its last
line is ``BENCH PASS``, with no ``BENCH FAIL``, ``%Error`` or failed assertion. A depth passes when both runs pass and
the line ``FIGURE hit_ops_per_cycle`` of ``workload`` gives at least 6.00. The line ``FIGURE hit_latency_cycles`` is
printed and not judged, but a depth without either figure fails. The target prints one line a depth.

::

   depth 8: hit_ops_per_cycle 6.00, hit_latency_cycles 5, workload PASS, redirects PASS

A missed depth ends its line with ``MISS`` and the reason, and a failed run adds a line with its first ``BENCH FAIL``.

``make check-depths-seeds`` runs seeds 1 to 30 of ``redirects`` (``+seed=N``, which the bench mixes with the test name
to seed ``$urandom``) at depths 8 and 16, six runs at a time. Seed 1 is the bench's default. It lists each failing
seed with its ``BENCH FAIL`` line, and fails if any seed failed. It uses the benches that ``check-depths`` built, so
after that target it takes a few seconds. It is not part of ``make checks``.

BIST sequence of the hand-off note
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off note gives the BIST sequence over the ring as a list of packets. ``check-handoff-sequence`` holds that list to
the packets that the ``check-march`` bench really sends and receives. A monitor module, ``checks/uoc_ring_monitor.sv``, is
bound into the bench and prints every packet, and ``checks/handoff_sequence.py`` matches them against the list. The list's
first step must appear once, and steps 1 to 4 for each BIST run to the end of the log.

- In ``make checks`` the check reads the log of ``check-march`` on the final netlist.
- Alone, it builds the bench on the RTL with the same Verilator command and reads that run.
- A missing list, an unparsed list line, a missing log, a log without monitor lines, ``BENCH FAIL``, a time-out, a missing
  response or an extra packet fails it.

Its bad input, ``tests/cases/checks/handoff_start_without_cache.rst``, starts the BIST with a write that the interface note
allows and the bench does not send, and fails at packet 3.

Hold margin
~~~~~~~~~~~

``make check-hold-margin`` runs ``flow/eco_hold.tcl`` on the final database and its SPEF, one session a mode, with the
mode's constraints and propagated clocks. Paths from input ports and to output ports keep the budgets of the constraints
and are left out. The script lists every other endpoint with under 6 ps of hold at FF, and the check fails on any. Flat
timing of the chip reads hold inside a block a few picoseconds worse than the block alone, which the margin covers. On R7's
final database the check failed with 24 endpoints over the three modes (12 pins, worst +2.53 ps, record S14).

Bad inputs
----------

``make check-cases-checks`` reads the case table ``tests/cases/checks/cases.tsv``. Each row runs one check in a folder of
its own under ``build/checks/cases/`` and names the text its log must show. A bad case must fail, and a clean case must
pass, so that the bad cases of the scan checks fail for their fault alone. ``CHECKS_ONLY`` picks rows by name.

The bad netlists are made by two scripts. ``tests/cases/checks/scan_netlist.py`` writes a small netlist with the ports of
``uoc`` and eight chains of three or four flops, one of them through a lockup latch into ``ring_clk`` and one through an
inverter, with a fault chosen by name. ``tests/cases/checks/netlist_edit.py`` changes one instance of the netlist under
check.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - case
     - bad input
     - verdict seen
   * - ``sram_loaded_address``
     - 600 fF on the net driving ``addr_in[2]`` of op-slot macro 5 (``sram_pins_loaded_address.tcl``). The net reaches
       the same pin of several macros
     - FAIL, into -150.0 ps at ``u_slot_ram_15`` ``addr_in[2]``, 94 pins under 30 ps (82 s)
   * - ``sram_late_macro_clock``
     - 300 fF on the net that clocks tag macro 1 (``sram_pins_late_macro_clock.tcl``)
     - FAIL on R9, out of -146.9 ps at ``u_tag_ram_1`` ``rd_out[111]``, 208 pins under 30 ps. The check on ideal
       clocks passes the same input
   * - ``slvt_swapped``
     - every RVT logic cell swapped to its SLVT twin (``slvt_swapped.tcl``)
     - FAIL, SLVT 79.1% (4 s)
   * - ``scan_chains_fork``
     - chain 3 takes its second flop's ``SI`` from chain 2
     - FAIL, a flop on chains 2 and 3, chain 3 from ``scan_in[2]``, a flop on no chain
   * - ``scan_chains_no_lockup``
     - chain 7 goes from ``clk`` to ``ring_clk`` without its latch
     - FAIL, change of domain without a lockup latch
   * - ``scan_chains_first_stage_last``
     - chain 2 ends on a synchronizer's first stage
     - FAIL, chain 2 ends on the first stage
   * - ``scan_chains_long``
     - chain 0 holds 1,001 flops
     - FAIL, over 1000
   * - ``scan_chains_crossed``
     - ``scan_in[1]`` and ``scan_in[6]`` feed each other's chains
     - FAIL, chains 1 and 6 run from the wrong ``scan_in``
   * - ``scan_shift_tied_enable``
     - one flop of chain 5 has ``SE`` tied low, which the trace does not see
     - FAIL, 7 of 8 chains, chain 5 wrong from its first checked bit (1 s)
   * - ``reset_held_fetch_ready``
     - the flop behind ``fetch_ready`` takes its ``D`` from its own ``QN``, so it never leaves its unknown start
     - FAIL, ``fetch_ready`` unknown in 666 of 806 samples (36 s)
   * - ``march_stuck_write_data``
     - bit 7 of ``wd_in`` of op-slot macro 3 tied low
     - FAIL, ``BENCH FAIL`` at cycle 5,413 in the clean run with fail bit 3 of ``FAIL_SLOT_LOW`` set (22 min)

The clean small netlist passes both scan checks (``scan_chains_clean`` and ``scan_shift_clean``). The scan chain cases
take under a second each.

The depth check has no row in the case table, since its bad input is earlier RTL and not a file made here. We ran it on
the RTL of commit 816a5da, that of record D1, whose line register accepts a line only if it fits with the bundle held.
It printed these lines (the build folder is left out) in 188 s.

::

   depth 8: hit_ops_per_cycle 5.34, hit_latency_cycles 5, workload PASS, redirects PASS, MISS under 6.00
   depth 9: hit_ops_per_cycle 5.34, hit_latency_cycles 5, workload PASS, redirects PASS, MISS under 6.00
   depth 12: hit_ops_per_cycle 6.00, hit_latency_cycles 5, workload PASS, redirects PASS
   depth 16: hit_ops_per_cycle 6.00, hit_latency_cycles 5, workload PASS, redirects PASS
   check-depths: FAIL 2 of 4 depths missed: 8 9

The seed sweep on the same RTL failed seeds 6 and 21 at depth 8, each with an op delivered past the end of a stream
(cycles 2,908 and 1,063), and no seed at depth 16.

Two stand-in benches showed the parsing. One that printed the rate and ``BENCH PASS`` without the latency failed its
depth with ``MISS figure not printed``, and one that exited 3 after ``BENCH PASS`` failed both runs. A copy whose top
file is missing failed its build, and both runs of that depth failed as not run.

Results
-------

On the final files of layout R9: ``final.odb`` with ``final.spef`` and ``final.v``, in the ``make checks`` that followed
sign-off run S16 in the same ``make signoff`` (record R9). The figures of R7, R5, R3 and R2 follow the table.

.. list-table::
   :header-rows: 1
   :widths: 20 56 12 12

   * - check
     - result
     - input
     - time
   * - ``check-sram-pins``
     - PASS, into 61.6 ps at ``u_slot_ram_04`` ``ce_in``, out of 56.3 ps at ``u_tag_ram_1`` ``rd_out[111]``, 0 of
       3,248 pins under 30 ps, 32 untimed, propagated clocks
     - final.odb, final.spef
     - 2 min
   * - ``check-slvt``
     - PASS, 6.6% (4,734 of 71,519 cells)
     - final.odb
     - 5 s
   * - ``check-scan-chains``
     - PASS, 8 chains, 7,557 scan flops, longest 945. Chains 3 and 4 go from ``ring_clk`` to ``clk`` through a lockup
       latch
     - final.v
     - 10 s
   * - ``check-scan-shift``
     - PASS, 8 of 8 chains in 1,201 shift cycles
     - final.v
     - 64 s
   * - ``check-reset-state``
     - PASS, no control output unknown in 364 core and 76 ring samples
     - final.v
     - 20 s
   * - ``check-march``
     - PASS, BENCH PASS, 5,206 cycles of at most 8,000, the same count as the RTL bench
     - final.v
     - 64 min, beside the release run
   * - ``check-depths``
     - PASS, 6.00 ops a cycle at depths 8, 9, 12 and 16, every run BENCH PASS
     - RTL copies
     - 12 min
   * - ``check-handoff-sequence``
     - PASS, 1,325 packets of the March run as the hand-off note's list gives them
     - check-march log
     - 1 s
   * - ``check-views-timing``
     - PASS, 18 of 18 worst slacks within 1 ps of sign-off, constraints as read equal to sign-off's in 9 of 9
     - views, S16 report
     - 108 s
   * - ``check-hold-margin``
     - PASS, no endpoint under 6 ps at FF in any mode, worst +8.02 ps in each
     - final.odb, final.spef
     - 4 min

The check on ideal clocks, as it stood before release 1.2, read +73.3 ps into and +85.9 ps out of the macros on the same
files, and +59.2 ps on R7's, where the flow's reports read +47.7 ps on R7's tag loop. Its bad case
``sram_late_macro_clock`` fails on R9 at -146.9 ps out of tag macro 1 with propagated clocks and passes at +85.9 ps on
ideal clocks, which leave the clock net out.

On R7, the layout of release 1.0, in run S11, the checks passed with the SRAM pins at +59.2 ps on ideal clocks, 6.4%
SLVT (4,586 of 71,141 cells), 8 chains of at most 890 flops, shift in 1,146 cycles and March C- in 5,206 cycles in 27
minutes.
On R5, the layout signed off by S8, the checks of the time passed with the SRAM pins at +80.5 ps, 7.1% SLVT (5,226 of
74,115 cells), 8 chains of at most 918 flops, shift in 1,174 cycles and March C- in 5,206 cycles.
On R3 the same checks passed with the SRAM pins at +73.9 ps into and +72.0 ps out of the macros, 6.9% SLVT (5,136 of
74,175 cells), and March C- in 5,206 cycles in 22 minutes.
On R2 the same checks passed with the SRAM pins at +47.6 ps into and +49.8 ps out of the macros, 6.9% SLVT, and March
C- in 5,206 cycles in 23 minutes. They also passed on the netlist of R2's global route before routing ended.

On the placed database of P5 the SRAM check failed, with 86 pins under 30 ps and the worst at -1.9 ps into and -9.2 ps
out of the macros, as the flow's own summary did.

Most of the time of the SRAM check is the start, 50 s to load the libraries and the database and 40 s for the first
timing update. The shift spends 10 s compiling and the rest simulating about 1,170 cycles of a netlist of 79,000
instances (8,500 of them taps), about 10 cycles a second. The reset run simulates about 430 core cycles.

The March check spends 21 minutes building and 7 running the 26,850 core cycles of ``test=bist``, about 60 cycles a
second. The build is dominated by the compile of the bench's main process, which Verilator writes as one function of
about 340,000 lines. Its bad case builds again and stops after the first March pass, 22 minutes in all.
``make check-cases-checks`` therefore takes about 27 minutes, and about 4 without the March case
(``CHECKS_ONLY='^(sram|slvt|scan|reset)'``).

On the RTL of commit 59a08cc, the line register's early accept with drop and re-read at a default depth of 8, the
depth checks gave the figures below, next to those of commit 816a5da. The RTL of commits 88be674 and 676487a, the same
design before the line cache's later assertions, gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - ``QUEUE_DEPTH``
     - 816a5da (record D1)
     - 59a08cc (early accept)
   * - 8
     - 5.34, latency 5, both runs pass, seeds 6 and 21 fail
     - 6.00, latency 5, both runs pass, no seed fails
   * - 9
     - 5.34, latency 5, both runs pass
     - 6.00, latency 5, both runs pass
   * - 12
     - 6.00, latency 5, both runs pass
     - 6.00, latency 5, both runs pass
   * - 16
     - 6.00, latency 5, both runs pass, no seed fails
     - 6.00, latency 5, both runs pass, no seed fails
   * - verdict
     - ``check-depths`` FAIL, ``check-depths-seeds`` FAIL (2 of 60)
     - ``check-depths`` PASS, ``check-depths-seeds`` PASS (60 of 60)

``check-depths`` took between 171 and 194 s on these commits, almost all of it building the four benches side by side on
four cores. Each build spent 80 to 130 s in Verilator and about 70 s compiling. ``check-depths-seeds`` took 5 s after it
and 149 s from an empty folder, where it builds depths 8 and 16.

Open items
----------

- The netlist checks ran with the clock trees in, and the 10 ps clock-to-output delay kept the zero-delay clock buffers
  from racing. The final files of R2 are those of run S3, before the ECO stage was changed to keep the router's patches.
- The reset check starts every flop and memory at X and so cannot find a state that only some start values reach. It
  drives one short stream, not the bench's runs.
- The shift bench clocks both domains in phase. It does not test the lockup latch against a skew between ``clk`` and
  ``ring_clk``. Shift mode now times the two clocks together, so the sign-off timing checks judge those hops with the
  skew of both trees (Flow note, Scan enable tree, and record E1).
- The output pins of the macros are searched one by one at SS only where their slack over both corners is low, and the
  reported worst is exact only among those searched.
- The March check overlaps the sign-off command's gatesim, which runs the same bench run on the final netlist with cell
  models of its own. Ours adds the cycle limit and the kit's models, at 28 minutes a run.
- The depth check builds depths 8, 9, 12 and 16 only. Depths 10, 11 and 13 to 15 are not run, and record D1 saw
  ``redirects`` fail at depth 10 on earlier RTL.
- The rate comes from one run, ``workload``, a straight stream of eight-op lines with ``uop_ready`` always high. The
  rate with other line lengths or with rename stalling is measured at no depth, the default included.
- The seed sweep covers ``redirects`` at depths 8 and 16 alone and is run by hand, outside ``make checks``.
- The depth benches are compiled at -O0 and the sign-off bench at -O1. The runs matched at one depth and are not
  compared at every build.
- The bad netlists of the reset and March cases are edits of the netlist under check. They need a flop behind
  ``fetch_ready`` and the instance ``u_line_cache.u_slot_ram_03.u_macro``, and the case target stops if either is gone.
  Since release 1.1 the gate that holds ``fetch_ready`` low in reset stands between that flop and the port, so on R8
  and R9 the reset case's netlist cannot be made and ``make check-cases-checks`` stops before its first case. The SRAM
  case of release 1.2 was run alone, as the case table gives it, with ``make check-sram-pins CHECKS_CASE=...``. The reset
  check's bad case has not run since release 1.0 and needs a new edit that forces the gate open.
