==========================================
Port budgets of the link partition
==========================================

1. Placements
=============

The link partition is hardened once and placed four times, mirrored so that its port corner
(north-east in its own frame) faces the centre of the die. Its 539 signal pins lie on its east
edge, alternating between Metal3 and Metal5 in a band of about 450 um from that corner, and in all
four placements that edge faces the spine. The following table gives the placements on the final
layouts of run 28 (commit 96d5f65) and the top's worst setup share of a data port at each, as
measured in section 6. On the placed trial E3 of run 26 the longest routes from a top register to a
partition pin were 1,504 um at u_link0 (``ingress_valid``) and 1,509 um at u_link2 (``reg_wdata``).

======== =========== ============= ===================== ========================= =============================
Instance Orientation Port corner   East-edge pins face   Worst data input (ns)     Worst data output (ns)
======== =========== ============= ===================== ========================= =============================
u_link0  R0          north-east    spine                 2.732 (``reg_wdata[1]``)  4.587 (``queue_almost_full``)
u_link1  MX          south-east    spine                 2.724 (``reg_wdata[1]``)  4.658 (``queue_almost_full``)
u_link2  R180        south-west    spine                 3.276 (``reg_wdata[6]``)  4.715 (``queue_almost_full``)
u_link3  MY          north-west    spine                 3.286 (``reg_wdata[6]``)  4.592 (``queue_almost_full``)
======== =========== ============= ===================== ========================= =============================

The budgets below were derived for the first outline, where the longest route was 450 um. On the
final layouts of run 28 the top's share exceeds the 1.6 ns budget at every instance, by up to
1.69 ns for a data input and 3.12 ns for a data output, and the partition was closed against the
present budgets all the same. Flat timing across both levels times the real paths (every
partition port, both corners, both modes) and passes on these layouts (setup +0.109 ns, hold
+0.099 ns). Not every partition port is registered at the top's side: ``queue_almost_full``
enters the crossbar's arbitration directly, and ``reg_rdata``, ``reg_ready``, ``reg_error``,
``link_running`` and ``egress_valid`` enter top logic before a register. Section 6 gives the
measured shares and the budgets that would cover them.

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

The shares were measured in run 28 on the final layouts of commit 96d5f65, in a flat timing
session of the top with all four partitions in functional mode (``make port-shares``). Setup
shares are taken at the slow corner and hold shares at the fast corner, with capacitance scaled as
in flat timing. Every share counts from the mean clock arrival at the registers of that session,
5.233 ns at the slow corner and 2.190 ns at the fast corner, without reconvergence credit. For an
input of the partition the top's share is the latest arrival at the pin after the mean. For an
output it is the part of the period that the top uses after the pin, that is the period plus the
mean less the setup uncertainty and less the required time at the pin. A pin takes the times of
the partition cell on its net, so the few picoseconds of wire inside the partition count to the
top. The hold share of an output is the top's least delay after the pin in the sense of an output
delay -min, and every hold share must stay at or above the present minimum of 0 ns.

The following table gives the worst share of each budget group at each instance. The data outputs
are split into those registered at the top and those that enter top logic first.

