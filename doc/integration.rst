.. ========================================================================
.. integration.rst  Integration datasheet of the aggregator for the chip
.. ========================================================================

=========================================
KNIFEFISH-RP3A Integration Datasheet
=========================================

.. sectnum::
   :depth: 2

-----
Block
-----

``rp3a_top`` is a hardened block of 3,173.76 x 2,434.32 um (7.726 mm2, aspect
1.304) in IHP SG13G2. It contains four copies of the link partition
``rp3a_link``, the crossbar and the other top units, 24 SRAMs and the
black-box quad SerDes PHY ``serdes_phy`` (instance ``u_phy``), which sits 30
um above the block's south edge inside its 30 um keep-out ring. The baseband
pooling chip contains two instances, one for each radio-unit group. Both
instances use the same views.

The placements inside the block are listed below. Each partition is 1,100.16
x 1,092.42 um, and the PHY is 750 x 600 um.

+--------------+-------------+--------------------------+
| Instance     | Orientation | Origin (um)              |
+==============+=============+==========================+
| ``u_link0``  | R0          | 0, 0                     |
+--------------+-------------+--------------------------+
| ``u_link1``  | MX          | 0, 1,132.32              |
+--------------+-------------+--------------------------+
| ``u_link2``  | R180        | 2,073.60, 1,341.90       |
+--------------+-------------+--------------------------+
| ``u_link3``  | MY          | 2,073.60, 0              |
+--------------+-------------+--------------------------+
| ``u_phy``    | R0          | 1,212.00, 30.00          |
+--------------+-------------+--------------------------+

Each instance must be placed on the chip with its south edge towards the pads
of its four lanes, because the serial lines and the PHY's analog supply leave
the block there on TopMetal2 (section 6). Orientations R0 and MY keep that
edge south, and MY also exchanges the west and east edges. Timing does not
depend on the orientation. Note that the block's abstract carries no
``SYMMETRY`` statement, so the chip's placer must be checked to accept MY
before the second instance is mirrored.

Figures in this datasheet are from the final layouts of both levels of run
34, built from commit b0cb409, and from the hand-off views built from them in
the same clone. Release 1.0 (commit b8233d1, run 30) holds the layouts of run 29,
and its release runs are given in the sign-off section. The pin shapes of
both levels are those of run 31.

-------------
Pins by edge
-------------

Signal pins are 1.0 um deep and 0.2 um wide on the top's routing tracks,
except the serial pins. On the west, east and north edges each track position
carries two pins, one on each of the edge's two layers. The table gives the
pins of each edge with their layers (final layout of run 34). Positions are
the centres of the first and last pin, measured from the block's origin.

+--------+------------------------------------------------+------+----------------------+--------------------------+
| Edge   | Ports                                          | Pins | Layers               | Position                 |
+========+================================================+======+======================+==========================+
| West   | ``core_clk``, ``axi_clk``, the three resets,   | 126  | Metal3 and Metal5    | y 1,093.68 to 1,131.06   |
|        | ``frame_pulse``, ``s_axi_*``                   |      |                      | (west channel)           |
+--------+------------------------------------------------+------+----------------------+--------------------------+
| East   | ``bb_in_*``, ``bb_out_*``                      | 324  | Metal3 and Metal5    | y 1,094.52 to 1,229.76   |
|        |                                                |      |                      | (corridor)               |
+--------+------------------------------------------------+------+----------------------+--------------------------+
| North  | ``scan_en``, ``scan_mode``, ``scan_in``,       | 98   | Metal2 and Metal4    | x 1,540.32 to 1,586.40   |
|        | ``scan_out``                                   |      |                      |                          |
+--------+------------------------------------------------+------+----------------------+--------------------------+
| South  | ``phy_rxp``, ``phy_rxn``, ``phy_txp``,         | 16   | TopMetal2,           | x 1,334.00 to 1,832.00   |
|        | ``phy_txn``                                    |      | 4.0 x 6.0 um         |                          |
+--------+------------------------------------------------+------+----------------------+--------------------------+
| South  | ``AVDD``, ``AVSS``                             | 6    | TopMetal2,           | x 1,257.00 to 1,917.00   |
|        |                                                |      | 20 or 30 x 6.0 um    |                          |
+--------+------------------------------------------------+------+----------------------+--------------------------+

