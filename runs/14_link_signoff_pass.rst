Whole sign-off run of the partition
===================================

Cause
-----

The partition's first whole run on its 36-rule layout (made from commit
203012c) ended with four misses: the mutants check at 25 of 30, the RTL
comparison with 48 registers of ``u_regs`` unpaired, and two rows of the
pending list that no longer failed (gatesim, record).

Fix
---

The bench gained checks from the specification that catch three more
mutants (rule priority on every link, route-table access under traffic, the
order of a rule's two words, ``RX_EMPTY`` counted exactly). The unpaired
registers are ``u_regs``' access state and read select, which synthesis
encodes anew, and the carry bits of its counter array, which it names by
element. The project's equivalence check proves the routed netlist equal to
the RTL with them, so they are listed as registers the comparison cannot
pair (``[[retimed]]``), with that reason. The stale pending rows went.

Result
------

The whole run (``signoff run signoff/rp3a_link.toml --record``) from commit
28e2aa5 ends with ``SIGNOFF PASS rp3a_link: 28 passed``. The checks that
had nothing to judge are frozen, rebuilt, levels, goals, faults and record.
The main figures follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.385 ns
   * - Hold slack, worst mode and corner
     - +0.074 ns
   * - Power at the workload, typical corner
     - 34.3 mW (clock 9.6 mW)
   * - Static IR drop (limit 1.0%)
     - VDD 0.079%, VSS 0.155%
   * - Coverage (limit 90%)
     - 98.1% of lines, 96.0% of branches
   * - Mutants (limits 85% and 70%)
     - 28 of 30 over all modules, 17 of 20 in control logic
   * - Cells, registers, utilization
     - 25,579 placed cells, 3,681 registers, 68.7% of the core with the
       memories
   * - DRC and LVS
     - 862 rules with no marker; 139,697 instances, 26,190 nets and 527
       ports compared with no fault
   * - Router violations
     - 0

The figures stand in ``runs/signoff.csv``. Of the surviving mutants, two
leave the ports unchanged in every run of the bench: the framer's
``frame_start`` without its reset (the framer's first clock edge after reset
always comes with its restart high) and a route lookup on every word (the
extra lookups read the same entry and delay register accesses within their
bound). The run was made with five cores beside other work and took about
55 minutes.

An excerpt of the run's output::

   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rp3a_link: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
