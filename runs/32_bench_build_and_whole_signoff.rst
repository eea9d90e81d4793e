Bench build time, bench fixes and the whole sign-off of the run-31 layout
========================================================================

This run changes the testbench only. The layouts are those of run 31
(commit c13ed5a): the final DEF of each level built from a clean clone of
commit 444d21d is byte for byte the one of run 31.

Build time of the bench
-----------------------

The sign-off command builds the bench in C++ once for the RTL, once for
coverage, once for the mutants and once for each netlist. Each build took
about 51 minutes, and CI ran out of its 180 minutes in the top's bench step.
Almost all of that time went into one file: the simulator inlines every task
into the process that calls it, and the main process called all 14 tests,
so the generated code held a single function of 215,134 lines.

Each test now runs in a process of its own (``fork`` ... ``join`` in the
test dispatch, commit 50eb30b). The largest function has 31,849 lines and
the functions fall into separate files that compile side by side. Random
draws come in the same order, and each of the 14 tests printed the same
lines at seed 1 as the build before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (c13ed5a)
     - After (50eb30b)
   * - C++ build of the bench (4 jobs)
     - 51 min
     - 77 s
   * - ``make bench-rp3a_link`` (bench, coverage, mutants)
     - 5,708 s
     - 314 s
   * - ``make bench-rp3a_top``
     - over 2,810 s (stopped with CI)
     - 595 s
   * - ``make ci`` from a clean clone, empty ``HOME``
     - over 10,800 s (stopped)
     - 1,720 s, 21 of 21 steps passed (1,432 s at 444d21d, with the new
       checks)

Frame start and slot 0 at other seeds
-------------------------------------

The ``frames`` test failed at some seeds (3, 4 and 7 of 1 to 10): the frame
start after a pulse with preset word 50 came 479.5 cycles after the pulse
against 458.6 expected, and three slot 0 checks on link 2 reported the class
of the wrong group. The design follows the specification. A pulse off the
tick phase takes the place of the lane's next tick and brings it forward by
up to a word, so every later word waits that much longer in the transmit
FIFO until the FIFO starts again (section on the crossing FIFOs). Four such
pulses had added 20.9 cycles on link 2, while the bench allowed two words.
The same growth moved the group start past the window in which the bench
renumbers groups after a preset load, so the bench counted groups one ahead
of the design.

The bench now adds up, for each link, how far each pulse moved the ticks,
and widens its windows and expected frame starts by that sum (commit
c284477). ``frames`` passes at seeds 1 to 40. A scratch copy of the frame
timing that gives the following group after a load to word 0 still failed it
at seed 3.

New checks for surviving mutants
--------------------------------

Two checks were added for survivors of the sign-off draws, and each was seen
to fail on its mutant.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check
     - Failure on the mutant
   * - Partition 21: ``word_first`` stuck at 1 in ``starts_message``, so the
       route table is read on every word
     - ``frames`` ends with one group on link 0 at 1x whose slot 2 goes to
       a spare node, and writes that node's entry invalid after the slot's
       first word. The message must still reach the baseband, because the
       route read is issued with the first word (commit 696dbf4).
     - ``slot 2 message did not reach the baseband by the entry it met at
       its first word``
   * - Top 28: ``|grant[o]`` stuck at 1 in ``priority_mask``
     - ``idle`` ends with 100 trials in which link 0 and the baseband input
       request link 1. When both request in the same cycle after a grant to
       link 0, the baseband message must win, and ``XBAR_LATENCY_MAX`` must
       read 8, else 7 (commit 444d21d).
     - ``round-robin arbiter of link 1: XBAR_LATENCY_MAX reads 7, expected
       8``

The other survivors were read against the RTL and the specification. None
of them has a test, and the reasons are below.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason no check was written
   * - Partition 10: ``u_framer.frame_start`` never reset
     - It is read only together with ``tick``, which has the reset and loads
       on the same edges, so it never changes an output. All 12 runs gave
       the same partition outputs in every cycle with and without it.
   * - Partition 108: ``rule_known_a`` stuck at 0 in ``next_a_empty``
     - Candidate a stays not ready instead of ready and empty while every
       queue is empty, and both send an empty message. All 12 runs gave the
       same partition outputs in every cycle.
   * - Partition 98: route table enable held on
     - Idle cycles read the table, which changes the partition's
       ``reg_rdata`` after a ROUTE write. The top takes ``reg_rdata`` only
       for reads, and no top port shows it.
   * - Top 14: the test enable of link 3's register clock gate inverted
     - The gate stays open, which adds clock edges to registers whose write
       conditions are unchanged. Not run to confirm.
   * - Top 15: ``u_phy_reset.first_stage`` stuck at 1
     - The PHY-side reset is released one ``phy_clk`` edge earlier, within
       the specified three edges. The lost protection against a metastable
       release does not show in simulation.
   * - Top 29: ``!fetching_b`` inverted in link 1's ``next_b_empty``
     - It shows only when a message reaches a queue exactly three cycles
       before the first slot 0 after a restart. It then goes in slot 0
       instead of slot 1, and the specification allows either.
   * - Top 96: ``next_a_class != wanted_a`` inverted in link 3's ``stale_a``
     - A class that becomes the wanted one during the slot before is taken
       one slot later. The specification has the queue read while the slot
       before is sent, without fixing the cycle. The slot checks switched
       on for the ``multicast`` and ``reset_all`` phases on link 3 did not
       fail it.
   * - Top 97: counter select inverted in link 2's ``carry_pending``
     - It needs a 16-bit counter to carry at the moment it is read, 65,536
       counted events, which no short run reaches.
   * - Top 103: a constant bit of ``buffers_empty`` inverted
     - Any message left in input 1's buffer comes with a grant, a queued
       output or a full output FIFO, each of which keeps the crossbar clock
       running. An idle-entry check with messages in flight did not fail it.
   * - Top 109: ``u_crossbar.pair_valid`` stuck at 1
     - ``XBAR_LATENCY_MAX`` takes the same values, because the extra samples
       are 0. The crossbar clock then never stops at idle, which is a power
       loss that no port shows.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS="--record -j 11"`` ran from a clean clone of
