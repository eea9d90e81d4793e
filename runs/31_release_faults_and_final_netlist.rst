Design faults of release 1.0, the final netlist's proof and the new layout
==========================================================================

Faults and their mends
----------------------

Seven faults of release 1.0 (b8233d1) against the requirements and the
specification each needed an RTL change. Each mend has a test in the
project's benches that fails on the RTL before it and passes after it. The
changes were laid out once, in the layout of this run.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause and mend
     - Test, before and after
   * - Link overload of one class stopped the baseband input while it
       lasted
     - A slot without a rule took the highest non-empty class, which the
       link limit kept non-empty, so a class filled only by the baseband
       never drained and its waiting head held every message behind it.
       Slots without a matching rule now take the highest class at the
       almost-full level first (commit 2ab3d92).
     - ``multicast``: links 1 and 3 overload link 0 class 7 while the
       baseband fills class 0. Before: ``bb_in_ready`` low for 2,034
       cycles, no baseband message out, class 0 at 25 entries. After: pass.
   * - After a link enable every baseband message waited up to a master
       frame
     - The head waited on the flags of a link whose framer had not yet
       started. The crossbar now tracks the link's first frame start after
       ``link_running``; until then a copy for an almost-full class is
       removed and counted in ``XBAR_DROP`` 4 (2ab3d92).
     - ``multicast``: link 0 restarted with the pulses held back. Before:
       ``bb_in_ready`` low for 1,877 cycles, nothing reached the baseband
       or link 2. After: pass, every removed copy counted.
   * - Group sync a group late after a stray idle byte or a slip
     - The hunt took the first idle byte and checked it alone, and after a
       loss or a failed check searched only later words. It now keeps the
       oldest unchecked idle byte and the newest since, and checks a word
       ahead (b4f92c9). Three or more idle bytes within 400 bytes can still
       bring sync a group late.
     - ``enable``: a stray K28.5 or K28.7 while hunting, then clean groups 2
       to 399 bytes later; ``multicast``: slips of 1 to 7 bytes with lane +
       slip < 8, and 9. Before: 20 and 15 errors (sync a group late, 0 of 21
       messages). After: pass.
   * - ``SYNC_ERRORS`` missed the loss of group sync
     - The loss raised no count. It now adds one beside the third missing
       idle byte (b4f92c9).
     - ``multicast``: three idle positions holding 8'h55. Before: +3.
       After: +4.
   * - A slot rule rewritten while a slot was decided mixed the old match
       with the new class
     - The class was read a cycle after the match. Each group of eight rules
       now picks its match and class from the same rule words (2ab3d92).
     - ``bursts``: rule 0 word 0 of link 0 written 200 times in traffic.
       Before: 10 slots of a class neither value gives. After: pass.
   * - The first slot 0 after a load to preset word 96 to 99 was sent empty
     - Candidate b of slot 0 was prepared only at word 95. It is now kept
       ready after every tick and read again after it is sent (2ab3d92).
     - ``frames``: loads to words 96 to 99 on every link and rate, and a load
       at the group boundary after one. Before: 42 errors. After: pass.
   * - A reset of one side in a hand-over edge's setup window started a core
       access with mixed bits
     - The load enables and the tag step came from state that the reset
       clears at once. Hand-over words now load one edge before their tag or
       toggle steps, from a register that the reset clears at once; the
       core's clear leaves an error response (da3dccc).
     - ``make reset-race``: the two outcomes of the race and their mixes in
       22 copies of the top. Before: cases a, b and b1 fail at seeds 1 to 3
       (17, 11 and 11 errors). After: 12 runs pass.

Two further figures of the test changes: the bench's slot check now accepts
a lower class that may hold 24 entries (its baseband copies not yet sent
plus the link limit), and the model's slot choice takes almost-full classes
first (c13ed5a). The loosened branch was not run against a faulty design.

Equivalence of the final netlist
--------------------------------

``make eq`` now proves each level's final netlist, the one handed over
(after scan stitching, the clock tree, routing repair and the ECO), equal to
its RTL, with ``scan_en`` held at 0 and the scan outputs taken off both
sides. Fill cells, which have no pins, are dropped, and antenna diodes, which
only load a net, are let off; any other dropped or guessed point fails the
proof. CI runs it after both levels reach GDS, and ``make signoff`` in the
top's lane (68e5ecb, 9c8da2b). A copy of the partition's final netlist with
one ``nand2`` changed to a ``nor2`` was refused (``NOT-EQUIVALENT``, exit
1).

The sign-off's RTL comparison of the partition listed every register of
``u_regs`` as retimed. Run without that entry it fails on 48 registers:
``u_regs.counter_carry[0..13]``, ``u_regs.selected[0..31]`` and
``u_regs.state[1]`` and ``[2]``. Synthesis kept each of them by name and
polarity. The comparison reads each counter array as one vector with
element 0 at its top bit, while the netlist names the flops by element, so
the carries, the read select that takes the counters and the two access
states that wait on a carry cannot be paired. They are now listed by name.

PHY word clock
--------------

