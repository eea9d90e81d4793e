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

``rp3a_top`` is a hardened block of 3,467.52 x 2,570.40 um (8.913 mm2) in IHP
SG13G2. It contains four copies of the link partition ``rp3a_link``, the
crossbar and the other top units, 24 SRAMs and the black-box quad SerDes PHY
``serdes_phy`` (instance ``u_phy``), which sits 30 um above the block's south
edge inside its 30 um keep-out ring. The baseband pooling chip contains two
instances, one for each radio-unit group. Both instances use the same views.

Each instance must be placed with its south edge towards the pads of its four
lanes, because the serial lines and the PHY's analog supply leave the block
there on TopMetal2 (section 6). Orientations R0 and MY keep that edge south.
MY also exchanges the west and east edges, which the views allow, since timing
does not depend on the orientation.

Figures in this datasheet are from run 23 (the final layouts of both levels)
and from run 25, which built the hand-off views from those layouts. They will
be replaced once the new outline is closed.

-------------
Pins by edge
-------------

Signal pins are 1.0 x 0.2 um on the top's routing tracks, except the serial
pins. The table gives the pins of each edge with their layers (pin plan of run
23). Positions along the edge are measured from the block's origin.

+--------+------------------------------------------------+------+----------------------+-------------------------+
| Edge   | Ports                                          | Pins | Layers               | Position                |
+========+================================================+======+======================+=========================+
| West   | ``core_clk``, ``axi_clk``, the three resets,   | 126  | Metal3 and Metal5,   | y 1,059.66 to 1,085.70  |
|        | ``frame_pulse``, ``s_axi_*``                   |      | alternating          | (west channel)          |
+--------+------------------------------------------------+------+----------------------+-------------------------+
| East   | ``bb_in_*``, ``bb_out_*``                      | 324  | Metal3 and Metal5,   | y 1,060.50 to 1,195.74  |
|        |                                                |      | alternating          | (corridor)              |
+--------+------------------------------------------------+------+----------------------+-------------------------+
| North  | ``scan_en``, ``scan_mode``, ``scan_in``,       | 98   | Metal2 and Metal4,   | x 1,687.20 to 1,733.28  |
|        | ``scan_out``                                   |      | alternating          |                         |
+--------+------------------------------------------------+------+----------------------+-------------------------+
| South  | ``phy_rxp``, ``phy_rxn``, ``phy_txp``,         | 16   | TopMetal2,           | x 1,478.88 to 1,980.88  |
|        | ``phy_txn``                                    |      | 4.0 x 6.0 um         |                         |
+--------+------------------------------------------------+------+----------------------+-------------------------+
| South  | ``AVDD``, ``AVSS``                             | 6    | TopMetal2,           | x 1,388.88 to 2,078.88  |
|        |                                                |      | 20 or 30 x 6.0 um    |                         |
+--------+------------------------------------------------+------+----------------------+-------------------------+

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
| ``phy_clk``  | 13.021 ns        | Made by the PHY (``u_phy/word_clk``), asynchronous to     |
|              |                  | both. Not a pin of the block                              |
+--------------+------------------+-----------------------------------------------------------+

The budgets count from the block's registers, and the clock reaches them late.
The table gives the arrival of the rising edge at the register nearest the
mean of each clock, after the edge at the block's pin (run 25 on the run-23
layouts). The chip should clock its own registers on these interfaces with
about the same latency, or meet the budgets at the pins in section 5.

+--------+--------------+---------------------+---------------------+
| Corner | Clock        | Early, late (ns)    | Mean of all (ns)    |
+========+==============+=====================+=====================+
| slow   | ``core_clk`` | 5.178, 5.723        | 5.451               |
+--------+--------------+---------------------+---------------------+
| slow   | ``axi_clk``  | 5.079, 5.614        | 5.350               |
+--------+--------------+---------------------+---------------------+
| typ    | ``core_clk`` | 3.222, 3.561        | 3.391               |
+--------+--------------+---------------------+---------------------+
| typ    | ``axi_clk``  | 3.183, 3.518        | 3.350               |
+--------+--------------+---------------------+---------------------+
| fast   | ``core_clk`` | 2.169, 2.398        | 2.284               |
+--------+--------------+---------------------+---------------------+
| fast   | ``axi_clk``  | 2.164, 2.391        | 2.277               |
+--------+--------------+---------------------+---------------------+

------
Resets
------

The three resets are active low and asynchronous. Each asserts at once and is
released through a two-stage synchronizer in its own domain, so the chip need
not time their release. Inside the block, assertion reaches every register
within 6.0 ns of the pin. The minimum lengths and the effect of each reset
alone are listed below (specification, section on resets).

