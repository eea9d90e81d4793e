Enable fault behind a waiting baseband head, and make signoff at the fix
=========================================================================

The top's whole run at ee4c18e
------------------------------

A whole run of the top, ``signoff run signoff/rp3a_top.toml -D
partition_views=finish -j 8``, was started in a clean clone of commit
ee4c18e after the partition's pass of run 28. In its first 60 minutes it
passed lock, design, size, structure, equivalence (1,647 s), crossings,
bench (3,204 s) and LVS (3,523 s). It was then stopped, without a verdict and
without a record, because the ``enable`` fault below changed the RTL.

The ``enable`` fault
--------------------

The top's bench runs each test from one seed in sign-off. Run with other
seeds, ``enable`` failed: in the simulator at seed 1, and in the sign-off
bench's simulator at seeds 4, 5, 10 and 12. The two simulators draw
different stimulus from the same seed, since the bench seeds only its main
process.

Trace of the failing message ``800d48`` (simulator, seed 1):

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 207,013.3
     - accepted at the baseband input, mask links 0 and 1, while link 1 is
       disabled
   * - 207,013.3 to 207,880
     - waits about 132 cycles behind the baseband head, which waits on link
       0's class 0 at almost-full
   * - 207,533.4
     - ``LINK_CTRL`` enables link 1 again
   * - 207,626.7
     - link 1 active again in the crossbar
   * - 208,026.73
     - ``800d48`` reaches the head and is granted to link 1
   * - 213,767.0
     - its copy leaves on lane 1, which the bench's scoreboard had counted
       as dropped

Cause: the crossbar removed a disabled link from the masks of the baseband
head and of the copies at the link inputs, but not from the entries waiting
behind the baseband head. An entry accepted while a link was inactive, whose
link ran again before the entry reached the head, was still sent to that
link. The specification (section 10, rule a) drops every copy for a link
that was disabled while the copy waited; section 9.2 removes such copies
from all masks when the link is disabled.

Fix (commit f81954a, ``rtl/message_crossbar.sv``): each of the six entries of
the baseband input buffer keeps four bits, one per link, set when the link
is inactive at any time while the entry is held and written from the link's
state when the entry is written. At the head the links marked so are taken
out of the live set: their copies are not requested, do not block the head
on an almost-full flag, and are dropped and counted in ``XBAR_DROP`` 4. The
change adds 24 registers. The three other link input buffers are unchanged:
a link's messages are dropped at its input while the link is disabled and
egress from a link that is not running is ignored (section 9.2), so no
entry there can cross a restart; this was argued, not simulated.

Test: the ``enable`` test gained the step ``restart_behind_waiting_head``.
Link 1 is disabled; 24 messages each go to link 0's classes 7, 6 and 5 and
then to class 3, so that class 3 is at almost-full; four messages for links 0
and 1 in class 3 are accepted and wait; link 1 is enabled again before they
move. The bench checks that the head did wait (a bench fault otherwise),
that no copy reaches link 1, and that ``XBAR_DROP`` 4 reads 4.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``enable`` with the new step, simulator
     - ``enable`` with the new step, sign-off bench's simulator
     - Other 11 tests
   * - earlier crossbar (1dd7a3d)
     - fails at seeds 1 to 4
     - fails at seeds 1 to 12 (``XBAR_DROP 4 reads 1, but 4 copies for link
       1 were accepted while it was disabled``)
     - not run
   * - fixed crossbar (f81954a)
     - passes at seeds 1 to 4
     - passes at seeds 1 to 12 (``counted 4 (crossbar 4, queues 0)``)
     - pass at seed 1 (simulator); pass in the whole runs below

The sign-off bench's simulator was run outside sign-off for this table: the
bench built once with each crossbar and the kit's memory models, and
``+test=enable +seed=N`` run for each seed.

A case the directed step does not cover: a head held by a full baseband
output FIFO rather than by a link's almost-full flag.

The top's floorplan after the fix
---------------------------------