The south pins, which the chip joins to the pads, are listed below by lane
(pin centres in x, final layout of run 34). The four pins of a lane are 12 um
apart.

+-----------+----------------------------------------------------------+
| Pins      | Centre x (um)                                            |
+===========+==========================================================+
| Lane 0    | ``rxp`` 1,334.0, ``rxn`` 1,346.0, ``txp`` 1,358.0,       |
|           | ``txn`` 1,370.0                                          |
+-----------+----------------------------------------------------------+
| Lane 1    | ``rxp`` 1,454.0, ``rxn`` 1,466.0, ``txp`` 1,478.0,       |
|           | ``txn`` 1,490.0                                          |
+-----------+----------------------------------------------------------+
| Lane 2    | ``rxp`` 1,676.0, ``rxn`` 1,688.0, ``txp`` 1,700.0,       |
|           | ``txn`` 1,712.0                                          |
+-----------+----------------------------------------------------------+
| Lane 3    | ``rxp`` 1,796.0, ``rxn`` 1,808.0, ``txp`` 1,820.0,       |
|           | ``txn`` 1,832.0                                          |
+-----------+----------------------------------------------------------+
| ``AVDD``  | 1,257.0 (30 um), 1,567.0 (20 um), 1,917.0 (30 um)        |
+-----------+----------------------------------------------------------+
| ``AVSS``  | 1,302.0 (30 um), 1,607.0 (20 um), 1,872.0 (30 um)        |
+-----------+----------------------------------------------------------+

The port list and its functions are given in the interface specification
(section 1).

------
Clocks
------

The block has two clock inputs. The PHY drives a third clock inside the
block, which the chip never sees. The relations below must be kept by the
chip.

+--------------+------------------+-----------------------------------------------------------+
| Clock        | Period           | Relation the chip must keep                               |
+==============+==================+===========================================================+
| ``core_clk`` | 6.6665 ns        | 150 MHz at the slow corner. 20 ns (50 MHz) in scan shift  |
+--------------+------------------+-----------------------------------------------------------+
| ``axi_clk``  | 13.333 ns        | ``core_clk`` divided by two, rising edges aligned at the  |
|              |                  | block's pins. The hand-over between the two is timed as a |
|              |                  | synchronous path inside the block                         |
+--------------+------------------+-----------------------------------------------------------+
| ``phy_clk``  | 13.021 ns        | Made by the PHY (``u_phy/word_clk``) and not a pin of the |
|              |                  | block. Its phase is asynchronous to both, but the PHY's   |
|              |                  | reference must come from the same source as ``core_clk``  |
|              |                  | (64 ``phy_clk`` cycles to 125 core cycles), because the   |
|              |                  | transmit crossing FIFOs allow no frequency offset         |
+--------------+------------------+-----------------------------------------------------------+

An offset of 1 ppm between the two would walk a transmit FIFO's level by 76.8
words a second at 4x and use up its margin in about 26 ms (specification,
section on crossing FIFOs).

The budgets count from the block's registers, and the clock reaches them late.
The table gives the early and late arrival of the rising edge at the register
nearest the mean arrival of each clock, after the edge at the block's pin, and
that mean arrival over the clock's registers (hand-off views of run 34). The
chip should clock its own registers on these interfaces with about the same
latency, or meet the budgets at the pins in section 5.

+--------+--------------+---------------------+---------------------+
| Corner | Clock        | Early, late (ns)    | Mean (ns)           |
+========+==============+=====================+=====================+
| slow   | ``core_clk`` | 2.976, 3.289        | 3.133               |
+--------+--------------+---------------------+---------------------+
| slow   | ``axi_clk``  | 3.208, 3.546        | 3.389               |
+--------+--------------+---------------------+---------------------+
| typ    | ``core_clk`` | 1.845, 2.039        | 1.942               |
+--------+--------------+---------------------+---------------------+
| typ    | ``axi_clk``  | 2.015, 2.227        | 2.128               |
+--------+--------------+---------------------+---------------------+
| fast   | ``core_clk`` | 1.217, 1.345        | 1.281               |
+--------+--------------+---------------------+---------------------+
| fast   | ``axi_clk``  | 1.371, 1.515        | 1.447               |
+--------+--------------+---------------------+---------------------+

