Overrun kept for each class, shared reset ties, new layout
==========================================================

The slot choice of run 33 left a case in which link traffic alone stopped the
baseband input for as long as an overload lasted. The framer now keeps an
overrun for each class. Both levels were laid out once more with that change
and a flow change that keeps the partition within its utilization band, and
judged by one ``make signoff`` call. The hunt for group sync still misses a
pair behind two unchecked idle bytes; the exact hunt was built again in a
cheaper form and still does not fit the fixed outline.

Slot choice
-----------

The framer kept one overrun, for the class of the last slot, cleared it at the
commit of any other class and applied it only while that class was the
highest non-empty one. A link stream above an overloaded class sends its
messages between the overloaded class's slots, so each of them cleared the
overrun, and the almost-full baseband class below never got a slot.

Each class now keeps its own overrun (commit d68de50). It is set by a link
message dropped at the link limit after the class was sent in a slot, and it
ends at a slot that goes to a lower class at the almost-full level, or when
the class empties. A slot without a matching rule takes the almost-full class
while the highest non-empty class has an overrun. The first version judged the
end by the highest class at the commit. A class 7 entry that arrived between
the choice and the commit then left the overrun of class 5 standing, and class
0 took the next slot too. The new check caught it at seeds 1, 4, 9 and 10,
and the end is now judged by the class sent.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``stream_beside_overloaded_class`` (``multicast``), last 15,000 cycles
     - RTL of 4e45007, seeds 1 to 3
     - commit d68de50, seeds 1 to 10
   * - stream messages on lane 2 / sent, ``QUEUE_DROP`` 7
     - 1,469 / 1,469, 0
     - 1,456 to 1,469 of as many, 0
   * - class 7 / class 5 / class 0 slots on lane 2
     - 1,000 / 614 / 0
     - 997 to 999 / 307 or 308 / 307 or 308
   * - longest wait at ``bb_in``
     - 19,942 to 19,944 cycles
     - 116 to 128 cycles
   * - link 2 class 0 level, reads below 24
     - 25, 0 of about 900
     - 23 to 25, 37 to 55 of about 900
   * - verdict
     - fail (stall, count, level)
     - pass

With the first version, seed 1 gave class 5 264 of 614 shared slots and
seeds 4, 9 and 10 gave it 24, 0 and 0, and the share check failed. A copy that
sends any almost-full class first loses 980 of 1,456 stream messages and
fails the stream check. The earlier overload and stream checks pass as before,
and all fourteen sign-off tests pass at seeds 1 to 5 on the RTL of commit
d68de50 with this bench.

Partition area
--------------

With the new framer the partition's final layout came to 64.4% of its area
less the memories, above the 62% +-2 band at the fixed outline. Each constant
pin had its own tie cell (2,236 of them, 0.016 mm2), since the tie fan-out was
split with a separation, which also keeps repair from merging them again.
Without the separation, neighbouring registers share the tie on their reset
pins, and memory pins keep one each (commit b0cb409).

.. list-table::
   :header-rows: 1

   * - Partition, final layout
     - 1 tie cell a pin
     - ties shared by registers
   * - tie cells
     - 2,236
     - 1,461
   * - utilization
     - 64.4%
     - 63.2%
   * - setup after placement
     - -0.09 ns
     - -0.08 ns
   * - overflow after placement (router's last line)
     - 2 tracks
     - 3 tracks

Hunt for group sync
-------------------

The bench's ``hunt_crowded`` test gained 24 cases drawn from the seed (commit
411ed35): an unpaired K28.5 at byte P, a stray K28.5 at P+a and clean groups
from P+d, eight cases each at 1x, 2x and 4x. On the RTL all 26 cases of the
test fail at seeds 1 and 2, with sync 413 to 479 bytes after P+d+400, that is
at P+d+800, and 0 of 21 messages of that group.

The exact hunt needs the idle bytes of the last 400 bytes, 400 bits of state,
since any of them can pair with a later one. It was built in the cheapest
register form found: a shift register of 100 words of 4 lane bits behind its
own clock gate, with the reset but no clear at a restart, and a 7-bit count
that takes pairs only once 100 words have entered since the restart. On that
RTL ``hunt_crowded`` passes at seeds 1 and 2 (all 26 cases), and ``enable``,
``rates`` and ``reset_alone`` at seed 1. Synthesis grew from 331,291 to
351,298 um2 of cells, and the partition's final layout came to 68.0% against
63.8% without it, past the band's 64% at the fixed outline (rows
``34_exact_hunt_trial`` of the table of runs; that trial carried the first
version of the framer change and the shared ties). Holding the
history in the message registers, which are idle while the deframer hunts,
would need a multiplexer on about 400 register inputs; by the growth above
it would still place the partition at about 64% to 64.5%, and it was not
built. The miss stays listed (``hunt_crowded_pairs``) and specification
section 1.4 states it.

The layout and sign-off
-----------------------

``make signoff SIGNOFF_ARGS="--record -j 11"`` ran in a clean clone of
commit b0cb409 with an empty build folder, from 03:38 to 04:12 UTC. Both
levels were laid out (the partition to GDS in 34 s, the top in 1 min 57 s),
the project's checks ran on the final layouts beside the partition's whole
run, the top's whole run followed, and every step passed.

