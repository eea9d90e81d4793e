==========================================
PHY timing views read by the timer
==========================================

1. Views
========

The PHY black box has one abstract (views/serdes_phy.lef) and one Liberty view per corner
(views/serdes_phy_slow.lib, _typ.lib and _fast.lib, for slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C). The Liberty views carry the PHY's interface figures at every corner. The
following table lists them.

============================== ================================ =====================================
Pins                           Arc against word_clk rise        Figure
============================== ================================ =====================================
rx_data, rx_k, rx_valid,       rising_edge, two arcs            valid 0.8 ns (min) to 2.5 ns (max)
rx_sync, tx_load                                                over 0 to 0.2 pF of load
tx_data, tx_k, rate,           setup_rising, hold_rising        set up 1.5 ns, held 0.5 ns
power_down
word_clk                       none, source of phy_clk          max_capacitance 0.1 pF
rxp, rxn, txp, txn             none (analog)
============================== ================================ =====================================

Input pins load 4 fF. Output transitions rise with load at 1.6, 1.0 and 0.65 ns/pF at the slow,
typical and fast corners. The digital supply draws a steady 40 mA, given as leakage at each
corner's voltage: 43.2 mW (slow), 48.0 mW (typical) and 52.8 mW (fast).

2. Arcs from the output clock pin
=================================

The SDC creates phy_clk on u_phy/word_clk, an output pin, and the receive and transmit arcs are
related to that pin. OpenSTA warns about each such timing group (STA-1212 in sta, STA-1214 in
OpenROAD: "timing group from output port") but builds the arcs and times them. The PHY then
appears as a rising-edge register clocked by phy_clk, launching at the pin with no latency and
checking its inputs against the pin.

The receive window is the part that a plain view loses. A Liberty arc has one delay table, used
for both early and late analysis. The following structures were tried in sta on a two-register
netlist (scalar delays, ideal clock).

=========================================== ============== ============== =================
Receive arcs                                Setup arrival  Hold arrival   Window honoured
=========================================== ============== ============== =================
One arc, 2.5 ns                             2.50 ns        2.50 ns        no
One arc, 2.5 ns, retaining_rise/fall 0.8    2.50 ns        2.50 ns        no (ignored)
Two arcs, 2.5 and 0.8 ns, nothing between   2.50 ns        2.50 ns        no (one is kept)
Two arcs told apart by when conditions      2.50 ns        0.80 ns        yes
Two arcs told apart by mode                 2.50 ns        0.80 ns        yes
=========================================== ============== ============== =================

The timer keeps only one arc for a pair of pins unless the arcs differ in condition or mode. A
when condition would tie the window to a pin that has nothing to do with it, so the views define
a mode (receive_window) with the values earliest and latest and give each bound its own arc. No
set_mode is issued anywhere, so both arcs stay active: the earliest sets hold and the latest sets
setup.

3. Check in OpenROAD
====================

A small netlist was linked with u_phy (serdes_phy), the test multiplexer cell (sg13g2_mux2_2), two
sg13g2_buf_8 clock buffers and sg13g2_dfrbp_1 registers on both sides: a receive capture register
on rx_data[5] and a transmit launch register on tx_data[0]. phy_clk was created on u_phy/word_clk
with scan_mode held at 0, clocks propagated, and 20 fF on the receive net. Each corner was read
in a session of its own. An excerpt of the slow corner's hold report through the receive pin
follows.

::

   0.000    0.000 ^ u_phy/word_clk (serdes_phy)
   0.817    0.817 v u_phy/rx_data[5] (serdes_phy)
   0.000    0.817 v rx_capture/D (sg13g2_dfrbp_1)
            0.817   data arrival time
   0.000    0.000 ^ u_phy/word_clk (serdes_phy)
   0.151    0.151 ^ u_mux/X (sg13g2_mux2_2)
   0.110    0.261 ^ u_tree_0/X (sg13g2_buf_8)
   0.093    0.354 ^ u_tree_1/X (sg13g2_buf_8)
   0.000    0.354 ^ rx_capture/CLK (sg13g2_dfrbp_1)
  -0.056    0.298   library hold time
            0.519   slack (MET)

The same corner's setup report into the transmit pin follows.

::

   0.000    0.354 ^ tx_launch/CLK (sg13g2_dfrbp_1)
   0.310    0.664 ^ tx_launch/Q (sg13g2_dfrbp_1)
   0.000    0.664 ^ u_phy/tx_data[0] (serdes_phy)
  13.021   13.021   clock phy_clk (rise edge)
   0.000   13.021 ^ u_phy/word_clk (serdes_phy)
  -1.500   11.521   library setup time
           10.857   slack (MET)

The following table gives the four checks at each corner.

============ =============== ============== =============== ==============
Corner       Receive setup   Receive hold   Transmit setup  Transmit hold
============ =============== ============== =============== ==============
slow         10.812 ns       0.519 ns       10.857 ns       0.133 ns
typical      10.707 ns       0.624 ns       11.101 ns       -0.105 ns
fast         10.650 ns       0.680 ns       11.241 ns       -0.233 ns
============ =============== ============== =============== ==============

The receive arrivals (2.357 and 0.817 ns at the slow corner) follow the load tables, which keep
the window inside 0.8 to 2.5 ns up to 0.2 pF. The transmit hold misses at the typical and fast
corners are real for a launch register two buffers from the pin. They are what the plan expects,
and the transmit data paths get delay cells from hold repair. No derates or parasitics were
applied in this check, which only shows that the timer reads the arcs.

The latest bound was later given the same load slope as the earliest one,
2.5 ns into the smallest load at every corner. With its own slope it fell
below 2.5 ns at light loads, more at the slow corner than at the fast one,
and sign-off's corner check found the slow view quicker than the fast one
(run 21).