------
Resets
------

The three resets are active low and asynchronous. Each asserts at once and is
released through a two-stage synchronizer in its own domain, so the chip need
not time their release. Inside the block, assertion reaches every register
within 6.0 ns of the pin, which flat timing of run 34 meets. A reset counts
only while the clock of its domain runs. The minimum lengths and the effect of
each reset alone are listed below (specification, section on resets).

+----------------+------------------------+---------------------------------------------------+
| Reset          | Minimum length         | What it does alone                                |
+================+========================+===================================================+
| ``core_rst_n`` | 8 core cycles (53.3    | Clears the core domain, with the partitions and   |
|                | ns)                    | both sides of the crossing FIFOs. The AXI side    |
|                |                        | ends an open transfer with SLVERR and answers new |
|                |                        | ones with SLVERR until release                    |
+----------------+------------------------+---------------------------------------------------+
| ``axi_rst_n``  | 4 ``axi_clk`` cycles   | Clears the AXI port registers, the hand-over      |
|                | (53.3 ns)              | registers and the request tag, and holds the      |
|                |                        | hand-over clear for one more edge. Traffic and    |
|                |                        | the core registers are not affected               |
+----------------+------------------------+---------------------------------------------------+
| ``phy_rst_n``  | 4 ``phy_clk`` cycles   | Clears the capture and launch registers, the      |
|                | (52.1 ns)              | lane-control registers on ``phy_clk`` and both    |
|                |                        | sides of the crossing FIFOs. The core side sees   |
|                |                        | it within 3 core cycles                           |
+----------------+------------------------+---------------------------------------------------+

In scan mode the synchronizers are bypassed, and the tester must hold the
resets inactive while shifting.

-------------------
Port timing budgets
-------------------

The block was closed against the budgets below, which count from the
register nearest the mean clock arrival (section 3). The chip must deliver
each input and take each output within them. Every input is assumed driven by
``sg13g2_buf_4`` and every output loaded with 20 fF. The same budgets are
given as delays at the block's pins for each corner in the generated port
SDC, which the chip can apply with the block's Liberty views as they stand.
The figures at the pins are those of the hand-off views of run 34.

+------------------------------+--------------+----------+----------------------+----------------------+
| Ports                        | Clock        | Budget   | At the pins, slow:   | At the pins, fast:   |
|                              |              | max, min | max, min (ns)        | max, min (ns)        |
|                              |              | (ns)     |                      |                      |
+==============================+==============+==========+======================+======================+
| ``frame_pulse``              | ``core_clk`` | 3.0, 0   | in 6.289, 2.976      | in 4.345, 1.217      |
+------------------------------+--------------+----------+----------------------+----------------------+
| ``s_axi_*`` inputs           | ``axi_clk``  | 6.0, 0   | in 9.546, 3.208      | in 7.515, 1.371      |
+------------------------------+--------------+----------+----------------------+----------------------+
| ``s_axi_*`` outputs          | ``axi_clk``  | 6.0, 0   | out 2.792, -3.546    | out 4.629, -1.515    |
+------------------------------+--------------+----------+----------------------+----------------------+
| ``bb_in_data``,              | ``core_clk`` | 2.7, 0   | in 5.989, 2.976      | in 4.045, 1.217      |
| ``bb_in_valid``,             |              |          |                      |                      |
| ``bb_out_ready``             |              |          |                      |                      |
+------------------------------+--------------+----------+----------------------+----------------------+
| ``bb_out_data``,             | ``core_clk`` | 2.7, 0   | out -0.276, -3.289   | out 1.483, -1.345    |
| ``bb_out_valid``,            |              |          |                      |                      |
| ``bb_in_ready``              |              |          |                      |                      |
+------------------------------+--------------+----------+----------------------+----------------------+
| ``scan_in``, ``scan_en``,    | ``core_clk`` | 1.667, 0 | in 4.956, 2.976      | in 3.012, 1.217      |
| ``scan_mode``                |              |          |                      |                      |
+------------------------------+--------------+----------+----------------------+----------------------+
| ``scan_out``                 | ``core_clk`` | 1.667, 0 | out -1.309, -3.289   | out 0.450, -1.345    |
+------------------------------+--------------+----------+----------------------+----------------------+

