Group sync after a restart, and the release run
===============================================

The top's surviving mutants
---------------------------

The top's whole run of run 29 caught 25 of its 30 drawn mutants, one short
of the 26 needed. Each survivor was read against the RTL and the mutated
netlist of that run, and each that a test could reach was tried in the
bench built against that netlist (``+signoff_mutant=N``, seed 1).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reading and outcome
   * - 0 (restart constant of ``u_link0.u_deframer.group_sync``)
     - A restart sets group sync instead of clearing it, and the bit stays
       set while the deframer hunts and while the link is off. Caught by the
       new check below.
   * - 14 (``test_enable`` inverted at ``u_link3.u_regs_gate``)
     - Opens the register block's clock gate in functional mode. No test
       was written, and the mutant was not read further.
   * - 15 (``u_phy_reset.first_stage`` stuck at 1)
     - Releases the PHY-side reset one ``phy_clk`` edge early. Assertion is
       unchanged. The specification gives no release latency for the
       PHY-side reset, so no check follows from it. Open.
   * - 28 (``|grant[o]`` stuck at 1 in ``u_crossbar.priority_mask``)
     - After a cycle without a grant the output's priority returns to input
       0. The wait bound of the crossbar section still holds, and the only
       effect is the order of two inputs that reach one output in the same
       cycle after an idle cycle, which the bench cannot line up from the
       ports. Open.
   * - 29 (``!fetching_b`` inverted in ``u_link1.u_framer.next_b_empty``)
     - Read in the mutated netlist: the empty marking of candidate b moves
       from "not fetching" to "fetching". The one state that would differ,
       a loaded candidate b with every class empty before the next
       prefetch, was not reached by any stimulus found, and a phase with
       slot 0 after preset loads on a light feed passed with the mutant on.
       Judged equivalent in practice, not proved.
   * - Control 95, 99 (``stale_a``, ``stale_b``)
     - Change only whether a candidate loaded at the commit of the slot
       before is chosen again when a higher class arrives while that slot is
       sent; the framer section leaves an arrival in that window free. Open.
   * - Control 100 (``pos == 0`` stuck at 1 in ``starts_message``)
     - The route lookup repeats on every word of a message and reads the
       same entry. It shows only for a route write that lands inside a
       message, which the bench cannot place to the cycle. Open.
   * - Control 102 (``buffers_empty`` constant)
     - In the mutated netlist the inverted constant feeds only the loop's
       copy for input 1 (link 1). Its last drop count clears on the
       crossbar's last edge before the gate closes, so no port shows a
       difference; a directed idle-entry phase with a blocked baseband head
       passed with the mutant on. Judged equivalent at the ports, not
       proved. No test was added for it.

Group sync after a restart
--------------------------

The specification's link sequences say the deframer hunts during the
enable's restart, and its receive table says group sync needs two idle bytes
400 bytes (100 words) apart. The ``registers`` run gained a phase before its
random route tables that reads each link's ``STATUS`` register:

* with every far end silent, right after the enable, again 1,600 cycles
  later, and after each link's disable, group sync must read 0;
* with the far ends sending, right after the enable, group sync must read 0
  unless the read ends 100 word times or more after the enable write.

The enable helper of the bench was split into its start and its wait for
sync, so that the phase can read in between; other runs use both in turn as
before. The check has no run of its own, since the bench allows at most 12
runs and both levels list 12.

.. list-table::
   :header-rows: 1

   * - Bench against the mutated netlist of run 29
     - Result
   * - unmutated, seeds 1 to 6
     - ``BENCH PASS``, 2.4 to 2.9 s a run
   * - mutant 0, seed 1
     - ``BENCH FAIL``, 4 errors, first ``enabled with a silent far end:
       link 0 STATUS reads d, group sync set with no two idle bytes received
       since the restart``
   * - mutant 100, seed 1
     - ``BENCH PASS`` (not caught)

A bench-only run of the top on the changed testbench
(``--only design,bench``) passed all 16 items in 2,058 s.

The release run
---------------

``make signoff SIGNOFF_ARGS=--release`` was run once as one call in a clean
clone of commit b8233d1 with an empty build folder, from 19:39 to 22:20 UTC.
It built both layouts, ran the project's checks beside the partition's
release run, and then the top's release run, each with ``-j 11``. A first
call with ``--record --release`` stopped at once, since the sign-off command
takes a record only in a run of its own ("CI and releases compare figures
with the record; write it in a run of your own"). The release runs compared
their figures with those recorded in run 29 at commit 0d536b3.

The final DEF of each level has the same sha256 as in run 29 (partition
``821bf749537c``, top ``136aa2fa0d94``), as does the top's netlist. The GDS
files have the same size and differ in about 2,100 bytes each, which were
not read further.

.. list-table::
   :header-rows: 1

   * - Check (commit b8233d1)
     - Result
   * - ``make check-final``, ``make scan``, ``make flat-timing``,
       ``make reset-x``, ``make reset-x-netlist``, ``make idle-power``
     - pass, on the same layouts as run 29
   * - ``make handoff``, ``make handoff-readback`` (same clone)
     - pass: 33 files, manifest at b8233d1 with a clean tree; the top's
       views against flat timing within 33 ps at the slow corner
       (``scan_in[24]`` setup +2.664 against +2.697 ns) and 20 ps at the
       fast corner, 0 failures
   * - partition release run
     - ``SIGNOFF PASS``, 29 checks, the record included (setup +0.040 ns,
       hold +0.077 ns, mutants 93.3% of 30 and 80% of 20, lines 98.1%,
       branches 96.0%); the kit's extra DRC rules are left out of a release
       of over 10,000 cells
   * - top release run
     - ``SIGNOFF PASS``, 31 checks, the record included (setup +0.452 ns,
       hold +0.100 ns, IR drop 0.235%, 351.2 mW, mutants 86.7% of 30 and
       75% of 20, lines 97.9%, branches 96.5%, die 7.726 mm2 within its
       goal)

The sign-off lines::

   PASS  mutants      2 of 2 items passed, 5115 s
   SIGNOFF PASS rp3a_link: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS rp3a_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's survivors are 14, 15, 28 and 29 of the 30, and 95, 96, 99, 100 and
102 of the control draw, as read in the table above. The release leaves out
the kit's extra DRC rules at both levels. The partition's whole run of run
29 included them and passed; at the top they have no sign-off verdict
(run 29).