+----------------+------------------------+---------------------------------------------------+
| Reset          | Minimum length         | What it does alone                                |
+================+========================+===================================================+
| ``core_rst_n`` | 8 core cycles (53.3    | Clears the core domain. The AXI side ends an open |
|                | ns)                    | transfer with SLVERR, and the PHY side of the     |
|                |                        | crossing FIFOs is cleared through its synchronizer|
+----------------+------------------------+---------------------------------------------------+
| ``axi_rst_n``  | 4 ``axi_clk`` cycles   | Clears the AXI hand-over registers and holds them |
|                | (53.3 ns)              | clear for one more edge                           |
+----------------+------------------------+---------------------------------------------------+
| ``phy_rst_n``  | 4 ``phy_clk`` cycles   | Clears the PHY-side FIFO pointers and lane-control|
|                | (52.1 ns)              | registers. The core side sees it within 3 core    |
|                |                        | cycles                                            |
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

+------------------------------+--------------+----------+----------------------+----------------------+
| Ports                        | Clock        | Budget   | At the pins, slow:   | At the pins, fast:   |
|                              |              | max, min | max, min (ns)        | max, min (ns)        |
|                              |              | (ns)     |                      |                      |
+==============================+==============+==========+======================+======================+
| ``frame_pulse``              | ``core_clk`` | 3.0, 0   | in 8.723, 5.178      | in 5.398, 2.169      |
+------------------------------+--------------+----------+----------------------+----------------------+
| ``s_axi_*`` inputs           | ``axi_clk``  | 6.0, 0   | in 11.614, 5.079     | in 8.391, 2.164      |
+------------------------------+--------------+----------+----------------------+----------------------+
| ``s_axi_*`` outputs          | ``axi_clk``  | 6.0, 0   | out 0.921, -5.614    | out 3.836, -2.391    |
+------------------------------+--------------+----------+----------------------+----------------------+
| ``bb_in_data``,              | ``core_clk`` | 2.7, 0   | in 8.423, 5.178      | in 5.098, 2.169      |
| ``bb_in_valid``,             |              |          |                      |                      |
| ``bb_out_ready``             |              |          |                      |                      |
+------------------------------+--------------+----------+----------------------+----------------------+
| ``bb_out_data``,             | ``core_clk`` | 2.7, 0   | out -2.478, -5.723   | out 0.531, -2.398    |
| ``bb_out_valid``,            |              |          |                      |                      |
| ``bb_in_ready``              |              |          |                      |                      |
+------------------------------+--------------+----------+----------------------+----------------------+
| ``scan_in``, ``scan_en``,    | ``core_clk`` | 1.667, 0 | in 7.390, 5.178      | in 4.065, 2.169      |
| ``scan_mode``                |              |          |                      |                      |
+------------------------------+--------------+----------+----------------------+----------------------+
| ``scan_out``                 | ``core_clk`` | 1.667, 0 | out -3.511, -5.723   | out -0.502, -2.398   |
+------------------------------+--------------+----------+----------------------+----------------------+

In scan shift every port has 5.0 ns, 25% of the 20 ns period, counted from
the same register. The serial lines carry no timing. Ten AXI address and
protection bits are not read (byte address bits 1 and 0, and both protection
fields).

Note that an output's budget at the pins is tighter than inside the block by
the clock reconvergence credit between the launching register and the
reference register, up to 0.51 ns at the slow corner (run 25), because the
chip cannot take that credit. The chip's timing must apply the block's
derates (5% early and late on cells and nets) to the views, because their
clock-to-output arcs are nominal while their setup and hold arcs already hold
the derates. The port SDC carries them.

--------
Supplies
--------

The block's core grid is TopMetal2 horizontal straps of 2.2 um at a pitch of
75.6 um over the whole die, joined to the partitions' and the PHY's TopMetal1
pins and to the top's own Metal1 rails and TopMetal1 straps. The straps are the
block's ``VDD`` and ``VSS`` pins (35 rows of ``VDD``, 34 of ``VSS``). Every
strap reaches the west or the east edge, most of them both, and the chip joins
them there. The PHY's analog supply is never joined to the core grid.

+-----------------+---------------------------+------------------------------------+--------------------------------+
| Supply          | Pins                      | Drawn at the workload, typical     | Static IR drop (limit)         |
|                 |                           | corner (run 23)                    | (run 23)                       |
+=================+===========================+====================================+================================+
| ``VDD``,        | TopMetal2 straps, west    | 348.7 mW for the block (290.6 mA   | Top 0.227% ``VDD``, 0.235%     |
| ``VSS``         | and east edges            | at 1.2 V), of which 237.2 mW in    | ``VSS`` (2.0%). Partition      |
|                 |                           | the partitions and the PHY, and    | 0.084% ``VDD``, 0.106% ``VSS`` |
|                 |                           | 35.3 mW in one partition. The PHY's| (1.0%)                         |
|                 |                           | digital supply draws 40 mA         |                                |
+-----------------+---------------------------+------------------------------------+--------------------------------+
| ``AVDD``,       | Three TopMetal2 pins each | Given by the PHY's supplier, not   | 0.039% (within the block)      |
| ``AVSS``        | on the south edge         | by these views                     |                                |
+-----------------+---------------------------+------------------------------------+--------------------------------+