In scan shift every port has 5.0 ns, 25% of the 20 ns period, counted from
the same register. In functional mode ``scan_en`` and ``scan_mode`` are
constant and every ``scan_out`` is held low (section 8). The serial lines
carry no timing. Ten AXI address and protection bits are not read (byte
address bits 1 and 0, and both protection fields).

Note that an output's budget at the pins is tighter than inside the block by
the clock reconvergence credit between the launching register and the
reference register, up to 0.33 ns at the slow corner (AXI outputs, run 34),
because the chip cannot take that credit. The chip's timing must apply the
block's derates (5% early and late on cells and nets) to the views, because
their clock-to-output arcs are nominal while their setup and hold arcs already
hold the derates. The port SDC carries them.

--------
Supplies
--------

The block's core grid is TopMetal2 horizontal straps across the whole die,
joined to the partitions' and the PHY's TopMetal1 pins and to the top's own
Metal1 rails and TopMetal1 straps. The straps are the block's ``VDD`` and
``VSS`` pins (32 rows of ``VDD``, 33 of ``VSS``), and the chip joins them at
the west and east edges. Every row runs from edge to edge, except that the two
lowest are broken between x 1,180 and 1,994 um, over the PHY and its ring, so
that each half reaches one edge. A further short ``VSS`` strap at y 1,102.0 um reaches the
west edge only. The abstract also lists the ends of the top's Metal1 rails at
the west edge (channel and north-west region) and the east edge (corridor) as
supply pins. The PHY's analog supply is never joined to the core grid.

The top's grid layers are listed below (final layout of run 34). Positions are
strap centres from the block's origin.

+-------------+------------+-----------+------------------+----------------------------------------+
| Layer       | Direction  | Width     | Pitch of a net   | First strap                            |
+=============+============+===========+==================+========================================+
| TopMetal2   | horizontal | 2.2 um    | 75.6 um          | ``VSS`` at y 13.6 um, ``VDD`` 37.8 um  |
|             |            |           |                  | above                                  |
+-------------+------------+-----------+------------------+----------------------------------------+
| TopMetal1   | vertical   | 2.2 um    | 75.6 um          | ``VSS`` at x 74.88 um, ``VDD`` 37.8 um |
|             |            |           |                  | east of it. Left out over the          |
|             |            |           |                  | partitions                             |
+-------------+------------+-----------+------------------+----------------------------------------+
| Metal1      | horizontal | 0.44 um   | 7.56 um          | Rails of the top-logic regions         |
+-------------+------------+-----------+------------------+----------------------------------------+

The supplies are listed below with the power drawn and the static IR drop of
the whole sign-off runs of run 34.

+-----------------+---------------------------+------------------------------------+--------------------------------+
| Supply          | Pins                      | Drawn at the workload, typical     | Static IR drop (limit)         |
|                 |                           | corner (run 34)                    | (run 34)                       |
+=================+===========================+====================================+================================+
| ``VDD``,        | TopMetal2 straps, west    | Block 354.9 mW, of which one       | Partition 0.124% ``VDD``,      |
| ``VSS``         | and east edges            | partition 35.4 mW (its own run).   | 0.091% ``VSS`` (1.0%). Top     |
|                 |                           | The PHY's digital supply draws     | 0.227% ``VDD``, 0.235% ``VSS`` |
|                 |                           | 40 mA                              | (2.0%)                         |
+-----------------+---------------------------+------------------------------------+--------------------------------+
| ``AVDD``,       | Three TopMetal2 pins each | Given by the PHY's supplier, not   | 0.039% each (2.0%)             |
| ``AVSS``        | on the south edge         | by these views                     |                                |
+-----------------+---------------------------+------------------------------------+--------------------------------+

The drop limit of 3% per rail is shared out as 1.0% inside a partition and
2.0% in the top, with the supply taken at the block's straps. The chip's own
drop up to the strap ends comes on top of the measured figures. At idle the
standard-cell power of the routed netlists is 11.2 mW against 200.5 mW at the
workload, 5.61% at the typical corner (run 34, limit 15%).

