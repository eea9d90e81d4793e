Closure at the new outline
==========================

Cause
-----

The outline of run 26 and the changes after freeze of run 24 gave both levels
new layouts. The four-state reset check on the final netlists had found
``scan_out`` unknown after reset since run 21: every chain ends on a data
register, most of which have no reset, and in function the tail takes lane
data, which is unknown until the lanes run. Ending each partition chain on a
register with a reset was tried first; its chains 4 to 7 then ended on
deframer registers, which load unknown lane data after reset, and the top's
own chains of crossbar data registers held no register with a reset at all.

Fix
---

* Every ``scan_out`` port of the top takes its chain through an AND gate with
  ``scan_mode`` ahead of its port buffer (48 gates), so that the port is low
  in function and passes the chain in test mode. The partitions' chains
  reach the top's ports through the same gates.
* Partition setup repair keeps a margin of 0.6 ns at the clock tree and 0.55
  ns before detailed routing, since sign-off's extracted setup slack came out
  0.3 ns below the router's estimate (run 26, trials P8 and P9).

Project checks on the final layouts
-----------------------------------

The layouts were built at commit 574d4d4 (a rebuild from a clean tree at the
default thread counts gave identical DEFs of both levels). The top was laid
out again at commit f1d0941 (below), and the checks were run again on it with
the same outcome; the figures of the table are those of the rebuilt top.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and layout (``make check-final``)
     - pass: partition 63.8% of its area less the memories, top logic 61.2%,
       die 7.705 mm2, 16 top chains of at most 859, 8 partition chains
   * - Flat timing (``make flat-timing``)
     - pass: setup +0.109 ns (func, slow), hold +0.099 ns (func, fast); shift
       setup +9.224 ns, hold +0.099 ns; every PHY pin and partition boundary
       met
   * - Scan flush (``make scan``)
     - pass: 48 chains
   * - Four-state reset, RTL and netlists (``make reset-x``,
       ``make reset-x-netlist``)
     - pass: 12 of 12 control outputs known for 32 cycles after reset, on the
       RTL and on the final netlists
   * - Idle power (``make idle-power``)
     - pass: 6.09% of the workload's standard-cell power (limit 15%)
   * - Equivalence of the placed netlists (``make eq``)
     - pass at both levels
   * - Placed slack and overflow (``make check-placed``)
     - pass with two rows listed: the partition's placed setup slack
       (-0.09 ns) and 1 track of placed overflow

On the trial whose partition chains ended on registers with a reset (trial E3
of run 26), the same check read::

  reset_x: scan_out unknown in 32 of 32 cycles, first at 319.730 ns as X0X0X0X0
  reset_x: FAIL  1 of 12 control outputs unknown after reset

Hand-off views
--------------

``make handoff`` and ``make handoff-readback`` were run on the same layouts.
The read-back first failed on the 48 ``scan_out`` ports, which the functional
mode now holds low through the gates and which neither timing session
constrains; the comparison names them as held by ``scan_mode`` and passes
(``read-back passed: 0 failures``). The largest difference between the top's
views and flat timing is 26 ps at the slow corner (``scan_in[26]``, setup
+2.028 ns against +2.054 ns) and 19 ps at the fast corner, against a
tolerance of 50 ps.

Whole sign-off runs
-------------------

``signoff run signoff/rp3a_link.toml --record`` and ``signoff run
signoff/rp3a_top.toml -D partition_views=finish --record`` were started from
commit 2d14584 on the layouts of 574d4d4, at four jobs each side by side.
Their simulator builds took over 20 minutes each.

The top's run passed lock, design, size, structure, crossings (8 items),
placement, antenna, routing, parasitics, slack (45 items) and corners, and its
bench runs ``workload``, ``bursts`` and ``overflow`` (``FIGURE
cycles_per_message 9.3006``, ``frame_latency_cycles 10``,
``crossbar_latency_cycles 8``). It failed two checks and was stopped:

::

  FAIL  electrical   14 of 19 items passed, 6029 s
        fail slew/func/slow_1p08V_125C: 3 pins over; worst _5595_/X 4.053 ns (at most 2.507), _5581_/X 2.687 ns (at most 2.507)
        fail capacitance/shift/slow_1p08V_125C: 6 pins over; worst _5595_/X 644.7 fF (at most 300), _5581_/X 426.1 fF (at most 300)
  ERROR lvs          10 of 11 items passed, 6344 s
        error inside/rp3a_link: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

``_5595_`` and ``_5581_`` are the port buffers of ``scan_out[46]`` and
``scan_out[32]``. With the new gates the net from each gate to its port is
constant in the flow's functional constraints, so repair left its wire alone,
and gate and buffer stood at the chain's last flop, far from the north edge.
They now stand 20 um inside their port (commit f1d0941; at the port itself
the router found no access to five gates). The rebuilt top routes with no
violation, and its global route before detailed routing has 7 tracks of
overflow, all at u_link2's pin corner (3 before). The top's LVS needs the
partition's passing run first, as in run 23, so the two runs cannot go side by
side. On the rebuilt top ``signoff run --only electrical`` passes (``PASS electrical
19 of 19 items passed``). The top's whole run was not started again in this
run.

The partition's run passed lock, design, size, structure, antenna, crossings,
LVS (11 items), equivalence (6 items), placement and routing and had not ended
when this record was written. Neither level has a recorded ``SIGNOFF PASS``
at this outline.
