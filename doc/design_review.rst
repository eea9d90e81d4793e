.. ========================================================================
.. design_review.rst  Review findings of the architecture and their tests
.. ========================================================================

============================
KNIFEFISH-RP3A Design Review
============================


.. sectnum::

-----------------------------------
Findings of the architecture review
-----------------------------------


The architecture was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets. The
specification carries every fix. A finding stays open until the named test or
run shows the fix. Tests are runs of the top-level testbench, and their status
is that of commit e309d5b with seed 1, in a two-state and a four-state
simulator. Every run passes except bursts. In that run, link copies for the
baseband output are lost while ``bb_out_ready`` stalls, with ``XBAR_DROP`` 1
and 2 at 0, so later copies reach ``bb_out`` out of order. The cause is under
investigation.

The design review of the architecture showed the eight faults below.

+-----+--------------------------------+----------+--------------------------+--------------------+--------------------------+
| No. | Failing case                   | Severity | Fix                      | Test or run        | Status                   |
+=====+================================+==========+==========================+====================+==========================+
| 1   | The fabric sends 64 messages,  | High     | Almost-full flag at 24   | bursts, overflow   | Closed (runs bursts and  |
|     | one per cycle, to one class of |          | with 8 entries of        |                    | overflow pass)           |
|     | a 4x link. The 32-entry queue  |          | margin. The baseband     |                    |                          |
|     | fills after about 36, and      |          | head waits and           |                    |                          |
|     | about 25 accepted messages are |          | ``bb_in_ready`` falls.   |                    |                          |
|     | dropped while ``bb_in_ready``  |          | Links keep drop and      |                    |                          |
|     | stays high                     |          | count (specification,    |                    |                          |
|     |                                |          | sections 4.2 and 4.3)    |                    |                          |
+-----+--------------------------------+----------+--------------------------+--------------------+--------------------------+
| 2   | Disabling link 0 while its     | High     | Enable, disable and idle | enable, idle       | Closed (runs enable and  |
|     | egress register holds a valid  |          | are hardware sequences   |                    | idle pass, commit        |
|     | message sends that message     |          | with drain and restart,  |                    | e309d5b)                 |
|     | every cycle into link 2's      |          | and valids of a disabled |                    |                          |
|     | queue. A link idled in         |          | partition are ignored    |                    |                          |
|     | mid-message resumes with stale |          | (section 9)              |                    |                          |
|     | state and misroutes up to 21   |          |                          |                    |                          |
|     | messages                       |          |                          |                    |                          |
+-----+--------------------------------+----------+--------------------------+--------------------+--------------------------+
| 3   | After reset every link is      | High     | ``link_regs`` on a gate  | registers, idle    | Closed (runs registers   |
|     | disabled, so register writes   |          | of its own, a register   |                    | and idle pass, commit    |
|     | behind the closed gate are     |          | bus with a ready, and a  |                    | e309d5b)                 |
|     | lost and the first read never  |          | route sweep after reset  |                    |                          |
|     | answers, which hangs the AXI   |          | (sections 7 and 10)      |                    |                          |
|     | port. The route memory powers  |          |                          |                    |                          |
|     | up random, and an all-ones     |          |                          |                    |                          |
|     | entry sends every message to   |          |                          |                    |                          |
|     | all five outputs               |          |                          |                    |                          |
+-----+--------------------------------+----------+--------------------------+--------------------+--------------------------+
| 4   | A read accepted on ``axi_clk`` | High     | The AXI side             | reset_alone,       | Closed (runs             |
|     | when ``core_rst_n`` asserts    |          | synchronizes the core    | reset_transfer,    | reset_alone,             |
|     | never gets data. After an AXI  |          | reset, ends an open      | reset_all          | reset_transfer and       |
|     | reset alone a stale completion |          | transfer with SLVERR and |                    | reset_all pass, commit   |
|     | answers the next read, and     |          | drops stale completions  |                    | e309d5b)                 |
|     | every later read is off by one |          | by a request tag         |                    |                          |
|     |                                |          | (section 8)              |                    |                          |
+-----+--------------------------------+----------+--------------------------+--------------------+--------------------------+
| 5   | Rate and power-down cross to   | Medium   | One lane-control word,   | rates, with the    | Closed (run rates        |
|     | ``phy_clk`` bit by bit. A      |          | held and announced by a  | PHY model's        | passes, commit e309d5b)  |
|     | change from 2x to 4x shows 00  |          | synchronized toggle      | lane-control       |                          |
|     | or 11 on the PHY pins for one  |          | (section 9.4)            | assertion          |                          |
|     | word clock in about 3% of      |          |                          |                    |                          |
|     | changes                        |          |                          |                    |                          |
+-----+--------------------------------+----------+--------------------------+--------------------+--------------------------+
| 6   | A cross-shaped top region put  | High     | Two partition columns    | Floorplan run 04   | Open: 3 tracks after     |
|     | the partitions 150 um and 810  |          | with a 40 um west        | with gap and fill  | placement, 6 at the      |
|     | um apart, beyond the 40 um     |          | channel, an east         | report and global  | floorplan-stage route of |
|     | channel limit, and left about  |          | corridor and a spine of  | route, latencies   | the top (run 23). Gap,   |
|     | 1.4 mm2 empty                  |          | top logic (section 5)    | in workload        | fill and latencies (10   |
|     |                                |          |                          |                    | and 8 cycles) are met    |
+-----+--------------------------------+----------+--------------------------+--------------------+--------------------------+
| 7   | PHY receive capture hold fails | High     | Capture registers on an  | Flat timing at the | Closed (flat timing, run |
|     | at the slow corner. The        |          | ungated branch after the | slow and fast      | 23): receive hold        |
|     | capture clock arrives at about |          | test multiplexer, delay  | corners through    | +0.353 ns, transmit hold |
|     | 1.1 ns against data at 0.8 ns, |          | cells on receive and     | every ``u_phy``    | +0.526 ns, setup met at  |
|     | a slack of about -0.19 ns.     |          | transmit data paths      | pin                | every pin                |
|     | Transmit hold at the fast      |          | (section 7)              |                    |                          |
|     | corner is also short           |          |                          |                    |                          |
+-----+--------------------------------+----------+--------------------------+--------------------+--------------------------+
| 8   | With 16-word transmit FIFOs    | Medium   | Transmit FIFO cut to 8   | Trial synthesis    | Closed (run 04,          |
|     | the PHY adapter needs about    |          | words, and every top     | with scan and area | floorplan check)         |
|     | 0.58 mm2 at 60% against 0.54   |          | unit budgeted from its   | per top unit,      |                          |
|     | mm2 above the PHY, and the top |          | register count (sections | floorplan          |                          |
|     | logic had no area budget       |          | 4.5 and 5.2)             | utilization check  |                          |
|     |                                |          |                          | (run 04)           |                          |
+-----+--------------------------------+----------+--------------------------+--------------------+--------------------------+

-------------
Further cases
-------------


Six further cases were found by reading the specification against the
requirements. Each is settled by a rule of the specification (section 10),
and the table below names the runs that test it.

+------+--------------------------------+----------+--------------------------+------------------+--------------------------+
| Case | Failing case                   | Severity | Fix                      | Test             | Status                   |
+======+================================+==========+==========================+==================+==========================+
| a    | A baseband message to links 1  | High     | Copies for a disabled    | multicast        | Closed (run multicast    |
|      | and 2 waits because link 2's   |          | link are discarded and   |                  | passes, commit e309d5b)  |
|      | class queue is almost full,    |          | counted, also while      |                  |                          |
|      | and link 2 is then disabled.   |          | waiting at an input, and |                  |                          |
|      | Its gated partition keeps the  |          | its flags are ignored    |                  |                          |
|      | flag high, so the head and     |          | until its restart ends   |                  |                          |
|      | every baseband message behind  |          |                          |                  |                          |
|      | it wait for good               |          |                          |                  |                          |
+------+--------------------------------+----------+--------------------------+------------------+--------------------------+
| b    | Three links send a stream to   | High     | Link messages dropped at | overflow         | Closed (run overflow     |
|      | one class of a 4x link. With   |          | 16 entries, below the    |                  | passes, commit e309d5b)  |
|      | links dropping only when the   |          | almost-full level of 24  |                  |                          |
|      | queue is full, the queue stays |          |                          |                  |                          |
|      | above 24 and a baseband        |          |                          |                  |                          |
|      | message to that class stops    |          |                          |                  |                          |
|      | the baseband input             |          |                          |                  |                          |
+------+--------------------------------+----------+--------------------------+------------------+--------------------------+
| c    | The last link is disabled      | High     | ``bb_in_ready`` falls    | idle             | Closed (run idle passes, |
|      | while ``bb_out_valid`` is high |          | first, and the gates     |                  | commit e309d5b)          |
|      | and the fabric holds           |          | close only when every    |                  |                          |
|      | ``bb_out_ready`` low. Gating   |          | buffer and FIFO is empty |                  |                          |
|      | the port at once withdraws     |          | and ``bb_out_valid`` is  |                  |                          |
|      | valid without a transfer, or   |          | low                      |                  |                          |
|      | leaves accepted messages in a  |          |                          |                  |                          |
|      | gated buffer                   |          |                          |                  |                          |
+------+--------------------------------+----------+--------------------------+------------------+--------------------------+
| d    | ``core_rst_n`` asserts in the  | Medium   | Reset assertion          | reset_alone,     | Closed (runs reset_alone |
|      | middle of a cycle while        |          | synchronized for every   | reset_transfer   | and reset_transfer pass, |
|      | ``axi_clk`` samples the        |          | register that feeds      |                  | commit e309d5b)          |
|      | hand-over registers, and the   |          | another running domain   |                  |                          |
|      | core takes a half-cleared      |          |                          |                  |                          |
|      | address or data. The           |          |                          |                  |                          |
|      | lane-control word can likewise |          |                          |                  |                          |
|      | reach the PHY half cleared     |          |                          |                  |                          |
+------+--------------------------------+----------+--------------------------+------------------+--------------------------+
| e    | After ``phy_rst_n`` alone the  | Medium   | Both toggles clear when  | reset_alone,     | Closed (runs             |
|      | PHY runs at 1x with lanes      |          | either reset asserts,    | reset_transfer,  | reset_alone,             |
|      | powered down while             |          | and the current word is  | reset_all        | reset_transfer and       |
|      | ``LINK_CTRL`` and              |          | sent once after both are |                  | reset_all pass, commit   |
|      | ``LINK_RATE`` say otherwise,   |          | released                 |                  | e309d5b)                 |
|      | because the toggles on both    |          |                          |                  |                          |
|      | sides still match and no word  |          |                          |                  |                          |
|      | is sent                        |          |                          |                  |                          |
+------+--------------------------------+----------+--------------------------+------------------+--------------------------+
| f    | A route entry written soon     | High     | The ``link_regs`` gate   | registers,       | Closed (runs registers   |
|      | after reset is acknowledged    |          | stays open until the     | reset_alone      | and reset_alone pass,    |
|      | and then overwritten by the    |          | sweep ends, and          |                  | commit e309d5b)          |
|      | sweep, or the sweep stops      |          | route-table accesses     |                  |                          |
|      | behind the closed gate of a    |          | wait with ``reg_ready``  |                  |                          |
|      | disabled link                  |          | low until then           |                  |                          |
+------+--------------------------------+----------+--------------------------+------------------+--------------------------+
