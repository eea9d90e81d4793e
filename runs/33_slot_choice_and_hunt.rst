Slot choice after an overrun, the hunt's two oldest candidates, new layout
==========================================================================

Two of the mends of run 31 left faults, each of which needed an RTL change.
Both levels were laid out once more with both changes, at the fixed outline,
and judged by one ``make signoff`` call.

Faults and their mends
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause and mend
     - Test, before and after
   * - A link stream that fitted its link was dropped while the baseband
       kept a lower class at 24 entries
     - Every slot without a matching rule went to the highest class at the
       almost-full level whenever one was set. A baseband backlog holds its
       class at 24 at every decision, so a link class above it got no such
       slot and filled to the link limit. A slot without a rule now takes the
       highest non-empty class, and an almost-full class goes ahead of it
       only after an overrun of that class: it was sent in the slots since
       another class was last sent and still dropped a link message at the
       link limit. The jump ends the overrun, so the overloaded class keeps
       every other slot at least (commit 300d43f).
     - ``multicast``, ``stream_over_baseband_class``: links 0 and 2 at 1x and
       then 4x, link 0 sends three messages a group to link 2 class 7 in
       slots 2, 9 and 16, the baseband offers a message every cycle, four in
       five for link 2 class 0, no rule enabled. Before (3bfcb59 RTL, seeds
       1 and 2): 159 of 180 stream messages lost at 1x, 15 and 29 at 4x,
       ``QUEUE_DROP`` 7 equal. After: 180 of 180 at both rates,
       ``QUEUE_DROP`` 0, about 1,120 baseband messages on lane 2.
   * - Group sync came a group late when an idle byte fell between a valid
       idle byte and the check of an older candidate
     - The hunt kept one checked candidate and one later one, and each new
       idle byte replaced the later one. The second candidate is now taken
       only while its place is free, so later idle bytes never displace a
       kept one; in a word that opens the hunt with several idle bytes the
       second candidate is the one after the first (commit 3a73354).
     - ``enable``, ``test_third_idle``: ten cases of an unpaired K28.5 at P,
       clean groups from P+d and one, two or three strays (K28.5 or K28.7)
       after P+d within the first group, among them d = 357, 251, 316 and
       240 with one stray at +3, +94, +9 and +40. Before (3bfcb59 RTL, seeds
       1 to 3): all ten fail twice, sync not set 20 words after P+d+400 and
       0 of 21 messages. After: pass at seeds 1 to 6.

Three earlier versions of the slot choice failed the earlier overload check
(``overload_under_baseband``). Letting an almost-full class go ahead only
while every non-empty class above it was held at the link limit failed at seed
3: a class between the two that only the baseband filled stayed below the
limit and was never sent, since the overloaded class above it took every slot,
so the baseband head waited as before (2,015 cycles). Judging only the highest
class, by a flag set at a drop and cleared below the limit, failed at the same
seed: the flag fell at each send of that class and rose too late for the read
before the next slot. An overrun cleared at every send jumped in only some
slots, and 26 to 46 baseband messages left in the check's 1,400 cycles at four
of seeds 1 to 6 (50 needed). The overrun is set by any drop after the class
was sent and holds while the same class is sent again, which keeps the jump in
time. The reference model's slot choice follows the same rule; the bench's
slot check still accepts a lower class that may hold 24 entries, since it does
not follow overruns.

The first version of the hunt kept every idle byte of the last 100 words, a
bit per byte lane (400 registers), and paired each with the one 400 bytes
before it. It passed all twelve cases of the new check, but the partition's
cells with scan grew from 0.382 to 0.421 mm2 and the floorplan sized the
partition 1,156.68 um tall, 64 um more than the outline; at the top's 1.30
aspect the die would have grown in both directions, far past its 7.75 mm2
goal. With two kept candidates the deframer stays at its former size. The
two cases that put two unchecked idle bytes before the first clean one (an
unpaired K28.5 with strays 150 and 3 bytes, or 44 bytes, before P+d) still
bring sync a group late; they run as ``hunt_crowded``, outside the sign-off
list, and fail (4 errors). Specification section 1.4 states the limit.

The reference model's hunt took the first idle byte alone; it now keeps the
two oldest unchecked idle bytes (commit a7eab87). The bench's far-end model
hunts once, in ``multicast``, and reaches sync there as before.

Outline
-------

