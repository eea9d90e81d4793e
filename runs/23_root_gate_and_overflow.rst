Root gate open in reset, top overflow, whole runs of both levels
================================================================

Cause
-----

The top's whole run (run 22) failed its gate-level simulation in every run
from a random start: an AXI write to link 3's route table never completed,
since the deframer's ``lookup_valid`` kept its start value behind link 3's
root gate. The gate's enable register reset to 0, so the gated registers saw
no clock edge during reset, and a reset that is already low at time zero
gives the simulator no edge either. The same run left two groups of the
kit's extra DRC rules unfinished, and the top's global routing ended with
175 tracks of overflow (142 after placement, 73 at the floorplan-stage
route).

Fix
---

* RTL (commit b5d0418, a change after freeze with the failing gate-level
  simulation as its reason): the root gate's enable register resets to 1,
  so the gate is open while ``core_rst_n`` is asserted and closes on the
  first edge after release (specification, section on clocks, table of
  clock gates). The RTL bench passed all 12 runs from random start seed 2
  and the workload from seeds 1 to 6 before the change was laid out. A
  trial of the gate-level check alone (``--only gatesim``) on the new top netlist then passed 24
  of 24 items.
* Floorplan: the changed netlist sized the partition's core 0.96 um
  narrower. The floorplan now keeps the frozen core width (1,295.04 um) and
  stops if a netlist needs more, so the outline of the RTL freeze stands.
* Top global routing: the top's cells reach their pins on Metal1 and
  Metal2, and Metal4, Metal5 and TopMetal1 carry only through-wires, whose
  straps the router already counts, so their reserved share went from 15% to
  5%. The remaining overflow lay in vertical gcells of the spine beside
  u_link3's and u_link2's pin corners, where the wires to the corridor turn
  along the partition's edge; Metal2's share went from 50% to 30%. Each step
  was judged on a copy of the project through routing, with the router's
  congestion report read after each.

.. list-table::
   :header-rows: 1

   * - Trial
     - After placement
     - Before detailed routing
     - Kept
   * - Before (this RTL)
     - 101
     - 186
     -
   * - Metal4, Metal5, TopMetal1 at 5%
     - 10
     - 26
     - yes
   * - and region adjustments (channel, pin corners)
     - 840
     - 2,765
     - no: the channel's east end lost capacity
   * - and Metal3 at 20%
     - 14
     - 28
     - no
   * - and Metal2 at 40%
     - 5
     - 10
     - superseded
   * - and Metal2 at 30%
     - 3
     - 7
     - yes

The router ends with no violation in each. The 7 tracks left lie in two
gcells that u_link3's edge cuts to 2.9 um beside its pin corner and at the
west channel's mouth.

* The top's whole run leaves out the kit's extra DRC rules, as a release of
  over 10,000 cells does (``[decks] extra_rules = false``, printed by every
  run). They run on the same GDS in a drc-only run of their own (below).

Layouts
-------

Both levels were laid out from commit 8abb85c (partition) and 61fd2b0
(top). The stage figures stand in ``runs_route.csv`` and
``runs_route_top.csv`` under this run's name.

.. list-table::
   :header-rows: 1

   * - Level
     - Overflow (placement, floorplan stage, global route)
     - Router DRC
     - Setup, hold at the last stage (ns)
     - Utilization
   * - rp3a_link
     - 1, 1, 1
     - 0
     - +0.45, +0.06
     - 49.9% of the free core
   * - rp3a_top
     - 3, 6, 7
     - 0
     - +0.72, +0.12 (ECO)
     - 44.7% of the top regions, 49.0% in the spine

Whole run of the partition
--------------------------

``signoff run signoff/rp3a_link.toml --record`` from commit 8abb85c ends
with ``SIGNOFF PASS rp3a_link: 28 passed``; frozen, rebuilt, levels, goals,
faults and record had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.436 ns (func, slow)
   * - Hold slack, worst mode and corner
     - +0.056 ns (fast)
   * - Power at the workload, typical corner
     - 35.3 mW (clock 10.5 mW)
   * - Static IR drop (limit 1.0%)
     - VDD 0.084%, VSS 0.106%
   * - Coverage (limit 90%)
     - 98.1% of lines, 96.0% of branches
   * - Mutants (limits 85% and 70%)
     - 28 of 30 over all modules, 17 of 20 in control logic
   * - Cells
     - 19,774 synthesized, 25,394 placed, 3,681 registers
   * - DRC and LVS
     - 862 rules with no marker, LVS clean
   * - Router violations
     - 0

Whole run of the top
--------------------

``signoff run signoff/rp3a_top.toml -D partition_views=finish --record``
from commit 3b5f951, with the partition's views from its routed layout and
its passing run above, ends with ``SIGNOFF PASS rp3a_top: 30 passed``;
frozen, rebuilt, faults and record had nothing to judge. The run took 51
minutes at eight jobs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.301 ns (with the partition's views)
   * - Hold slack, worst mode and corner
     - +0.113 ns
   * - Gate-level simulation
     - 24 of 24 items, random starts included
   * - Power at the workload, typical corner
     - 348.7 mW for the die, of which 237.2 mW in the partitions and the PHY
       (clock 30.8 mW)
   * - Static IR drop (limit 2.0%)
     - VDD 0.227%, VSS 0.235%, AVDD and AVSS 0.039%
   * - Coverage (limit 90%)
     - 98.1% of lines, 96.8% of branches
   * - Mutants (limits 85% and 70%)
     - 26 of 30 over all modules, 16 of 20 in control logic
   * - Cells
     - 49,701 synthesized, 66,974 placed, 12,323 registers
   * - DRC
     - 590 rules of the main decks with no marker; the partition taken from
       its passing run; the extra rules left out, density not checked
       (both noted by the run)
   * - LVS
     - clean: no open, short, port or device fault, 0 faults at the
       partition's edge
   * - Router violations
     - 0

An excerpt of the run's output::

   PASS  gatesim      24 of 24 items passed, 2778 s
   PASS  drc          3 of 3 items passed, 2870 s
           note: black boxes, not checked inside: rp3a_link (passed in .../rp3a_link/report.json)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  ir           4 of 4 items passed, 2994 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rp3a_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The kit's extra DRC rules on the top
------------------------------------

A drc-only run with the extra rules (``--only drc``, the same
configuration with ``extra_rules`` left at its default, two jobs) was run on
the same GDS. Its front-end, back-end and well decks found no marker; the
extra rules' deck (one KLayout session) wrote nothing and was stopped by the
command's time-out after 180 minutes::

   ERROR drc          2 of 3 items passed, 11095 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

So the extra rules have no verdict at the top; they stay open. A first try
with six jobs ran out of memory (five KLayout sessions at 5 to 9 GB each)
and was stopped.