.. list-table::
   :header-rows: 1

   * - Check (commit b0cb409)
     - Result
   * - ``make eq-rp3a_link``, ``make eq-rp3a_top``
     - ``EQUIVALENT (exit 0)`` at both levels, final netlists
   * - ``make check-final``
     - pass: partition 63.2% of 0.692 mm2, top logic 59.0% of 2.340 mm2,
       die 7.726 mm2, chains of at most 465 and 861
   * - ``make scan``, ``make reset-x``, ``make reset-x-netlist``
     - pass: 48 chains flushed, 12 control outputs known
   * - ``make flat-timing``
     - pass: setup +0.392 ns (func, slow), hold +0.072 ns (fast); every
       partition boundary at least +1.074 ns setup and +0.222 ns hold
   * - ``make idle-power``
     - pass: 5.61% (11.2 mW against 200.5 mW, limit 15%)
   * - partition's whole run
     - ``SIGNOFF PASS``, 28 checks, lock included: setup +0.400 ns, hold
       +0.098 ns, IR drop 0.124% (``VDD``), 35.38 mW, 862 DRC rules with the
       extra ones, LVS clean, lines 99.5%, branches 98.8%, mutants 96.7% of
       30 and 90% of 20
   * - top's whole run
     - ``SIGNOFF PASS``, 30 checks: setup +0.754 ns, hold +0.050 ns (fast
       corner, ``bb_in_data[29]`` to the baseband port's input register),
       IR drop 0.235% (``VSS``) and 0.228% (``VDD``), 354.93 mW, 590 DRC
       rules without the extra ones, LVS clean, lines 98.9%, branches 98.4%,
       mutants 90.0% of 30 and 85% of 20, die 7.726 mm2

The sign-off lines::

   SIGNOFF PASS rp3a_link: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rp3a_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``make handoff`` and ``make handoff-readback`` then ran in the same clone:
33 files (705 MiB), and the top's slow and fast views agree with flat timing
within 38 ps at every judged port (``scan_in[24]`` setup at the slow corner,
+2.869 ns against +2.907 ns), 0 failures.

``make signoff SIGNOFF_ARGS="--release -j 11"`` ran from a clean clone of
commit e752e91 (this record's first commit, with ``runs/signoff.csv``), from
04:41 to 05:15 UTC. It rebuilt the same layouts (the final DEF of each level
byte for byte that of the recording run) and both levels passed with the
recorded figures::

   SIGNOFF PASS rp3a_link: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS rp3a_top: 31 passed; not applicable: frozen, rebuilt, faults

A ``make ci`` from a clean clone of commit b0cb409 with an empty ``HOME``
passed 20 steps and failed the last, ``idle-power``, whose simulator build
stopped with "No space left on device": build folders of earlier runs had
filled the disk. After they were removed, ``make idle-power`` passed in the
same build folder (5.61%). ``make ci`` from a clean clone of commit 8edb33b
(the documents of this run) with an empty ``HOME`` then passed 21 of 21 steps
in 1,759 s, beside the drc-only run below.

``make drc-extra-top`` (patience 4, two jobs) ran the kit's extra rules on
the top's GDS of the recording run from 04:11 to 07:03 UTC. It passed::

   PASS  drc          3 of 3 items passed, 10296 s

Its deck log ends with "Number of DRC errors for maximum rule set: 0"; the
two Metal4 area markers inside partition outlines that run 33's log counted
are not there. Density was not checked. The disk of the machine filled up
while this run was in its first half, which stopped the CI run above; the
run's reports written before and after that time were read and are whole.

Placement (``make check-placed``): partition setup -0.08 ns (TNS -2.97 ns)
and 3 tracks of overflow in the router's last line, both listed; top +0.84
ns and 1 track, listed. The final congestion report before detailed routing
has no overflow at either level, and the router closed both with no
violation.

Survivors
---------

The partition's survivors are 10, and 98 and 108 of the control draw (105
set aside by the command's own rule); the top's are 14, 15 and 29, and 96,
97 and 103 of the control draw. They are the survivors of run 33 under new
numbers, where a number moved; run 33's top 91, in the single overrun that
this run replaced, is gone. None has a test. The reasons below come from
reading the RTL; none was proved.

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
   * - Partition 108: ``rule_known_a`` stuck at 0 in ``next_a_empty``
     - Candidate a stays not ready instead of ready and empty while every
       queue is empty, and both send an empty message (run 33, as 109).
   * - Top 14, 15 and 29
     - As in run 32: an open register clock gate adds edges to registers
       whose write conditions are unchanged; the PHY reset releases one
       ``phy_clk`` edge earlier, within the specified three; a message three
       cycles before the first slot 0 after a restart goes in slot 0 instead
       of slot 1, which the specification allows.
   * - Top 96: ``next_a_class != wanted_a`` inverted in link 3's ``stale_a``
     - A class that becomes the wanted one during the slot before is taken
       one slot later, which the specification does not fix (run 33, as 97).
   * - Top 97: counter select inverted in link 2's ``carry_pending``
     - Needs a 16-bit counter to carry at the moment it is read, 65,536
       counted events (run 33, as 98).
   * - Top 103: a constant bit of ``buffers_empty`` inverted
     - Any message left in an input buffer comes with a grant, a queued
       output or a full output FIFO, each of which keeps the crossbar clock
       running (run 33, as 104).

Weaknesses of the new checks
----------------------------

- ``stream_beside_overloaded_class`` runs one pattern at 4x only: two links
  flooding one class, a stream of 13 a group above it and the baseband below.
  It checks the shares by counts per class, not slot by slot, polls the class
  0 level about every 17 cycles, and bounds the baseband's wait loosely (390
  cycles against 116 to 128 seen). Class 7's latency and the baseband's own
  traffic are checked only by the scoreboard.
- The new ``hunt_crowded`` cases draw a and d at random; where P+d falls in
  the same word as P+400 (d of 397 or more, P on lanes 1 to 3, about 0.4% of
  draws) the present hunt meets the requirement, so such a draw passes.

Not run
-------

- The bench at other seeds than those named above (all fourteen tests at
  seeds 1 to 5, ``multicast`` at 1 to 10). The reasons for the survivors
  were not proved.
- The message-register form of the exact hunt was not built.
