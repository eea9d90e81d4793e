Partition at 36 slot rules, and its timing views
===============================================

Cause
-----

The routed partition of runs 10 to 12 had 32 slot rules, while the RTL has
36, so its netlist no longer matched the RTL. Flat timing of the top
(``make flat-timing``) then found setup misses of up to 0.682 ns at the slow
corner on every path out of a partition into the register port and the
crossbar, although the top's own timing with the partition's views met setup
by 0.45 ns on the same paths.

The views were at fault. The session that wrote them ran
``extract_parasitics`` without ``-for_timing``, and the timer kept its own
wire estimate, which here came to little more than pin loads. Timed alone on
the extracted wires, the partition's ``reg_ready`` leaves the partition
3.535 ns after its clock pin; the slow view said 2.435 ns.

Fix
---

The partition was placed and routed again from the 36-rule netlist
(19,893 cells, 3,681 registers). Its final stage now writes the layout files
once (DEF, netlist, GDS, LEF, SPEF), and each corner's timing view is written
in a session of its own from the extracted wires, with the capacitance taken
at 1.12 times the extracted value for the slow view and 0.88 times for the
fast one. The views' SDC has no ``set_driving_cell``. In the new slow view
the arc from ``core_clk`` to ``reg_ready`` starts at 3.35 ns.

Stage figures
-------------

Slow and fast corners together, on estimated wires up to global route and on
extracted wires after detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router DRC
     - Area (um2)
   * - placement
     - +0.11
     - not repaired
     - 6
     - not run
     - 918,137
   * - stitch
     - +0.11
     - -0.39
     - not run
     - not run
     - 918,373
   * - cts
     - +0.35
     - +0.10
     - not run
     - not run
     - 933,117
   * - global route, after repair
     - +0.33
     - +0.10
     - 0
     - not run
     - not recorded
   * - detailed route
     - +0.40
     - +0.09
     - not run
     - 0
     - 935,055

The area counts the six SRAMs. The final layout has 50.0% of the partition's
free area in cells (``make check-final``, target 62%) and 8 chains of 454 to
461 registers. The view sessions read worst slacks of +0.38 ns (setup, slow)
and +0.02 ns (hold, fast).

With the new views the top was built again (run 21), and flat timing met
setup at the slow corner by +0.237 ns, with every path out of a partition at
+0.35 ns or better.

What failed or went unchecked
-----------------------------

* Placement still leaves 6 tracks of overflow (1 at the floorplan-stage
  route); global routing after the tree ends with none.
* The 1.12 and 0.88 factors stand for the extraction corners, for which the
  kit gives one set of rules only.

The picture rp3a_link_route.png shows the final layout of this run.