The serial lines and the analog supply run straight down from the PHY's south
edge on TopMetal2 through its 30 um ring to the block's south edge. The chip
continues them on TopMetal2 to the pads, and must route no other net between
them.

-------------------------
Routing over the block
-------------------------

The block's abstract obstructs every layer from Metal1 to TopMetal2 over its
whole outline, so the chip routes no wire across it on any layer and reaches
its pins from outside the edge. This also holds over the PHY, whose serial
lines and supply share TopMetal2 with the block's straps. The obstruction
reaches 0.63 um beyond the south and north edges (y -0.63 to 2,434.95 um), so
the chip's wires and cells must keep that distance from those edges.

----
Test
----

Every register is on a scan chain, shifted on ``core_clk`` at 50 MHz. The
chains are listed below (final layouts of run 34). The scan flush of run 34
passes on all 48 chains, with 13,762 registers of the top and 3,718 in each
partition.

+------------------------+----------------------------------+---------------------------+
| Chains                 | Ports                            | Longest chain             |
+========================+==================================+===========================+
| 8 in each partition    | ``scan_in`` and ``scan_out``     | 465 registers             |
|                        | [8n+7:8n] for ``u_link`` n       |                           |
+------------------------+----------------------------------+---------------------------+
| 16 of the top          | ``scan_in`` and ``scan_out``     | 861 registers             |
|                        | [47:32]                          |                           |
+------------------------+----------------------------------+---------------------------+

Shifting the longest chain takes 861 cycles of 20 ns, or 17.2 us. The
test-mode settings are listed below.

+---------------+---------------+-----------------+-----------------------------------------+
| Mode          | ``scan_mode`` | ``scan_en``     | Effect                                  |
+===============+===============+=================+=========================================+
| Functional    | 0             | 0               | Clock gates follow their enables, reset |
|               |               |                 | synchronizers in the path, every        |
|               |               |                 | ``scan_out`` held low                   |
+---------------+---------------+-----------------+-----------------------------------------+
| Shift         | 1             | 1               | All clock gates open, ``axi_clk`` and   |
|               |               |                 | ``phy_clk`` domains on ``core_clk``,    |
|               |               |                 | reset synchronizers bypassed,           |
|               |               |                 | ``scan_out`` passes its chain           |
+---------------+---------------+-----------------+-----------------------------------------+
| Capture       | 1             | 0               | Domains on ``core_clk`` and reset       |
|               |               |                 | synchronizers bypassed as in shift.     |
|               |               |                 | Clock gates follow their enables, and   |
|               |               |                 | the registers take their functional     |
|               |               |                 | inputs                                  |
+---------------+---------------+-----------------+-----------------------------------------+

Every ``scan_out`` passes through an AND gate with ``scan_mode`` ahead of its
port buffer, so it is low in functional mode. In test mode it shows its
chain's last register, which is a data register without a reset in most
chains, so ``scan_out`` is unknown after reset until the chains are shifted.

-----------------
Views and modes
-----------------

``make handoff`` collects the views of both levels in one folder per level,
with a manifest that gives the size and sha256 of every file, the commit of
the checkout and the stamps of the final layouts. In run 34 it collected 33
files (705 MiB) from commit b0cb409, whose working tree differed only in
``runs/signoff.csv``, which the recording run had written again. The views and the
constraints that go with them are listed below.

