Outline at the specification's utilizations
===========================================

Cause
-----

The outline of run 23 (8.913 mm2) held the partition's logic at 70% of a
strip east of its memory column, with the channels and the area above the
column kept empty, and the top's regions were set by the corridor and the
aspect. The partition came out at 48.8% and the top's logic at 45.3%, against
targets of 62% and 60%. The floorplan check accepted utilization as a ceiling
only. It now holds each level within two points of its target either way and
reports the die against the goal of at most 7.75 mm2. On the layouts of run 23
it fails:

::

  MISS  partition utilization              48.8% of 0.871 mm2 (target 62% +-2)
  MISS  top logic utilization              45.3% of 2.803 mm2 (target 60% +-2)
  MISS  die area                           8.913 mm2 (goal at most 7.75 mm2)

Partition
---------

The partition is sized from its synthesized cells with scan flops, a growth of
1.125 measured in run 23 and 62% of its area less the memories, at a core
width of 1,090.56 um. The five queue memories stand in pairs that face one
shared pin channel, the lower memory of each pair mirrored, with the last
memory paired with the route table. Each channel is as high as the Metal3 and
Metal5 tracks that its memories' live nets need at the east mouth (236 nets a
pair, 162 for the last channel), with 45% of Metal3 and 30% of Metal5 left
free. Logic fills the partition east of the column and above it.

Each trial was judged at placement and at the global route before detailed
routing, on the netlist of run 23 (trials A to E3) and then on the netlist
with the changes after freeze (P4 to P9).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow (placement, before detailed routing)
     - Finding
   * - A
     - Pairs, 49.6 um channels without reserve, shared inputs buffered at the
       mouths
     - 148, -
     - Read logic was drawn to the column's middle and placed above it; its
       wires ran up the column's west edge, the only vertical path
   * - B
     - A with a 14.4 um vertical strip west of the column
     - 262, -
     - The strip drew more detours; not kept
   * - C
     - Every live memory net buffered at its channel mouth
     - 694, -
     - Read logic moved east of the column; the channels' east ends overflowed
   * - D
     - Channels sized with the router's reserve, Metal3 share 0.15
     - 15, 609
     - Clock tree and repairs filled the mouths; detours up the west edge
   * - E3
     - One buffer for a net that reaches both memories of a pair, channels
       with 45% and 30% reserve
     - 8, 40
     - Router 0 violations, setup +0.31 ns, hold +0.10 ns
   * - P4
     - Changes after freeze, pins on every fourth track
     - 17, 31
     - Sign-off setup slack would be negative: flat timing read -0.22 ns
       on a u_regs path
   * - P7
     - Metal2 share 0.3, Metal4 and Metal5 0.05
     - 0, 0
     - Router 0 violations, setup +0.11 ns at the router
   * - P8
     - P7 with a setup repair margin of 0.4 ns
     - 0, 0
     - Sign-off setup slack +0.048 ns against +0.37 ns at the router
   * - P9 (kept)
     - Setup repair margin of 0.6 ns
     - 0, 0 (0 at the floorplan stage)
     - Router 0 violations; sign-off setup +0.115 ns, hold +0.097 ns

The partition is 1,100.16 x 1,092.42 um (1.202 mm2). Its final layout (run
27) fills 63.8% of its area less the memories.

Top
---

The top keeps its arrangement. The corridor grows a row at a time, and the
spine follows the 1.3:1 aspect, until the regions hold the top's cells at the
sizing utilization. Sized at 60% with a growth of 1.15, the die came out at
7.800 mm2 with the 16-word transmit FIFOs, and the routed top logic filled
58.8%. With the growth measured there (1.14) and the top sized at 61.5%,
inside the band, the die is 3,165.12 x 2,434.32 um (7.705 mm2, 1.300:1), the
spine 964.8 um wide and the corridor 249.5 um high.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (mm2)
     - Top logic
     - Overflow (placement, floorplan stage, before detailed routing)
     - Setup, hold after the ECO stage (ns)
   * - Run-23 netlist, partition E3
     - 7.515
     - 58.2%
     - 4, 4, 110
     - +0.75, +0.10
   * - New netlist, sized at 60%
     - 7.800
     - 58.8%
     - 1, -, 4
     - +0.36, +0.13
   * - New netlist, sized at 61.5%, partition P9 (kept)
     - 7.705
     - 61.5%
     - 1, 6, 3
     - +0.52, +0.12

The router ends with no violation in each. On the final layouts of run 27,
with partition P9, the top logic fills 61.2% and the overflow is 1, 6 and 7. The overflow left at the top lies
in the gcells that u_link2's south edge cuts beside its pin corner and at the
west channel's mouth (7.2 um gcells, and neither edge on the gcell grid).

Not checked here
----------------

The partition's port budgets were not derived again for the new placements.
Routes from a top register to a partition pin reach about 1,500 um where the
budgets assume 450 um; flat timing of the final layouts covers those paths.
