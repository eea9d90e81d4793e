Whole sign-off run of the top
=============================

Cause
-----

The top had passed sign-off's slack, electrical, routing, antenna and clock
checks (run 21), but no whole run, so its crossings, grid, IR drop, decks,
gate-level simulation and records were unknown.

Fix
---

The first whole runs of the final layout found the misses mended in run 21
(serial lines without wires, diodes without supply, chain ends on phy_clk,
the PHY's corner views) and one more: the PHY's analog supply, AVDD and
AVSS, had no pin of the die, so the grid check found it fed from nowhere.
Each of the PHY's six analog supply pins now runs straight down on TopMetal2
to a pin on the die's south edge. The top's LVS needs the partition signed
off first, so this run followed the partition's passing run (run 14).

Result
------

The run (``signoff run signoff/rp3a_top.toml -D partition_views=finish
--record``) is from commit 91dfd33, with the routed partition's views. The
table gives every check that had reported when this record was written.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure, equiv, rtl, placement, macros
     - pass
     -
   * - crossings
     - pass
     - 8 of 8 entries
   * - bench, coverage, mutants
     - pass
     - all 12 runs; 3 of 3 coverage items; 26 of 30 and 16 of 20 mutants
   * - gatesim
     - fail (listed)
     - 0 of 24 items: from a random start every run of the synthesized
       top fails, an AXI write to link 3's route table never completing
   * - slack, corners, parasitics, electrical, sdc, constrained,
       exceptions, clocks
     - pass
     - setup +0.009 ns (func, slow), hold +0.118 ns (fast)
   * - grid, ir
     - pass
     - VDD 0.23%, VSS 0.23% of 1.2 V (limit 2.0%)
   * - power
     - pass
     - each partition counted at its own run's 34.34 mW
   * - routing, antenna
     - pass
     -
   * - lvs
     - pass
     - 10 of 10 items, the partition taken from its passing run
   * - drc
     - not finished
     - the main, back-end, well and four of six extra rule groups found no marker; extra groups 0 and 4 had run over an hour with no result when this record was written

The gate-level failure is the one the idle-power simulation found at RTL
with Verilator's random start: the deframer's ``lookup_valid`` keeps its
start value behind link 3's closed root gate, where no clock edge meets a
reset that is already low at time zero. A bench start that releases the
resets before asserting them did not cure it in a trial. It stands in the
pending list.

An excerpt of the run's output::

   PASS  crossings    8 of 8 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  gatesim      0 of 24 items passed
   PASS  grid         11 of 11 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           4 of 4 items passed
   PASS  mutants      2 of 2 items passed
