Top overflow at its cause, and the whole sign-off runs
======================================================

Cause
-----

The top of run 27 kept 1 track of global-route overflow after placement and 7
before detailed routing (final congestion report, 1 / 2 / 7 on Metal2 to
Metal4), in three places, each read from the router's congestion report on a
rebuild of commit 6c9565d:

* The west channel's mouth, x = 0 to 7.2 um, y = 1,094 to 1,109 um,
  horizontal. The 126 west ports and the six clock and reset ports were
  packed on consecutive tracks into the lower 28 um of the 39.9 um channel,
  so that each router cell at the edge took 34 pins against a capacity of 27.
* The column of router cells that u_link2's and u_link3's west edge cuts,
  x = 2,059.2 to 2,066.4 um, vertical. The edge stood at x = 2,064.96 um,
  1.44 um into that column, and a cut cell keeps only the tracks outside the
  partition (capacity 18 against 26 beside it), right where the wires fan
  along the edge into the pin corners.
* The cells beside u_link2's pin corner, x = 2,037 to 2,059 um, y = 1,289 to
  1,346 um, vertical, with capacities of 16 to 17. A TopMetal1 strap stood at
  x = 2,054.8 um; every strap carries a via stack down to each Metal1 rail,
  which takes Metal2 and Metal4 tracks along its whole column. The straps
  alternate VDD and VSS every 37.8 um from an offset counted from the die's
  origin, so their place against the partition edges was chance. A strap at
  x = 1,109.8 um did the same beside the western partitions' pin edge.

Trials
------

Each trial is the previous one with one change, judged on the top's
placement, the floorplan-stage route and the route before detailed routing.
Figures are tracks of the final congestion report (horizontal / vertical /
total) where they were read, and else the router cells that the congestion
report lists.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - After placement
     - Floorplan stage
     - Before detailed routing
   * - T0
     - run 27 as committed
     - 1 cell listed, u_link2's corner (capacity 18)
     - 0 / 1 / 1
     - 1 / 2 / 7
   * - T1
     - eastern partitions on the router's cell grid (x = 2,066.4 um); west
       pins spread evenly over the whole channel
     - not read
     - 1 / 1 / 6
     - 1 / 0 / 3: the channel's interior (x = 230 to 245 um) and u_link2's
       corner
   * - T2
     - Metal3 adjustment 0.15 in place of 0.3, as in the partition: the
       channel holds no logic, so the share kept for cells' pins is not
       needed there
     - 1 cell listed
     - 0 / 0 / 0
     - 7 cells listed, all vertical: u_link2's corner and beside the
       strap at x = 1,109.8 um
   * - T3
     - Metal2 adjustment 0.2 in place of 0.3
     - none listed
     - 0 / 0 / 0
     - 2 cells listed, at u_link2's corner (capacity 17)
   * - T4
     - TopMetal1 straps 10.6 um from both pin edges (offset 14.58 um)
     - none listed
     - 1 / 0 / 1
     - none listed
   * - T5
     - TopMetal1 straps 29.5 um from both pin edges (offset 71.28 um): the
       straps that fall on a partition are left out, so the first strap
       inside the spine stands as far from each edge as the spacing allows
     - none listed
     - 0 / 0 / 0
     - 1 cell listed at u_link2's corner, capacity 27, usage 28
   * - T6
     - T5 with Metal2 adjustment 0.15
     - none listed
     - 0 / 0 / 0
     - 1 cell listed at u_link2's corner; hold -0.00 ns at the route stage;
       not taken
   * - T7
     - T5 with the eastern partitions one router cell further east (x =
       2,073.6 um, spine 973.44 um, die 3,173.76 x 2,434.32 um = 7.726 mm2)
     - 0 / 1 / 1 (below)
     - 0 / 0 / 0
     - 0 / 0 / 0

Fix
---

T7 is commit 96d5f65. The floorplan puts the eastern partitions' pin edge on
the router's cell grid and one cell further east, sets the TopMetal1 offset
from the spine's two edges, spreads the west pins over the whole channel, and
sets the top's Metal2 and Metal3 adjustments to 0.2 and 0.15. The die grows by
8.64 um in width to 7.726 mm2, inside the goal of at most 7.75 mm2.

