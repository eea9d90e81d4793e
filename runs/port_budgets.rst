==========================================
Port budgets of the link partition
==========================================

1. Placements
=============

The link partition is hardened once and placed four times, mirrored so that its port corner
(north-east in its own frame) faces the centre of the die. Its 539 signal pins lie on its east
edge, alternating between Metal3 and Metal5 in a band of about 450 um from that corner, and in all
four placements that edge faces the spine. The following table gives the placements on the final
layouts of run 28 (commit ee4c18e) and the top's worst setup share of a data port at each, as
measured in section 6. On the placed trial E3 of run 26 the longest routes from a top register to a
partition pin were 1,504 um at u_link0 (``ingress_valid``) and 1,509 um at u_link2 (``reg_wdata``).

======== =========== ============= ===================== ========================= ================================
Instance Orientation Port corner   East-edge pins face   Worst data input (ns)     Worst data output (ns)
======== =========== ============= ===================== ========================= ================================
u_link0  R0          north-east    spine                 3.058 (``reg_wdata[3]``)  4.560 (``queue_almost_full[3]``)
u_link1  MX          south-east    spine                 3.049 (``reg_wdata[3]``)  4.524 (``queue_almost_full[4]``)
u_link2  R180        south-west    spine                 3.133 (``reg_wdata[3]``)  4.606 (``reg_ready``)
u_link3  MY          north-west    spine                 3.134 (``reg_wdata[3]``)  4.581 (``reg_ready``)
======== =========== ============= ===================== ========================= ================================

The budgets below were derived for the first outline, where the longest route was 450 um. On the
final layouts of run 28 the top's share exceeds the 1.6 ns budget at every instance, by up to
1.53 ns for a data input and 3.01 ns for a data output, and ``core_rst_n`` reaches 2.834 ns against
its 2.5 ns at u_link2. The partition was closed against the present budgets all the same. Flat
timing across both levels times the real paths (every partition port, both corners, both modes)
and passes on these layouts (setup +0.050 ns, hold +0.094 ns). Not every partition port is
registered at the top's side: ``queue_almost_full`` enters the crossbar's arbitration directly, and
``reg_rdata``, ``reg_ready``, ``reg_error``, ``link_running`` and ``egress_valid`` enter top logic
before a register. Section 6 gives the measured shares and the budgets that would cover them.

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

6. Measured at the final outline
================================

The shares were measured in run 28 on the final layouts of commit ee4c18e, in a flat timing
session of the top with all four partitions in functional mode (``make port-shares``, whose
report ``build/port_shares/port_shares.txt`` is generated). Setup shares are taken at the slow
corner and hold shares at the fast corner, with capacitance scaled as in flat timing. Every share
counts from the mean clock arrival at the registers of that session, 5.706 ns at the slow corner
and 2.377 ns at the fast corner, without reconvergence credit. For an input of the partition the
top's share is the latest arrival at the pin after the mean. For an output it is the part of the
period that the top uses after the pin, that is the period plus the mean less the setup
uncertainty and less the required time at the pin. A pin takes the times of the partition cell on
its net, so the few picoseconds of wire inside the partition count to the top. The hold share of
an output is the top's least delay after the pin in the sense of an output delay -min, and every
hold share must stay at or above the present minimum of 0 ns.

The following table gives the worst share of each budget group at each instance. The data outputs
are split into those registered at the top and those that enter top logic first.