The drop limit of 3% per rail is shared out as 1.0% inside a partition and
2.0% in the top, with the supply taken at the block's straps. The chip's own
drop up to the strap ends comes on top of the measured figures.

The serial lines and the analog supply run straight down from the PHY's south
edge on TopMetal2 through its 30 um ring to the block's south edge. The chip
continues them on TopMetal2 to the pads, and must route no other net between
them.

-------------------------
Routing over the block
-------------------------

The block's abstract obstructs every layer from Metal1 to TopMetal2 over its
whole outline, so the chip routes no wire across it and reaches its pins from
outside the edge. This also holds over the PHY, whose serial lines and supply
share TopMetal2 with the block's straps.

----
Test
----

Every register is on a scan chain, shifted on ``core_clk`` at 50 MHz. The
chains are listed below (run 23).

+------------------------+----------------------------------+---------------------------+
| Chains                 | Ports                            | Longest chain             |
+========================+==================================+===========================+
| 8 in each partition    | ``scan_in`` and ``scan_out``     | 461 registers             |
|                        | [8n+7:8n] for ``u_link`` n       |                           |
+------------------------+----------------------------------+---------------------------+
| 16 of the top          | ``scan_in`` and ``scan_out``     | 771 registers             |
|                        | [47:32]                          |                           |
+------------------------+----------------------------------+---------------------------+

The test-mode settings are listed below.

+---------------+---------------+-----------------+-----------------------------------------+
| Mode          | ``scan_mode`` | ``scan_en``     | Effect                                  |
+===============+===============+=================+=========================================+
| Functional    | 0             | 0               | Clock gates follow their enables, reset |
|               |               |                 | synchronizers in the path               |
+---------------+---------------+-----------------+-----------------------------------------+
| Shift         | 1             | 1               | All clock gates open, ``axi_clk`` and   |
|               |               |                 | ``phy_clk`` domains on ``core_clk``,    |
|               |               |                 | reset synchronizers bypassed            |
+---------------+---------------+-----------------+-----------------------------------------+
| Capture       | 1             | 0               | As shift, with the registers taking     |
|               |               |                 | their functional inputs                 |
+---------------+---------------+-----------------+-----------------------------------------+

Each chain ends on a data register without a reset, so ``scan_out`` is
unknown after reset until the chains are shifted.

-----------------
Views and modes
-----------------

``make handoff`` collects the views of both levels in one folder per level,
with a manifest that gives the size and sha256 of every file, the commit of
the checkout and the stamps of the final layouts. The views and the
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
the same slack as flat timing within 25 ps at every constrained port (run 25,
tolerance 50 ps, ``make handoff-readback``). The resets were not judged there.

----------
Sign-off
----------

Both levels were signed off by whole runs of the sign-off command in run 23.

+---------------+----------------------------------------------+----------------------------------+
| Level         | Command (commit)                             | Result                           |
+===============+==============================================+==================================+
| ``rp3a_link`` | ``signoff run signoff/rp3a_link.toml         | ``SIGNOFF PASS``, 28 checks.     |
|               | --record`` (8abb85c)                         | 862 DRC rules, extra rules       |
|               |                                              | included, LVS clean              |
+---------------+----------------------------------------------+----------------------------------+
| ``rp3a_top``  | ``signoff run signoff/rp3a_top.toml          | ``SIGNOFF PASS``, 30 checks.     |
|               | -D partition_views=finish --record``         | 590 DRC rules of the main decks, |
|               | (3b5f951)                                    | LVS clean                        |
+---------------+----------------------------------------------+----------------------------------+

The items below were not signed off at the top.

* The kit's extra DRC rules. They are left out of the top's whole run, and a
  run with them on the same GDS was stopped by the command's time-out after
  180 minutes without a result (run 23).
* Density, which the top's DRC notes as not checked. The chip's fill must
  meet it.
* The partition inside the top's DRC, which is taken from its own passing
  run.

------------
Known limits
------------

* Global routing keeps 7 tracks of overflow at the top and 1 in the partition
  (run 23). The router closes them with no violation, and both stand in the
  sign-off configuration's pending list.
* ``scan_out`` is unknown after reset on the final netlists (section 8).
* The top's own logic is about three times its size estimate, and the
  partition about 30% under its own.
* The views cover the functional mode only. Scan shift at the chip is timed
  on the netlist with the shift SDC.