The fix adds 164 cells to the top's synthesis (55,906 to 56,070). With the
floorplan of run 28 unchanged, placement pushed register-port logic, flops
and clock buffers into the mouth of the west channel and the top kept
overflow before detailed routing. The floorplan now closes the channel's last
300 um (x = channel end less 300 um to the channel end) to cells by a hard
placement blockage, beside the soft blockage over the whole channel (commit
9757d50). Figures are tracks of the router's final congestion report; the
layouts are the same up to the route stage at any checkout path.

.. list-table::
   :header-rows: 1

   * - Layout
     - ee4c18e (run 28)
     - fix only
     - fix and blockage (9757d50)
   * - Synthesis cells
     - 55,906
     - 56,070
     - 56,070
   * - Floorplan-stage route, total
     - 0
     - 8
     - 17
   * - After placement, final report
     - 1
     - 30
     - 0 (router's last overflow line: 3 tracks)
   * - Before detailed routing, final report
     - 0
     - 4: three at the channel mouth (x = 864 to 986 um, y = 1,101 to 1,130
       um), one at x = 2,066 to 2,073 um, y = 1,332 to 1,339 um
     - 0 (router's last overflow line: 1 track; the congestion report lists
       two cells beside u_link2's pin corner, capacity 26 and 17, each one
       over)
   * - Top logic utilization
     - 60.8%
     - 59.7%
     - 58.9%

A Metal3 adjustment of 0.0 over the channel, tried on the fix alone, made it
worse (163 tracks in total at the route stage) and was not taken. The
floorplan-stage route keeps 17 tracks on the spine's east edge beside the
corridor (x = 2,030 to 2,081 um, y = 1,087 to 1,318 um); this and the placed
line are listed in ``signoff/pending``.

Stage figures of the top at 9757d50 (the same at 0d536b3, whose changes
after it are documents only), worst slack at the slow corner and hold at the
fast corner as the flow reports them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
   * - place
     - +0.90
     - -0.20
     - 6,594,790
   * - cts
     - +0.99
     - +0.05
     - 6,630,563
   * - route
     - +0.89
     - +0.01
     - 6,644,525
   * - eco
     - +0.89
     - +0.12
     - 6,652,973

The router ends with no violation at the route and ECO stages.

Surviving mutants of the partition
----------------------------------

The six mutants that survived the partition's whole run of run 28 were read
against the RTL and run beside the unchanged partition. No test was changed
for them in this run, and they stay listed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reading
   * - 10 (``u_framer.frame_start`` never reset), 106 (``restart`` stuck
       at 0 in ``u_framer.next_b_group``), 108 (``u_framer.rule_known_a``
       stuck at 0 in ``next_a_empty``), 110 (``u_framer.second_query`` stuck
       at 1 in ``query_group``)
     - Read against the RTL and judged to change no output; a run of each
       mutated partition beside the unchanged one over 463,178 cycles of
       the bench showed no output difference. This is not a proof, and
       sign-off's own analysis left them undecided; they stay survivors.
   * - 18 (``u_deframer.word_first`` stuck at 1 in ``starts_message``)
     - Changes when a message is taken to start, and so when it reads its
       route entry; a test that catches it needs a rule on when a message
       reads its route entry, which the interface does not give. A test for
       it is open.
   * - 98 (control: ``~sweep_done`` stuck at 1 in ``u_route.table_enable``)
     - The route memory is enabled in idle cycles; this shows on
       ``reg_rdata`` only after route-table writes and never at the top's
       ports. A partition test that reads the table back after writes in
       idle cycles would catch it; it is open.

make signoff from a clean checkout at 0d536b3
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` was run once as one call in a clean
clone of commit 0d536b3 with an empty build folder, started at 09:19 UTC. It
built both layouts, ran the project's checks beside the partition's whole
run, and then the top's whole run. The top was synthesized and laid out once
in the call.

.. list-table::
   :header-rows: 1

   * - Check on the final layouts (commit 0d536b3)
     - Result
   * - ``make check-final``
     - pass: partition 63.6% of its area less the memories, top logic 58.9%
       of 2.340 mm2, die 7.726 mm2 (goal at most 7.75 mm2), 16 top chains of
       at most 860 flops, 8 partition chains of at most 464
   * - ``make flat-timing``
     - pass: setup +0.050 ns (func, slow), hold +0.102 ns (func and shift,
       fast); shift setup +9.546 ns; every PHY pin and partition boundary
       met, boundaries at least +0.984 ns setup
   * - ``make scan``
     - pass: 48 chains flushed
   * - ``make reset-x``, ``make reset-x-netlist``
     - pass: 12 of 12 control outputs known for 32 cycles after reset
   * - ``make idle-power``
     - pass: 5.28% of the workload's standard-cell power (limit 15%)
   * - ``make handoff``, ``make handoff-readback`` (same clone, after the
       project's checks)
     - pass: 33 files, 711 MB, manifest at 0d536b3 with a clean tree; the
       top's views against flat timing within 33 ps at the slow corner
       (``scan_in[24]`` setup +2.664 against +2.697 ns) and 20 ps at the fast
       corner, tolerance 50 ps

The partition's whole run passed every check, the kit's extra DRC rules
included, with the same figures as run 28 (setup +0.040 ns, hold +0.077 ns,
9.3006 cycles a message)::

   SIGNOFF PASS rp3a_link: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's whole run failed on the mutants alone, after 107 minutes::

   PASS  ir           4 of 4 items passed, 5996 s
   PASS  drc          3 of 3 items passed, 6365 s
   FAIL  mutants      1 of 2 items passed, 6389 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL rp3a_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.452 ns (slow), hold +0.100 ns, static IR drop 0.235%
VSS and 0.227% VDD (limit 2.0%), 351.2 mW at the workload (typical corner),
lines 97.9% and branches 96.5% covered, control mutants 75% of 20 (limit
70%), every bench run passing, gatesim passing from three random starts and
all ones, 590 DRC rules without a marker (the extra rules left out), LVS
clean. On this draw five of 30 survive where four may; the top's draw of
run 23 had passed. The survivors are:

* 0: a constant inverted in the restart branch of
  ``u_link0.u_deframer.group_sync`` (``rtl/link_deframer.sv``, line 156)
* 14: ``test_enable`` inverted at the clock gate of ``u_link3.u_regs_gate``
  (``rtl/clock_gate.sv``, line 12); scan mode only
* 15: ``u_phy_reset.first_stage`` stuck at 1 (``rtl/reset_sync.sv``, line 15)
* 28: ``|grant[o]`` stuck at 1 in ``u_crossbar.priority_mask``
  (``rtl/message_crossbar.sv``, line 316)
* 29: ``!fetching_b`` inverted in ``u_link1.u_framer.next_b_empty``
  (``rtl/link_framer.sv``, line 452)

and, of the control mutants, 95, 96, 99, 100 and 102. No test was added in
this run; the miss is listed in ``signoff/pending`` and the top has no
``SIGNOFF PASS`` at this commit. The continuous-integration dry run of the
same commit failed on the same check in ``bench-rp3a_top`` (19 passed, 1
failed, 8,352 s in total beside the sign-off runs), before the row was
listed. The figures of both levels are recorded in ``runs/signoff.csv``.

The kit's extra DRC rules on the top
------------------------------------

``make drc-extra-top DRC_EXTRA_JOBS=1 DRC_EXTRA_PATIENCE=8`` was started on
the top's GDS of 0d536b3 at 11:48 UTC, after the partition's pass, beside the
top's whole run, with a watch that stops it below 3.5 GB of free memory.
The extra rules' deck ran to its end on one thread in 8,820 s (11:53 to 14:20
UTC) at a peak of 9.8 GB, and its log reads::

   Number of DRC errors for maximum rule set: 0

The well deck then ended with no marker as well. The run was stopped at 14:38
UTC for the end of the session, while its back-end deck was running and
before the front-end deck, so sign-off gave no verdict and counted no
marker. The extra rules are therefore not signed off at the top; the kit's
own deck found no error on the top's GDS of 0d536b3. An earlier attempt in
the same way on the GDS of ee4c18e ran 62 minutes in the extra group at
about 7.7 GB and ended with the machine.
