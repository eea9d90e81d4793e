Hand-off views of both levels and their read-back
=================================================

Cause
-----

Chip integration places ``rp3a_top`` twice and needs the top's own abstract
and timing views, which the flow did not write, and the port budgets as times
at the block's pins. The budgets in the constraints count from the register
nearest the mean clock arrival, whose clock pin the chip cannot see, and that
arrival is most of a period at the slow corner.

Fix
---

``make handoff`` collects both levels under ``build/handoff/`` from the final
files of run 23 (commits 8abb85c and 61fd2b0, the run-23 layouts unchanged).
The top's Liberty views are written one corner a session from the top's final
database with the partitions' views of the same corner, the SPEF of that
corner and the functional SDC without ``set_driving_cell``. Each session also
writes its constraints and the arrival of the reference registers, from which
the budgets at the block's pins are generated per corner. A manifest lists
every file and fails if a view session read Liberty of more than one corner.

``make handoff-readback`` places each of the top's slow and fast views in a
bare wrapper, applies the budgets at its pins and compares the slack at every
port with flat timing (tolerance 50 ps). Flat timing now writes a row per top
port. Its budgets count from another register (the partitions' registers
count in its mean), so its slack is moved to the views' reference register by
the difference of their arrivals before the comparison.

The first read-back failed on 630 port checks, and the second on 1,004. Two
causes were found:

* The budget SDC at the pins left out the derates, on the belief that the
  view held them. The view's setup and hold arcs do, but its clock-to-output
  arcs are nominal, so every output read 0.1 to 0.3 ns optimistic on both
  setup and hold at the slow corner (630 failures). The SDC at the pins now
  carries the source SDC's derates by cell and net delay. ``write_sdc`` joins
  them into one line, which would derate the setup and hold arcs too.
* An output's budget counts from a register inside the block, so flat timing
  credits the clock reconvergence between that register and the launching one
  (0.15 to 0.51 ns at the slow corner). The block's pins cannot pass that
  credit on (1,004 failures once the derates were in). Flat timing now also
  reports each port's slack without the credit, and the read-back is compared
  with that figure. The credit is margin that the chip does not see.

Result
------

``make handoff`` on the run-23 layouts built 33 files and the manifest
(674 MB). The manifest shows the checkout's commit (57ef3d9 at the first
build, 28362b7 at the last, each with a changed working tree), the stamps of
both final layouts, which stayed the same, and one corner read in each of
the six view sessions. The top's views have 564 signal pins, the same as its
abstract. The view sessions gave the slack of the whole top and the arrival
of the reference registers below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top setup, hold (ns)
     - core_clk reference arrival, early / late (ns)
     - axi_clk reference arrival, early / late (ns)
   * - slow
     - +0.38, +0.35
     - 5.178 / 5.723
     - 5.079 / 5.614
   * - typ
     - +1.94, +0.22
     - 3.222 / 3.561
     - 3.183 / 3.518
   * - fast
     - +2.58, +0.11
     - 2.169 / 2.398
     - 2.164 / 2.391

``make handoff-readback`` ends with ``read-back passed: 0 failures``. The
table gives the worst slack of each port group in the view and in flat
timing (without the credit, at the views' reference) and the largest
difference in the group.

.. list-table::
   :header-rows: 1

   * - Group
     - Slow setup, view / flat / difference
     - Slow hold, view / flat / difference
     - Fast setup, view / flat / difference
     - Fast hold, view / flat / difference
   * - ``frame_pulse``
     - +1.196 / +1.201 / -0.005
     - +0.813 / +0.809 / +0.004
     - +2.550 / +2.555 / -0.005
     - +0.293 / +0.289 / +0.004
   * - AXI inputs
     - +1.644 / +1.649 / -0.024
     - +0.835 / +0.821 / +0.025
     - +4.889 / +4.892 / -0.018
     - +0.253 / +0.254 / +0.018
   * - AXI outputs
     - +3.455 / +3.463 / -0.009
     - +0.431 / +0.433 / -0.002
     - +5.698 / +5.700 / -0.002
     - +0.114 / +0.113 / +0.001
   * - Baseband inputs
     - +0.931 / +0.929 / +0.002
     - +0.506 / +0.509 / -0.003
     - +2.625 / +2.625 / +0.001
     - +0.184 / +0.185 / -0.002
   * - Baseband outputs
     - +0.284 / +0.294 / -0.011
     - +1.045 / +1.047 / -0.004
     - +2.493 / +2.495 / -0.003
     - +0.329 / +0.328 / +0.001
   * - Scan inputs
     - +1.717 / +1.720 / -0.021
     - +0.608 / +0.607 / +0.020
     - +3.623 / +3.626 / -0.017
     - +0.160 / +0.148 / +0.015
   * - Scan outputs
     - +0.807 / +0.812 / -0.015
     - +0.523 / +0.524 / -0.003
     - +3.373 / +3.376 / -0.004
     - +0.141 / +0.140 / +0.001

Lines from the comparison at the slow corner (setup: view, flat as signed
off, credit, flat without it, difference)::

   AXI4-Lite, outputs     41     budget     +3.455       +3.972  +0.509  +3.463   -0.009
   s_axi_wdata[17]  hold   +1.169  +1.144  +0.025
   read-back passed: 0 failures

The largest difference, 25 ps, is on the AXI write data at the slow corner.
With the derates in and the credit still counted, outputs differed by up to
0.52 ns. The serial
lines (16) are untimed in both, as their PHY pins have no timing. The 10
address and protection bits that the register port does not read have no
load. ``scan_en`` and ``scan_mode`` are constant in functional mode.

Seen to fail
------------

* Views read without the derates (the first read-back): 630 failures, outputs
  0.1 to 0.3 ns optimistic on setup and hold.
* A budget moved by hand, ``frame_pulse`` 0.1 ns later in the slow SDC at the
  pins: ``FAIL slow: frame_pulse setup differs by -0.105 ns``, ``read-back
  FAILED: 1 failures``, exit code 2 from make.
* ``bb_out_valid`` left without a budget in the slow SDC at the pins:
  ``FAIL slow: bb_out_valid setup is timed in the flat timing only`` (and
  hold), ``read-back FAILED: 2 failures``.
* A fast view written with the slow and fast corners loaded together kept the
  same port arcs as the view of one corner, so the read-back passed it. It
  differs only in the minimum period of the clock pins (9.753 against 3.682
  ns for ``axi_clk``), which the read-back does not judge. The manifest's
  check of the session log fails it: ``MIXED CORNERS``, exit code 1.

Not checked
-----------

* The reset ports. Their bound is a maximum delay that ignores clock latency,
  while the view's arcs hold the latency, so view and flat differ by the
  latency at the synchronizers (5.2 ns slow). They are reported, not judged.
* The typical view, the shift mode (the views are functional only, like the
  partition's) and the top's abstract against its GDS.
* The minimum period and pulse width arcs of the clock pins.