The transmit crossing FIFO recentres only after an overflow or an
underflow, so the PHY word clock must be locked to ``core_clk`` at 64 to
125. One ppm walks the level by 76.8 words a second at 4x and uses the
margin of about two words in about 26 ms. That is a miss against the
requirements' asynchronous word clock, listed in ``signoff/pending``
(``phy_word_clock_offset``). The review table's runs at -300 ppm lasted
about 130 us, too short to show it.

The layout and sign-off
-----------------------

``make signoff SIGNOFF_ARGS="--record -j 11"`` was started in a clean clone
of commit c13ed5a with an empty build folder at 09:13 UTC. It laid out both
levels (the partition in 43 s, the top in 2 min 22 s), ran the project's
checks on the final layouts beside the partition's whole run, and the
partition's run passed at 11:04. The top's whole run was started by hand at
10:57, before the partition's ended, with the command that the call runs for
it (``make signoff-rp3a_top SIGNOFF_ARGS="--record -j 8"``), after the call
itself was stopped, to save the time of waiting. The top's LVS, which reads
the partition's passing run, began at 11:53. ``make handoff handoff-readback`` ran in the same
clone. The sign-off command found no ``../shared/lock`` beside the clone and
read its lock check as N/A at both levels; ``signoff lock`` in the project's
own checkout passed on the same limits files. The top's run, with its
Verilator builds at about 45 minutes each on this machine, had not ended when
the work was committed; a second run of the top with ``--only
bench,coverage,mutants`` in a folder of its own, started at 12:37 to reach
those checks sooner, passed all three at 13:29: bench 16 of 16, lines 98.9%
and branches 98.2%, mutants 86.7% (26 of 30) and 75% (15 of 20). Its
survivors are 14, 15, 28 and 29, and 96, 97, 101, 103 and 109 of the control
draw.

.. list-table::
   :header-rows: 1

   * - Check (commit c13ed5a)
     - Result
   * - ``make eq-rp3a_link``, ``make eq-rp3a_top``
     - ``EQUIVALENT (exit 0)`` at both levels, final netlists
   * - ``make check-final``
     - pass: partition 63.7% of 0.692 mm2, top logic 59.3% of 2.340 mm2,
       die 7.726 mm2, chains of at most 463 and 861
   * - ``make scan``, ``make reset-x``, ``make reset-x-netlist``
     - pass: 48 chains flushed, 12 control outputs known
   * - ``make flat-timing``
     - pass: setup +0.364 ns (func, slow), hold +0.077 ns (shift, fast)
   * - ``make idle-power``
     - pass: 5.59% (limit 15%)
   * - ``make handoff``, ``make handoff-readback``
     - pass: 33 files, manifest at c13ed5a with a clean tree, the top's
       views against flat timing within 24 ps, 0 failures
   * - partition's whole run
     - ``SIGNOFF PASS``, 27 checks: setup +0.350 ns, hold +0.088 ns, IR
       drop 0.120% (VDD), 35.64 mW, 862 DRC rules with the extra ones,
       mutants 93.3% of 30 and 90% of 20, lines 99.5%, branches 98.7%
   * - top's whole run
     - no verdict: still running at 13:20, after 10 checks passed (design,
       size, structure, crossings, equiv, rtl, antenna, bench 16 of 16,
       placement, DRC) and none failed. Run 32 judged the same layout to
       ``SIGNOFF PASS``

The sign-off lines::

   PASS  mutants      2 of 2 items passed, 6536 s
   PASS  rtl          7 of 7 items passed, 6619 s
   SIGNOFF PASS rp3a_link: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   PASS  bench        16 of 16 items passed, 6226 s
   PASS  drc          3 of 3 items passed, 7440 s

The partition's survivors are 10 (``u_framer.frame_start`` never reset) and
21 (``word_first`` stuck at 1 in ``starts_message``), and 98 and 108 of the
control draw; 105 was set aside by the command's own rule. The top's survivors are given above.
None was read further or given a new test.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 (0d536b3)
     - Run 31 (c13ed5a)
   * - Partition setup / hold (sign-off)
     - +0.040 / +0.077 ns
     - +0.350 / +0.088 ns
   * - Top setup / hold (sign-off)
     - +0.452 / +0.100 ns
     - not recorded here; +0.561 / +0.042 ns on the same layout in run 32
   * - Flat setup / hold
     - +0.050 / +0.102 ns
     - +0.364 / +0.077 ns
   * - Partition cells (sign-off count) / utilization
     - 18,255 / 63.6%
     - 18,483 / 63.7%
   * - Top-logic utilization
     - 58.9%
     - 59.3%
   * - Idle power
     - 5.28%
     - 5.59%
   * - Partition mutants / control
     - 93.3% / 80%
     - 93.3% / 90%
   * - Top mutants / control
     - 86.7% / 75% (run 30)
     - 86.7% / 75% (``--only`` run)

Not run: the top's extra DRC rules (``make drc-extra-top``), a release run
(``--release``, which compares with the record and cannot write it in the
same run), the bench at seeds other than sign-off's, and the reference
model's hunt, which still takes the first idle byte alone (the tests do not
use it).