+-------------------------------+-------------------------------------+-------------------------------+
| View                          | Use                                 | Constraints                   |
+===============================+=====================================+===============================+
| ``rp3a_top.lef``,             | Placement and routing of the chip   |                               |
| ``rp3a_top.gds``              |                                     |                               |
+-------------------------------+-------------------------------------+-------------------------------+
| ``rp3a_top_slow.lib``,        | Chip timing in functional mode, one | ``rp3a_top.ports_CORNER.sdc`` |
| ``_typ``, ``_fast``           | corner each                         | (budgets at the pins) and the |
|                               |                                     | chip's own clocks             |
+-------------------------------+-------------------------------------+-------------------------------+
| ``rp3a_top.v``, SPEF per      | Flat timing of the chip, gate-level | ``rp3a_top.func.sdc``,        |
| corner, with the partition's  | simulation, scan shift              | ``rp3a_top.shift.sdc``        |
| netlist and SPEF              |                                     |                               |
+-------------------------------+-------------------------------------+-------------------------------+
| ``rp3a_link`` LEF, GDS,       | The partition inside the block      | ``rp3a_link.func.sdc``,       |
| Liberty, netlist, SPEF        |                                     | ``rp3a_link.shift.sdc``       |
+-------------------------------+-------------------------------------+-------------------------------+
| ``serdes_phy`` LEF, Liberty,  | The PHY inside the block            |                               |
| model                         |                                     |                               |
+-------------------------------+-------------------------------------+-------------------------------+

The Liberty views are functional only and hold no path exception of the
block. The SPEF of each corner scales the extracted capacitance by 1.12
(slow), 1.00 (typical) and 0.88 (fast). The level constraints find their
reference register through a helper of the sign-off command, so they run only
where it is installed. The port SDC at the pins needs nothing else.

Read into a bare wrapper with the port SDC, the top's slow and fast views gave
the same slack as flat timing within 38 ps at every constrained port (run 34,
tolerance 50 ps, ``make handoff-readback``). The largest differences were in
setup, on ``scan_in[24]`` at the slow corner (+2.869 ns against +2.907 ns)
and on ``scan_in[30]`` at the fast corner (+3.975 ns against +3.996 ns). The resets were not
judged there, nor the scan outputs, which ``scan_mode`` holds low in
functional mode. The typical view was not read back.

----------
Sign-off
----------

Release 1.0 is commit b8233d1. Each level is judged by a release run of the
sign-off command, a whole run with the release bars that compares its
figures with the recorded ones, made by one ``make signoff
SIGNOFF_ARGS=--release`` call from a clean clone of that commit (run 30). Its
layouts are those of run 29, with the same DEF at both levels, and its
figures lie within the record's tolerance of those recorded in run 29.

+---------------+----------------------------------------------+----------------------------------+
| Level         | Command (commit)                             | Result (run 30)                  |
+===============+==============================================+==================================+
| ``rp3a_link`` | ``signoff run signoff/rp3a_link.toml -j 8    | ``SIGNOFF PASS``, 29 checks      |
|               | --release -j 11`` (b8233d1)                  | passed, the record included.     |
|               |                                              | DRC without the extra rules, no  |
|               |                                              | marker; LVS clean                |
+---------------+----------------------------------------------+----------------------------------+
| ``rp3a_top``  | ``signoff run signoff/rp3a_top.toml          | ``SIGNOFF PASS``, 31 checks      |
|               | -D partition_views=finish -j 8 --release     | passed, the record included.     |
|               | -j 11`` (b8233d1)                            | Mutants 86.7% of 30; LVS clean   |
+---------------+----------------------------------------------+----------------------------------+

The partition's whole run of run 29, with the kit's extra DRC rules
included, passed as well (862 rules, no marker).

The layouts of this hand-off are those of run 34, which mend seven faults of
release 1.0; the slot choice for the baseband's almost-full classes was made
again after runs 32 and 33, and the hunt for group sync after run 32. They
were judged by whole runs that recorded their figures, made by one ``make
signoff SIGNOFF_ARGS="--record -j 11"`` call from a clean clone of commit
b0cb409 (run 34), and then by release runs from a clean clone of commit
e752e91 (``SIGNOFF_ARGS="--release -j 11"``), which rebuilt the same layouts
with the same DEF at both levels and passed with the same figures (29 and 31
checks, the record included).