commit 444d21d with an empty build folder, started at 17:52 UTC. It laid
out both levels, ran the project's checks on the final layouts, and the
whole runs of both levels.

The project's checks on the final layouts gave the same figures as run 31,
since the layouts are the same. Both whole runs passed.

.. list-table::
   :header-rows: 1

   * - Check (commit 444d21d)
     - Result
   * - ``make eq-rp3a_link``, ``make eq-rp3a_top``
     - ``EQUIVALENT (exit 0)`` at both levels, final netlists
   * - ``make check-final``
     - pass: partition 63.7% of 0.692 mm2, top logic 59.3% of 2.340 mm2,
       die 7.726 mm2
   * - ``make scan``, ``make reset-x``, ``make reset-x-netlist``
     - pass: 48 chains flushed, 12 control outputs known
   * - ``make flat-timing``
     - pass: setup +0.364 ns (func, slow), hold +0.077 ns (shift, fast)
   * - ``make idle-power``
     - pass: 5.59% (limit 15%)
   * - partition's whole run
     - ``SIGNOFF PASS``, 28 checks, lock included: setup +0.350 ns, hold
       +0.088 ns, IR drop 0.120% (``VDD``), 35.64 mW, 862 DRC rules with
       the extra ones, lines 99.5%, branches 98.7%, mutants 96.7% of 30 and
       90% of 20
   * - top's whole run
     - ``SIGNOFF PASS``, 30 checks: setup +0.561 ns, hold +0.042 ns (shift,
       fast corner, ``bb_in_data[16]`` to the baseband port's input
       register), IR drop 0.235% (``VSS``) and 0.227% (``VDD``), 356.85 mW,
       590 DRC rules without the extra ones, LVS clean, lines 98.9%,
       branches 98.4%, mutants 90.0% of 30 and 80% of 20

The sign-off lines::

   SIGNOFF PASS rp3a_link: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rp3a_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's run took 14 minutes and the top's 20. The top's hold slack
is 58 ps below run 29's and lies on an input port with its budgeted delay;
inside the block, flat timing reads +0.077 ns. The top's survivors are 14,
15 and 29, and 96, 97, 103 and 109 of the control draw; the partition's are
10, and 98 and 108 of the control draw (105 set aside by the command's own
rule). ``runs/signoff.csv`` holds the figures of both runs.

Release run
-----------

``make signoff SIGNOFF_ARGS="--release -j 11"`` then ran from a clean clone
of commit 5c6bdad (documents after 444d21d), started at 18:54 UTC, with the
release bars and the comparison of every figure with ``runs/signoff.csv``.
Both levels passed, with the same figures as the recording run::

   SIGNOFF PASS rp3a_link: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS rp3a_top: 31 passed; not applicable: frozen, rebuilt, faults

Not run or not signed off
-------------------------

The top's whole run leaves out the kit's extra DRC rules. ``make
drc-extra-top`` (patience 4, two jobs) ran them on the top's GDS of the same
layout, built in a clean clone of commit 50eb30b after the partition's
passing run there, from 17:48 to 20:19 UTC. The extra rules' session reached
9.8 GB. It passed::

   PASS  drc          3 of 3 items passed, 9073 s
   Number of DRC errors for maximum rule set: 0

Density was not checked, and the partition was taken as a black box from its
own passing run, as in every DRC of the top.

The new checks have these weaknesses. The route write check places its
write a fixed 20 cycles after the slot's first word, tuned to the measured
receive and register latencies, and needs retuning if either moves by about
12 cycles; its guard bounds only the write's answer, not the table write
itself. The round-robin check judges only trials in which link 0 and the
baseband input request in the same cycle (8 to 12 of 100 at seeds 1 to 3).
The frame-start windows count pulses between a link's start and its first
frame start although the FIFO has not started, which widens them by less
than a word a pulse, and do not model a rate change while a link runs.

The gate-level runs of the new checks were made only inside the whole
sign-off runs above. The reasons given for the survivors without a test
come from reading the RTL and, for partition 10, 98 and 108, from output
traces of the 12 runs, and were not proved.