======== ================================ ======= ======================== ======= ======= ======= ===================== =======
Instance Ports                            Setup   Worst port               Budget  Within  Hold    Worst port            Within
======== ================================ ======= ======================== ======= ======= ======= ===================== =======
u_link0  ``core_rst_n``                   1.975   ``core_rst_n``           2.500   yes     0.506   ``core_rst_n``        yes
u_link0  data inputs                      2.732   ``reg_wdata[1]``         1.600   no      0.090   ``ft_group[4]``       yes
u_link0  data outputs, registered         1.831   ``tx_valid``             1.600   no      -0.011  ``egress_data[13]``   no
u_link0  data outputs, through top logic  4.587   ``queue_almost_full[6]`` 1.600   no      0.082   ``reg_rdata[3]``      yes
u_link0  ``scan_in``, ``scan_en``         3.796   ``scan_in[1]``           1.667   no      0.214   ``scan_in[7]``        yes
u_link1  ``core_rst_n``                   1.983   ``core_rst_n``           2.500   yes     0.512   ``core_rst_n``        yes
u_link1  data inputs                      2.724   ``reg_wdata[1]``         1.600   no      0.084   ``ft_group[5]``       yes
u_link1  data outputs, registered         3.392   ``tx_valid``             1.600   no      -0.023  ``egress_data[123]``  no
u_link1  data outputs, through top logic  4.658   ``queue_almost_full[2]`` 1.600   no      0.060   ``reg_ready``         yes
u_link1  ``scan_in``, ``scan_en``         3.441   ``scan_in[0]``           1.667   no      0.072   ``scan_in[5]``        yes
u_link2  ``core_rst_n``                   1.936   ``core_rst_n``           2.500   yes     0.503   ``core_rst_n``        yes
u_link2  data inputs                      3.276   ``reg_wdata[6]``         1.600   no      0.090   ``ingress_data[109]`` yes
u_link2  data outputs, registered         2.176   ``tx_valid``             1.600   no      -0.018  ``egress_data[111]``  no
u_link2  data outputs, through top logic  4.715   ``queue_almost_full[4]`` 1.600   no      0.170   ``link_running``      yes
u_link2  ``scan_in``, ``scan_en``         3.412   ``scan_in[0]``           1.667   no      0.053   ``scan_in[7]``        yes
u_link3  ``core_rst_n``                   1.987   ``core_rst_n``           2.500   yes     0.520   ``core_rst_n``        yes
u_link3  data inputs                      3.286   ``reg_wdata[6]``         1.600   no      0.060   ``ft_group[11]``      yes
u_link3  data outputs, registered         2.459   ``tx_valid``             1.600   no      -0.018  ``egress_data[50]``   no
u_link3  data outputs, through top logic  4.592   ``queue_almost_full[1]`` 1.600   no      0.034   ``link_running``      yes
u_link3  ``scan_in``, ``scan_en``         3.768   ``scan_in[0]``           1.667   no      0.178   ``scan_in[6]``        yes
======== ================================ ======= ======================== ======= ======= ======= ===================== =======

``scan_out`` is not captured at the top in functional mode and ``scan_en`` is held constant, so
neither is timed there. The ``scan_in`` shares include the top's own 25% budget at its
``scan_in`` ports. Four inputs (``reg_wdata[14]`` and ``reg_wdata[31:29]``) are unread.

The measured top shares exceed every present budget except that of ``core_rst_n``. In setup, the
worst share of every data group lies beyond 1.6 ns at every instance, and every timed ``scan_in``
bit lies beyond 1.667 ns. In hold, ``egress_data`` is up to 23 ps below the output minimum of 0 ns.
The partition was closed against the present budgets, which are therefore too small for its pins as
placed. The paths do not fail, because on each of them the partition's own side is shorter than the
4.87 ns that the budgets leave it by more than the top's excess. Flat timing across both levels
passes with at least 0.708 ns of setup slack and 0.194 ns of hold slack on every partition boundary.

The following table gives a budget for each group that covers the worst share of all four
instances with 0.2 ns of margin, rounded up to 0.1 ns, and the partition's worst port slack under
it. The partition's slacks come from the partition alone with its functional constraints at the
same corners. Its worst slacks are +0.109 ns in setup and +0.083 ns in hold. The partition's own
sign-off report was not yet written when these figures were taken.

================================ =========== ======= ============= =============== ============ ==============
Ports                            Worst share Present Covering      Partition setup Covering min Partition hold
================================ =========== ======= ============= =============== ============ ==============
``core_rst_n``                   1.987       2.500   2.2           +0.649          0.0          +0.097
Data inputs                      3.286       1.600   3.5           -1.356          0.0          +0.091
Data outputs, registered         3.392       1.600   3.6           +0.447          -0.1         +0.039
Data outputs, through top logic  4.715       1.600   5.0           -0.143          0.0          +0.124
``scan_in``, ``scan_en``         3.796       1.667   4.0           +1.252          0.0          +0.083
================================ =========== ======= ============= =============== ============ ==============

As laid out, the partition would meet the covering budgets of ``core_rst_n``, the registered data
outputs and the scan inputs. It would not meet a single covering budget for the data inputs or for
the outputs that enter top logic. ``ft_word``, ``ft_group`` and ``reg_valid`` keep long paths
inside (the partition allows them at most 2.14, 2.39 and 2.82 ns), while ``reg_wdata`` and
``reg_addr`` need 3.5 and 3.3 ns. ``egress_valid`` and ``link_running`` allow 4.86 and 4.94 ns
against the 5.0 ns that ``queue_almost_full`` needs. Every port family on its own has a budget
that covers the top's share with the margin and that the partition meets, so the budgets must be
set per port family to hold at these placements. The port-shares report lists the window of each
family.

