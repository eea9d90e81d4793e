==========================================
Port budgets of the link partition
==========================================

1. Placements
=============

The link partition is hardened once and placed four times, mirrored so that its port corner
(north-east in its own frame) faces the centre of the die. Its 539 signal pins lie on its east
edge, alternating between Metal3 and Metal5 in a band of about 450 um from that corner, and in all
four placements that edge faces the spine. The following table gives the placements of the outline
of run 26 and the longest route from a top register to a partition pin, measured on its placed
trial E3 (run 26), before the changes after freeze.

======== =========== ============= ===================== ==========================================================
Instance Orientation Port corner   East-edge pins face   Longest measured route to a top register
======== =========== ============= ===================== ==========================================================
u_link0  R0          north-east    spine                 1,504 um (``ingress_valid``)
u_link1  MX          south-east    spine                 not measured
u_link2  R180        south-west    spine                 1,509 um (``reg_wdata``), 1,406 um (``core_rst_n``)
u_link3  MY          north-west    spine                 not measured
======== =========== ============= ===================== ==========================================================

The budgets below were derived for the first outline, where the longest route was 450 um. On the
outline of run 26 the top's units spread over a spine 965 um wide, and the measured routes are up to
three times longer, so that the top's share of some port paths (1.6 to 1.8 ns with skew) reaches or
passes the 1.6 ns budget. The budgets were not derived again. Flat timing across both levels times
the real paths (every partition port, both corners, both modes) and passes on the final layouts of
run 27 (setup +0.109 ns, hold +0.089 ns). Not every partition port is registered at the top's side:
``queue_almost_full`` enters the crossbar's arbitration directly, and ``reg_rdata``, ``reg_ready``,
``reg_error``, ``link_running`` and ``egress_valid`` enter top logic before a register. Those paths
are the tightest at the boundary and are timed in flat timing only.

2. Setup budgets
================

The delays below are at the slow corner (1.08 V, 125 C) with the 5% late derate, measured in
OpenSTA on sg13g2_dfrbp_1 and sg13g2_buf_4 with 150 um of wire (0.173 fF/um, 26 fF) between
repeaters. Port delays count from the mean clock arrival at the registers, and sign-off holds
every register on a port path within 300 ps of that mean, so that skew is charged to the outside
once. The following table gives the outside share of each port path.

================================== ============= ============= ==============
Component                          Input (ns)    Output (ns)   Near side (ns)
================================== ============= ============= ==============
Top register clock against mean    0.30          0.30          0.30
Clock to output of the register    0.35                        0.35
Three repeaters over 450 um        0.58          0.58          0.19 (one)
Wire resistance, 450 um            0.02          0.02          0.01
Setup of the top register                        0.21
Total                              1.25          1.11          0.85
Budget                             1.60          1.60
================================== ============= ============= ==============

The budget of 1.6 ns in each direction leaves about 0.35 ns for detours around the queue memories'
pin channels and for layer changes at the corner. With a period of 6.6665 ns and 0.2 ns of setup
uncertainty, the partition keeps 4.87 ns from an input pin to the setup of its first register,
and from its clock edge to an output pin. Every data port is registered at the partition's side,
so these shares are generous on purpose. The outside can then absorb the repeaters that the top
needs around the PHY keep-out.

The partition's core_rst_n is released by the top's reset synchronizer in the spine and fans out
to four partitions and the top's own registers. Its route to the farthest port corner is about
900 um, with six repeaters (about 1.2 ns), 0.35 ns of clock to output and 0.30 ns of skew, which
comes to 1.85 ns. It is given 2.5 ns, and recovery and removal stay timed. The partition keeps
3.97 ns for its own reset tree of about 3,500 registers, which at a fanout of 8 needs four levels
(about 0.9 ns).

3. Hold budgets
===============

Inputs are given -min 0 ns, so the partition holds data that arrives at the mean clock edge with
its own hold and uncertainty. The top's launch register adds at least 0.12 ns of clock to output
at the fast corner (1.32 V, -40 C, with the 5% early derate), which covers 0.12 ns of the 0.30 ns
of permitted skew. Outputs are given -min 0 ns, so the partition never changes an output before
the mean clock edge. What remains of a skew between the levels is closed in the flat timing across
both levels, which reads both netlists with their parasitics.

4. Drive, load and scan
=======================

Every input is driven by sg13g2_buf_4, the top's repeater. Every output carries 30 fF, that is the
first 150 um segment up to the top's repeater (26 fF) and its input (4 fF). The scan ports take 25%
of the period in both modes, as at the top (1.667 ns in functional mode). In shift mode every port
takes 25% of the 20 ns shift period (5.0 ns).

5. Applied budgets
==================

The budgets stand in the partition's constraints by mode and are held to the figures below by the
partition's sign-off configuration. The following table lists them.

============================== ======= ============ ============ ============= =============
Ports                          Mode    Input max    Input min    Output max    Output min
============================== ======= ============ ============ ============= =============
Data ports                     func    1.600 ns     0.000 ns     1.600 ns      0.000 ns
core_rst_n                     func    2.500 ns     0.000 ns
scan_in, scan_en, scan_out     func    1.667 ns     0.000 ns     1.667 ns      0.000 ns
All ports                      shift   5.000 ns     0.000 ns     5.000 ns      0.000 ns
============================== ======= ============ ============ ============= =============

The figures rest on estimated routes. They are checked again once the top is placed, in flat
timing across both levels at the slow and fast corners.