With the framer's change the netlist's cells with scan came to 0.383 mm2
(0.382 before), and at 62% the floorplan would have sized the partition one
row taller (core height 1,088.64 um against 1,084.86 um). The top's spine
follows the die's aspect, so the die would have grown to about 3,188 x
2,442 um, 7.785 mm2. The partition now keeps its frozen core height as well
as its width (commit 7086744) and is placed at 62.3% (planned).

The layout and sign-off
-----------------------

``make signoff SIGNOFF_ARGS="--record -j 11"`` first ran in a clean clone of
commit 7086744 with an empty build folder, from 22:34 to 23:06 UTC. Both
levels were laid out (the partition to GDS in 34 s, the top in 2 min 11 s),
the project's checks ran on the final layouts beside the partition's whole
run, the top's whole run followed, and every step passed. The reference
model and the bench changed after it (commits a7eab87 to c29e439), so the
same call ran again in a clean clone of commit c29e439, from 23:44 to 00:16
UTC. It rebuilt the same layouts: the final DEF of each level is byte for
byte that of the first call, and the top's GDS differs only in the date
fields of its library and cell records (compared record by record with those
fields left out). The figures below are those of the second call; the first
gave the same figures, apart from the bench, whose changed checks it did not
hold.

.. list-table::
   :header-rows: 1

   * - Check (commit c29e439)
     - Result
   * - ``make eq-rp3a_link``, ``make eq-rp3a_top``
     - ``EQUIVALENT (exit 0)`` at both levels, final netlists
   * - ``make check-final``
     - pass: partition 63.8% of 0.692 mm2, top logic 59.0% of 2.340 mm2,
       die 7.726 mm2, chains of at most 464 and 861
   * - ``make scan``, ``make reset-x``, ``make reset-x-netlist``
     - pass: 48 chains flushed, 12 control outputs known
   * - ``make flat-timing``
     - pass: setup +0.221 ns (func, slow), hold +0.092 ns (fast); every
       partition boundary at least +0.812 ns setup and +0.219 ns hold
   * - ``make idle-power``
     - pass: 5.37% (10.8 mW against 200.4 mW, limit 15%)
   * - ``make handoff``, ``make handoff-readback``
     - pass: 33 files (702 MiB), the top's views against flat timing within
       18 ps, 0 failures
   * - partition's whole run
     - ``SIGNOFF PASS``, 28 checks, lock included: setup +0.208 ns, hold
       +0.068 ns (``scan_in[2]``, fast corner), IR drop 0.129% (``VSS``),
       35.32 mW, 862 DRC rules with the extra ones, LVS clean, lines 99.5%,
       branches 98.7%, mutants 96.7% of 30 and 90% of 20
   * - top's whole run
     - ``SIGNOFF PASS``, 30 checks: setup +0.536 ns, hold +0.101 ns (shift,
       fast corner, ``bb_in_data[86]`` to the baseband port's input
       register), IR drop 0.235% (``VSS``) and 0.227% (``VDD``), 354.82 mW,
       590 DRC rules without the extra ones, LVS clean, lines 98.9%,
       branches 98.4%, mutants 90.0% of 30 and 80% of 20, die 7.726 mm2

The sign-off lines::

   SIGNOFF PASS rp3a_link: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rp3a_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``make ci`` from a clean clone of commit c29e439 with an empty ``HOME``
passed 21 of 21 steps in 1,645 s.

``make signoff SIGNOFF_ARGS="--release -j 11"`` then ran from a clean clone
of commit 31bc8ec (records and documents after c29e439), from 00:51 to 01:23
UTC, with the release bars and the comparison of every figure with
``runs/signoff.csv``. Both levels passed with the recorded figures::

   SIGNOFF PASS rp3a_link: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS rp3a_top: 31 passed; not applicable: frozen, rebuilt, faults

``make drc-extra-top`` (patience 4, two jobs) ran the kit's extra rules on
the top's GDS of the first call (the same layout) from 22:47 to 01:33 UTC.
It passed::

   PASS  drc          3 of 3 items passed, 9801 s

Its deck log counts 2 errors of the maximal rule set, both of rule M4.d
(Metal4 area at least 0.144 um2), at (1,099.1, 822.6 to 823.3) um inside
u_link0 and (2,074.5, 837.8 to 838.5) um inside u_link2, at their pin edges;
the check takes the partitions as black boxes and leaves markers inside
them out. In the merged GDS, read with KLayout, each of those pads of the
partition's via stacks merges to 0.1449 um2, and the partition's GDS alone
has no Metal4 polygon under 0.144 um2; the partition's own run with the
extra rules has no marker. Run 32's drc-only run had no such marker, since
the partition's routing then had no pad there. Density was not checked.