======== ================================ ======= ========================= ======= ======= ======= ====================== =======
Instance Ports                            Setup   Worst port                Budget  Within  Hold    Worst port             Within
======== ================================ ======= ========================= ======= ======= ======= ====================== =======
u_link0  ``core_rst_n``                   2.241   ``core_rst_n``            2.500   yes     0.555   ``core_rst_n``         yes
u_link0  data inputs                      3.058   ``reg_wdata[3]``          1.600   no      0.030   ``rx_k[3]``            yes
u_link0  data outputs, registered         2.146   ``egress_data[66]``       1.600   no      -0.000  ``egress_data[10]``    yes
u_link0  data outputs, through top logic  4.560   ``queue_almost_full[3]``  1.600   no      0.081   ``reg_rdata[6]``       yes
u_link0  ``scan_in``, ``scan_en``         3.698   ``scan_in[0]``            1.667   no      0.211   ``scan_in[6]``         yes
u_link1  ``core_rst_n``                   2.240   ``core_rst_n``            2.500   yes     0.554   ``core_rst_n``         yes
u_link1  data inputs                      3.049   ``reg_wdata[3]``          1.600   no      0.051   ``ft_group_load[6]``   yes
u_link1  data outputs, registered         3.195   ``tx_valid``              1.600   no      -0.015  ``egress_data[119]``   no
u_link1  data outputs, through top logic  4.524   ``queue_almost_full[4]``  1.600   no      0.109   ``link_running``       yes
u_link1  ``scan_in``, ``scan_en``         3.465   ``scan_in[0]``            1.667   no      0.093   ``scan_in[6]``         yes
u_link2  ``core_rst_n``                   2.834   ``core_rst_n``            2.500   no      0.737   ``core_rst_n``         yes
u_link2  data inputs                      3.133   ``reg_wdata[3]``          1.600   no      0.056   ``rx_data[11]``        yes
u_link2  data outputs, registered         1.804   ``tx_valid``              1.600   no      -0.056  ``egress_data[125]``   no
u_link2  data outputs, through top logic  4.606   ``reg_ready``             1.600   no      0.032   ``egress_valid``       yes
u_link2  ``scan_in``, ``scan_en``         3.106   ``scan_in[0]``            1.667   no      0.060   ``scan_in[5]``         yes
u_link3  ``core_rst_n``                   2.799   ``core_rst_n``            2.500   no      0.733   ``core_rst_n``         yes
u_link3  data inputs                      3.134   ``reg_wdata[3]``          1.600   no      0.057   ``rx_data[26]``        yes
u_link3  data outputs, registered         1.984   ``tx_valid``              1.600   no      -0.055  ``egress_data[101]``   no
u_link3  data outputs, through top logic  4.581   ``reg_ready``             1.600   no      0.109   ``link_running``       yes
u_link3  ``scan_in``, ``scan_en``         3.595   ``scan_in[2]``            1.667   no      0.163   ``scan_in[6]``         yes
======== ================================ ======= ========================= ======= ======= ======= ====================== =======

``scan_out`` is not captured at the top in functional mode and ``scan_en`` is held constant, so
neither is timed there. The ``scan_in`` shares include the top's own 25% budget at its ``scan_in``
ports.

The measured top shares exceed every present budget in setup, and that of ``core_rst_n`` at
u_link2 and u_link3. In hold, ``egress_data`` lies up to 56 ps below the output minimum of 0 ns.
The partition was closed against the present budgets, which are therefore too small for its pins
as placed. The paths do not fail, because on each of them the partition's own side is shorter than
the share that the budgets leave it by more than the top's excess. Flat timing across both levels
passes with at least 0.467 ns of setup slack and 0.162 ns of hold slack on every partition
boundary.

The following table gives a budget for each group that covers the worst share of all four
instances with 0.2 ns of margin, rounded up to 0.1 ns, and the partition's worst port slack under
it, from the partition alone with its functional constraints at the same corners. Alone, the
partition's worst slacks are +0.050 ns in setup and +0.089 ns in hold.

================================ =========== ======= ========= =============== ============ ==============
Ports                            Worst share Present Covering  Partition setup Covering min Partition hold
================================ =========== ======= ========= =============== ============ ==============
``core_rst_n``                   2.834       2.500   3.1       +0.352          0.0          +0.117
Data inputs                      3.134       1.600   3.4       -1.260          0.0          +0.095
Data outputs, registered         3.195       1.600   3.4       +1.421          -0.1         +0.013
Data outputs, through top logic  4.606       1.600   4.9       +0.142          0.0          +0.147
``scan_in``, ``scan_en``         3.698       1.667   3.9       +1.375          0.0          +0.089
================================ =========== ======= ========= =============== ============ ==============

As laid out, the partition would meet the covering budgets of every group but the data inputs.
``ft_word``, ``ft_group`` and ``reg_valid`` keep long paths inside (the partition allows them at
most 2.14, 2.65 and 3.36 ns), while ``reg_wdata`` needs 3.4 ns. Every port family on its own has a
budget that covers the top's share with the margin and that the partition meets, so the budgets
must be set per port family to hold at these placements; the port-shares report lists the window
of each family. The partition's sign-off was run against the present budgets (run 28), and they
are not changed yet.
