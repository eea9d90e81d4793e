Top closed at sign-off's slack, electrical and routing checks
==============================================================

Cause
-----

Run 20 left the routed top with 5 shorts of its TopMetal1 straps into the
partitions, 12 reset pins at 4.85 ns of slew, 45 ports without a buffer,
shift-mode hold misses of up to 0.050 ns on the AXI inputs and top chains of
1,026 to 1,028 registers, all found by sign-off's slack, electrical and
routing checks.

Fix
---

Each miss was read in sign-off's reports and traced in the layout.

* Chains: 12,323 scan flops do not fit in 12 chains of 1,000. The top's
  scan ports grew to [47:0], and the stitch stage cuts 16 chains of 759 to
  771 registers.
* Shorts: the grid stage reads the partition's placement abstract, which
  leaves TopMetal1 open at its edges, while the routed LEF closes TopMetal1
  over the whole partition. During ``pdngen`` an obstruction two spacings
  wider than each partition keeps the top's straps off it. With the straps
  ending there, the rails next to a partition had no via up (PDN-0257), so
  the rows now end 4 um from the partitions.
* Slew: the reset pins hung on the constant net that synthesis gives every
  register without a reset, and repair had buffered that net across the die
  with single-strength buffers. Each load now gets its own tie cell, which
  repair merges again between neighbours (11,339 ties inserted, 9,718
  merged), and ``sg13g2_buf_1`` is barred in the top's repairs.
* Port buffers: ``buffer_ports`` skips ports under case analysis
  (``scan_mode``) and the PHY reset, which also reaches the PHY's own pin.
  Those get buffers by hand, and every buffer next to a port is kept with
  ``set_dont_touch``, since timing repair had removed the resets' port
  buffers as idle.
* Shift hold: in shift the AXI ports are budgeted against core_clk, and the
  AXI registers take the test clock without axi_clk's delay cells. The
  flow's sessions give the AXI ports a second, hold-only budget against
  core_clk, so that hold repair sees that case in function.
* Final hold: a last stage (``eco``) reads the routed database, extracts it,
  repairs hold with a margin of 0.06 ns, first with the functional and then
  with the shift constraints read over them, and routes the new buffers in
  detail. The flow's extraction and sign-off's fast corner differ by up to
  0.06 ns on shift paths between neighbouring scan flops, where sign-off
  found -0.031 ns before this stage. In shift the PHY's receive
  synchronizers become core_clk paths, which flat timing found at -0.003 ns
  before the shift pass.
* The partition's views were rebuilt from extracted wires (run 13), and the
  top's tree was built again against them.

The first whole run of this layout found four more misses, each mended:

* Parasitics: the south pins of the 16 serial lines spanned the whole way
  from the die edge to the PHY's pins, so the lines had no wire. The pins
  now stand 6 um high at the edge. The route stage routes every other net
  at or below TopMetal1 with the serial lines held as special nets, and then
  routes the serial lines alone with TopMetal2 open; with TopMetal2 in the
  range from the start, the detailed router also took it for 22 other nets.
* IR drop could not be computed: the antenna diodes of the route stage had
  no supply connection, since the clock-tree stage reads the layout from
  DEF, which keeps no connection rules. The route and ECO stages give the
  rules again.
* Crossings: the last flop of three chains was a phy_clk register, which
  drives ``scan_out`` in function. Each chain that holds phy_clk flops now
  ends on a core_clk flop. Two crossing entries named nothing that sign-off
  searches and went.
* Corners: the PHY's slow view was quicker than its fast one at light loads
  on the receive window's latest bound (runs/phy_views.rst).

The ECO stage also repairs setup with a margin of 0.1 ns before hold, since
flat timing had missed a crossbar path by 0.027 ns on the capacitance that
sign-off takes at the slow corner.

Stage figures
-------------

Slow and fast corners together; the tree and global route on estimated
wires, the last rows on extracted wires. The area counts every cell, the
partitions and the PHY among them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router DRC
     - Area (um2)
   * - placement
     - +0.83
     - not repaired
     - 142
     - not run
     - 7,182,511
   * - stitch
     - +0.83
     - -0.20
     - not run
     - not run
     - 7,183,362
   * - cts
     - +0.48
     - +0.06
     - not run
     - not run
     - 7,231,342
   * - global route, after repair
     - +0.18
     - 0.00
     - 175
     - not run
     - not recorded
   * - detailed route
     - +0.37
     - -0.08
     - not run
     - 0
     - 7,242,992
   * - ECO, detailed route
     - +0.37
     - +0.12
     - not run
     - 0
     - 7,259,777

The ECO added 1,068 hold buffers for function and 214 for shift. The top's
own cells take 44.7% of the top-logic regions (spine 49.5%, corridor 43.0%,
north-west 37.4%; target 60%), and every gap of over 40 um between
partitions holds top logic (``make check-final``). Flat timing of both
levels meets setup and hold in both modes at both corners (setup +0.036 ns,
hold +0.098 ns), the scan flush passes through all 48 chains, and idle power
is 6.45% of full load.

Overflow
--------

Global routing ends with 175 tracks of overflow, and placement with 142
(73 at the floorplan-stage route). Before the serial pins and chain ends
changed, the same flow gave 154, 41 and 28. Nearly all of it lies in the
spine at the corridor's north and south edges, beside u_link2's and
u_link3's lowest and highest pins, where the wires to the partitions' pins
turn between the corridor and the spine. The partitions' 525 pins lie within
330 um of one end of their edge. Two ideas were judged at placement, on the
layout with 41 tracks:

* Soft blockages 40 um high and 260 um wide at both corners moved the
  overflow to their edges and raised it to 112 tracks.
* Adjustments of 0.05 in place of 0.15 on Metal4 and Metal5, which carry no
  straps at the top, gave 28 tracks after placement and 26 at the
  floorplan-stage route.

Three more were judged on copies of the project:

* The partition's pins 5 tracks apart in place of 3 (the band over half the
  edge) gave the top 226 tracks after placement and 590 at global route, and
  2 tracks apart 243 after placement. That copy's top netlist differed from
  this run's and gave 186 at 3 tracks, so these figures compare only with
  each other.
* A placement density of 0.47 in place of 0.55 gave 125 tracks after
  placement and 80 at the floorplan-stage route, and 0.62 gave 17 and 850,
  on this run's netlists.

None was kept. The cause lies in the arrangement around the corridor's
mouths, where the crossbar's buses to the baseband port and to the eastern
partitions turn, and the cure is a floorplan change there. The router ends
with no violation.

What failed or went unchecked
-----------------------------

* Overflow as above.
* The core_clk tree has up to 44 levels, because the top's registers are
  balanced to the partitions' internal latency. Its latency runs from 2.64
  to 5.19 ns.
* The reset check on the final netlists (``make reset-x-netlist``) finds
  ``scan_out`` unknown after reset, since each chain ends on a data register
  without a reset. The other 11 control outputs are known.

The picture rp3a_top_route.png shows the final layout of this run.