Placement (``make check-placed`` in the clone of the first call): partition setup -0.09 ns
(TNS -3.31 ns) and 2 tracks of overflow, both listed; top +0.87 ns and 1
track, listed. The final congestion report before detailed routing has no
overflow at either level, and the router closed both with no violation.

Survivors
---------

The partition's survivors are 10, and 98 and 109 of the control draw (105
set aside by the command's own rule); the top's are 14, 15 and 29, and 91,
97, 98 and 104 of the control draw. All but top 91 are the survivors of run
32 under new numbers, and none has a test. The reasons below come from
reading the RTL and, where said, from runs; none was proved.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason no check was written
   * - Partition 10: ``u_framer.frame_start`` never reset
     - Read only together with ``tick``, which has the reset and loads on the
       same edges, so it never changes an output (run 32).
   * - Partition 98: route table enable held on
     - Idle cycles read the table, which changes the partition's
       ``reg_rdata`` after a ROUTE write; the top takes ``reg_rdata`` only
       for reads, and no top port shows it (run 32).
   * - Partition 109: ``rule_known_a`` stuck at 0 in ``next_a_empty``
     - Candidate a stays not ready instead of ready and empty while every
       queue is empty, and both send an empty message (run 32, as 108).
   * - Top 14, 15 and 29
     - As in run 32: an open register clock gate adds edges to registers
       whose write conditions are unchanged; the PHY reset releases one
       ``phy_clk`` edge earlier, within the specified three; a message three
       cycles before the first slot 0 after a restart goes in slot 0 instead
       of slot 1, which the specification allows.
   * - Top 91: link 2's ``sent_class`` and ``sent_full`` loaded in every
       cycle but the commit
     - The overrun then follows the class being prepared. At seed 1 the
       overloaded class 7 still takes 76 of 150 slots in
       ``overload_under_baseband``, inside the rule's bound of every other
       slot, and the baseband moves. At seeds 2, 5 and 6 the same check
       fails on it (the baseband waits 2,018 cycles and more). Restarting
       links 1 and 3 at byte phases 7, 11 and 17 within the seed-1 run left
       class 7 at 76 to 79 of 150, so no check at the sign-off's seed was
       found.
   * - Top 97: ``next_a_class != wanted_a`` inverted in link 3's ``stale_a``
     - A class that becomes the wanted one during the slot before is taken
       one slot later, which the specification does not fix (run 32, as 96).
   * - Top 98: counter select inverted in link 2's ``carry_pending``
     - Needs a 16-bit counter to carry at the moment it is read, 65,536
       counted events (run 32, as 97).
   * - Top 104: a constant bit of ``buffers_empty`` inverted
     - Any message left in an input buffer comes with a grant, a queued
       output or a full output FIFO, each of which keeps the crossbar clock
       running (run 32, as 103).

Weaknesses of the new checks
----------------------------

- ``stream_over_baseband_class`` uses one route (link 0 to link 2), one pair
  of classes (7 over 0) and one evenly spaced pattern of three messages a
  group, at 1x and 4x, with no slot rule and no 2x run. It checks loss and
  ``QUEUE_DROP`` only, not how long stream messages wait, and bounds the
  baseband's share loosely (half of the 18 free slots a group). Its count of
  stream messages holds only because the other far ends are quiet.
- The overload side of the rule (an almost-full class ahead of an overloaded
  one) is judged only by ``overload_under_baseband``, at one rate.
- ``test_third_idle`` covers link 0 at 4x only. Group sync is bracketed (clear
  45 words before the second clean idle byte, set 20 words after it), not
  timed to the byte. The far-end model is off for the first group, so the
  code error that an in-group stray makes is not checked against
  ``SYNC_ERRORS``, and the strays before P+d lie in fill bytes, not in
  messages.

Not run
-------

- The bench at seeds other than sign-off's beyond those named above: all 14
  tests at seeds 1 to 3, ``multicast`` and ``enable`` at seeds 1 to 6 on the
  RTL.
- The reasons for the survivors were not proved, and the top 91 bound was
  judged at one rate.