+---------------+----------------------------------------------+----------------------------------+
| Level         | Command (commit)                             | Result (run 34)                  |
+===============+==============================================+==================================+
| ``rp3a_link`` | ``signoff run signoff/rp3a_link.toml -j 8    | ``SIGNOFF PASS``, 28 checks      |
|               | --record -j 11`` (b0cb409)                   | passed. Setup +0.400 ns, hold    |
|               |                                              | +0.098 ns; DRC with the extra    |
|               |                                              | rules (862), no marker; LVS      |
|               |                                              | clean                            |
+---------------+----------------------------------------------+----------------------------------+
| ``rp3a_top``  | ``signoff run signoff/rp3a_top.toml          | ``SIGNOFF PASS``, 30 checks      |
|               | -D partition_views=finish -j 8 --record      | passed. Setup +0.754 ns, hold    |
|               | -j 11`` (b0cb409)                            | +0.050 ns; DRC without the extra |
|               |                                              | rules (590), no marker; LVS      |
|               |                                              | clean                            |
+---------------+----------------------------------------------+----------------------------------+

The top's whole run leaves out the kit's extra DRC rules, as a release of
over 10,000 cells does. A drc-only run with them (``make drc-extra-top``, a
time-out patience of 4 and two jobs) on the top's GDS of run 34 passed 862
rules in 10,296 s, and its deck log counts no error of the maximal rule set.
The check takes the partitions as black boxes, and the partition's own run
with the same rules has no marker.

The items below are not signed off at the top.

* Density, which the top's DRC notes as not checked. The chip's fill must
  meet it.
* The partition inside the top's DRC, which is taken from its own passing
  run.

The sign-off configuration's pending list holds the misses below, each
accepted with its figure.

* After placement the routers' last lines keep 1 track of global-route
  overflow at the top and 3 tracks in the partition, and the final
  congestion reports of that step show none (run 34).
* Before detailed routing the top's global route keeps 1 track on Metal5 at
  one gcell edge beside the corridor, over the adjusted capacity with free
  tracks left (run 34). The partition has none.
* The partition's setup slack after placement is -0.08 ns at the slow corner
  (run 34). The clock-tree stage repairs it.
* The PHY word clock must be frequency-locked to ``core_clk`` at 64
  ``phy_clk`` cycles to 125 core cycles (section on clocks).

The router closes both levels with no violation (run 34). Sign-off runs each
bench test at one seed. The ``frames`` test, which missed at some seeds
before run 32, passes at seeds 1 to 40.

------------
Known limits
------------

* The partition's port budgets were derived for the first outline, with routes
  of 450 um. At the four placements (run 31) the top's share exceeds them by
  up to 1.76 ns for a data input and 2.94 ns for a data output in setup. The
  paths do not fail, because the partition's own side of each is shorter
  than its budget leaves it. Flat timing across both levels passes (run 34,
  setup +0.392 ns, hold +0.072 ns, every partition boundary at least +1.074
  ns setup and +0.222 ns hold). Timing the partition alone against its
  present budgets therefore does not cover these placements, and only flat
  timing across both levels does (Port budgets of the link partition,
  section 6).
* A build of the top's final floorplan (commit 96d5f65) at another checkout
  path gave the same floorplan, placement, clock-tree and route layouts, but
  its ECO stage placed the antenna diodes and repair cells elsewhere (run 28).
  That build gave the same utilization and flat-timing figures, but not the
  same GDS, so the chip must take the views of the hand-off folder, whose
  manifest gives the stamps of the layouts they were built from.
* The top's own logic is about three times its size estimate, and the
  partition about 36% under its own (18,255 of 28,500 cells as sign-off counts
  them, run 28; specification, section on sizes).
* Each frame pulse off the tick phase leaves a transmit FIFO up to a word
  fuller, and the FIFO recentres only after an overflow or underflow. At 4x
  the margin to full after a start is about five words, so the chip's frame
  pulses should stay on the master frame's phase; otherwise an overflow is
  flagged in ``TX_FIFO_STATUS`` and the FIFO starts again at the next frame
  start. In the ``frames`` test link 2 at 1x reached 11 of 16 words after
  seven off-phase pulses (run 32).
* Group sync comes a group late, and the 21 messages of that group are lost,
  when the first idle byte of a pair follows two unchecked idle bytes within
  400 bytes, since the hunt keeps its two oldest (specification, section
  1.4).
* A class that the fabric fills to 16 entries or more drops the link
  messages for it at the link limit, so the fabric should not send a link
  more of a class that links also use than the link carries (specification,
  section 10, rule b).
* The views cover the functional mode only. Scan shift at the chip is timed
  on the netlist with the shift SDC.