The partition was then changed once more for a DRC fault (below, commit
ee4c18e), which gave the top a new synthesis and layout from the same
floorplan. On that final top the router ends with no violation; the worst
slack reads +0.26 ns setup and +0.03 ns hold at the route stage, and +0.21 ns
and +0.11 ns after the ECO stage. Final congestion report of the top before
detailed routing::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          528897        150642           28.48%             0 /  0 /  0
   Metal3          658428        194111           29.48%             0 /  0 /  0
   Metal4          618560        239559           38.73%             0 /  0 /  0
   Metal5          727991        242384           33.29%             0 /  0 /  0
   TopMetal1        43221          6236           14.43%             0 /  0 /  0
   Total          2577097        832932           32.32%             0 /  0 /  0

The router's own overflow line of the same step reads ``Overflow: 2 tracks on
2 gcell edges, 0 edges short of tracks``, which the final report does not
show on any layer; the project's tables take the final report. After
placement one cell stays over by one track (final report 1 / 0 / 1): x =
2,066.4 to 2,073.6 um, y = 1,332 to 1,339.2 um, horizontal, capacity 26 and
usage 27, the spine's last column just below u_link2's pin corner, where the
wires from the corridor turn north. On the layout of 96d5f65 the placed cell
was another: x = 828 to 835.2 um, y = 2,217.6 to 2,224.8 um, capacity 0, a
cell that u_link1's north edge (y = 2,224.74 um) covers but for 0.06 um. A
partition edge on the cell grid there would need u_link1 at a height that is
a multiple of both the 0.42 um track pitch and 7.2 um (50.4 um steps), which
the 40 um channel does not allow. Neither level has overflow before detailed
routing.

Repeatability
-------------

A rebuild at the same checkout path gave the same top DEF at every stage. A
build of the same commit at another checkout path gave the same floorplan,
placement, clock tree and route DEFs, but a different ECO stage: identical
log lines, with the antenna diodes and repair cells placed elsewhere. The
sign-off runs below read the layout built at one path. The trial tree of T7,
at another path, gave the same utilization and flat-timing figures with a
different ECO placement; a clean checkout elsewhere builds the same stages up
to the route, and an ECO stage of its own.

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` was run once in a clean clone of
commit 96d5f65 with an empty build folder. After the partition's layout it
runs two lanes side by side, the partition's whole sign-off run and the top's
layout with the project's checks, and then the top's whole run, which reads
the partition's verdict.

In that call the top was laid out twice. The top's synthesis took the
partition's abstract slow view by a wildcard that make expands when it reads
the Makefile; at the call that built the top the view did not exist yet, so
the first top was synthesized with the partition as a box without timing.
The next call of the lane (``idle-power``) found the view, synthesized the
top again and laid it out again from the floorplan, after ``check-final``,
``scan``, ``flat-timing`` and ``reset-x-netlist`` had read the first top. The
hand-off read-back then failed for this reason (``flat timing read other
final files than these``, 1,915 port differences of up to 0.78 ns). The
synthesis now waits for the view (commit 72dbfbe), so a clean build
synthesizes the top once.

The partition's whole run failed on DRC after 94 minutes, every other check
passing::

   FAIL  drc          3 of 4 items passed, 5416 s
         fail rule/NW.b1: 68 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (221.73, 1034.43) in rp3a_link, ...
   SIGNOFF FAIL rp3a_link (not signed off): 27 passed; failed: drc; not applicable: frozen, rebuilt, levels, goals, faults, record

Every marker lies along the top edge of the route-table memory (y = 1,033.54
um) over its width. On the new outline logic stands above that memory, and
the first row above it was flipped, so its n-well, which reaches 0.39 um
beyond the cell edge, stood 1.79 um from the memory's n-well at the edge. A
flipped row within 2.19 um above a memory now gives up the sites over the
memory and its halo (commit ee4c18e; 237 um of one row, partition utilization
63.6%). The kit's well deck with sign-off's settings, run alone on the GDS
that sign-off prepares from the new partition, gives no marker; on the old
one it gave the 68 above. (The flow's own GDS, whose memories' bit cells are
empty, showed no marker on either.) The top's
whole run of 96d5f65 was stopped, since its partition had failed.

The layouts were built again in a clean clone of commit ee4c18e, and the
steps of ``make signoff`` were run there one by one rather than by one make
call: the layouts, the project's checks below, and the two whole runs with
``--record``, the partition's first and the top's 24 minutes later, so that
both fit the session.

.. list-table::
   :header-rows: 1

   * - Check on the final layouts (commit ee4c18e)
     - Result
   * - ``make check-final``
     - pass: partition 63.6% of its area less the memories, top logic 60.8%
       of 2.340 mm2, die 7.726 mm2 (goal at most 7.75 mm2), 16 top chains of
       at most 859 flops, 8 partition chains of at most 464
   * - ``make check-placed``
     - pass with three rows listed: the partition's placed setup slack
       (-0.10 ns) and overflow (4 tracks), the top's placed overflow (1 track)
   * - ``make flat-timing``
     - pass: setup +0.050 ns (func, slow), hold +0.094 ns (func, fast); shift
       setup +8.276 ns, hold +0.095 ns; every PHY pin and partition boundary
       met, boundaries at least +0.467 ns setup and +0.162 ns hold
   * - ``make scan``
     - pass: 48 chains flushed
   * - ``make reset-x``, ``make reset-x-netlist``
     - pass: 12 of 12 control outputs known for 32 cycles after reset, RTL
       and final netlists
   * - ``make idle-power``
     - pass: 6.10% of the workload's standard-cell power (limit 15%)
   * - ``make handoff``, ``make handoff-readback``
     - pass: the top's views against flat timing within 30 ps at the slow
       corner (``scan_in[38]`` setup +2.817 against +2.848 ns), tolerance
       50 ps
   * - ``make port-shares``
     - the top's share exceeds every data budget of the partition at all four
       placements and that of ``core_rst_n`` at u_link2 and u_link3;
       per-family budgets would cover it (port budgets, section 6)

Whole sign-off runs at ee4c18e
------------------------------

The partition's run, ``signoff run signoff/rp3a_link.toml -j 8 --record``,
took 91 minutes and passed every check, the kit's extra DRC rules included::

   PASS  slack        42 of 42 items passed, 1881 s
   PASS  drc          3 of 3 items passed, 3763 s
   PASS  ir           2 of 2 items passed, 5369 s
   PASS  mutants      2 of 2 items passed, 5472 s
   SIGNOFF PASS rp3a_link: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures: setup slack +0.040 ns (func, slow), hold +0.077 ns (shift,
fast), static IR drop 0.12% (limit 1.0%), power 34.7 mW at the workload,
lines 98.1% and branches 96.0% covered, mutants 93.3% of 30 and 80.0% of the
20 control mutants. The surviving mutants, which want better tests, are:

* 10: ``u_framer.frame_start`` never reset (``rtl/link_framer.sv``, line 102)
* 18: ``u_deframer.word_first`` stuck at 1 in the logic of
  ``u_deframer.starts_message`` (``rtl/link_deframer.sv``, line 263)
* 98 (control): ``~sweep_done`` stuck at 1 in the logic of
  ``u_route.table_enable`` (``rtl/link_route.sv``, line 42)
* 106 (control): ``restart`` stuck at 0 in the logic of
  ``u_framer.next_b_group`` (``rtl/link_framer.sv``, line 318)
* 108 (control): ``u_framer.rule_known_a`` stuck at 0 in the logic of
  ``u_framer.next_a_empty`` (``rtl/link_framer.sv``, line 448)
* 110 (control): ``u_framer.second_query`` stuck at 1 in the logic of
  ``u_framer.query_group`` (``rtl/link_framer.sv``, line 333)

The top's first run, started 24 minutes after the partition's, passed lock,
design, size, structure, equivalence, antenna, placement, rtl and crossings,
and its LVS ended 45 seconds after the partition's verdict was written, with
the partition's evidence looked for before it::

   ERROR lvs          10 of 11 items passed, 4092 s
         error inside/rp3a_link: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

It was stopped, and the top's run was started again once the partition had
passed.
The second run of the top, ``signoff run signoff/rp3a_top.toml -D
partition_views=finish -j 8 --record`` from the same clone, started at once
after the partition's pass. When this record was written, 94 minutes in, it
had passed lock, design, size, structure, equivalence (6 items), crossings (8
items), antenna and rtl (6 items), with its simulator builds still running,
and it had not ended at the stop. So the top has no verdict at this outline; the project's
checks above pass on the same layout, and the top's recorded figures in
``runs/signoff.csv`` are still those of run 23.

The kit's extra DRC rules on the top
------------------------------------

``make drc-extra-top`` (the top's configuration with the extra rules on,
patience 4, two jobs) was run on the top's GDS of commit 96d5f65, beside the
partition's whole run. Its front-end, back-end and well decks ended without a
marker that sign-off counts (``2 of 3 items passed``). The extra rules'
session grew to 27.7 GB of memory in 45 minutes, and a watch on the machine's
free memory stopped it when under 4 GB were left::

   ERROR drc          2 of 3 items passed, 6246 s
         error run: klayout exited with -9: no output

The extra rules have no verdict at the top. Run alone, with the whole
machine, they would need more than the 45 minutes and 28 GB seen here; run 23
saw them pass 180 minutes without a result.
