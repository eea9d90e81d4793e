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
run shows the fix. Tests are runs of the top-level testbench, and each status
names the run and the commit that show it. The opening statuses of findings 1
to 5 are those of commit e309d5b with seed 1, in a two-state and a four-state
simulator. The bursts run, which then lost link copies for the baseband output
while ``bb_out_ready`` stalled, passed with every other testbench run in the
whole sign-off runs of run 23 (commits 8abb85c and 3b5f951).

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
| 6   | A cross-shaped top region put  | High     | Two partition columns    | Floorplan run 04   | Open: 1 track after      |
|     | the partitions 150 um and 810  |          | with a 40 um west        | with gap and fill  | placement at u_link1's   |
|     | um apart, beyond the 40 um     |          | channel, an east         | report and global  | north edge; none at the  |
|     | channel limit, and left about  |          | corridor and a spine of  | route, latencies   | floorplan stage or       |
|     | 1.4 mm2 empty                  |          | top logic (section 5)    | in workload        | before detailed routing  |
|     |                                |          |                          |                    | (run 28, commit          |
|     |                                |          |                          |                    | 96d5f65). Gap and fill   |
|     |                                |          |                          |                    | are met                  |
+-----+--------------------------------+----------+--------------------------+--------------------+--------------------------+
| 7   | PHY receive capture hold fails | High     | Capture registers on an  | Flat timing at the | Closed (flat timing, run |
|     | at the slow corner. The        |          | ungated branch after the | slow and fast      | 23): receive hold        |
|     | capture clock arrives at about |          | test multiplexer, delay  | corners through    | +0.353 ns, transmit hold |
|     | 1.1 ns against data at 0.8 ns, |          | cells on receive and     | every ``u_phy``    | +0.526 ns, setup met at  |
|     | a slack of about -0.19 ns.     |          | transmit data paths      | pin                | every pin                |
|     | Transmit hold at the fast      |          | (section 7)              |                    |                          |
|     | corner is also short           |          |                          |                    |                          |
+-----+--------------------------------+----------+--------------------------+--------------------+--------------------------+
| 8   | With 16-word transmit FIFOs    | Medium   | Transmit FIFO cut to 8   | Trial synthesis    | Superseded by finding 8a |
|     | the PHY adapter needs about    |          | words, and every top     | with scan and area | (run 24): the measured   |
|     | 0.58 mm2 at 60% against 0.54   |          | unit budgeted from its   | per top unit,      | top needs no cut, and    |
|     | mm2 above the PHY, and the top |          | register count (sections | floorplan          | the FIFO has 16 words    |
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
| a    | A baseband message to links 1  | High     | Copies for a disabled    | multicast, enable| Reopened and fixed: run  |
|      | and 2 waits because link 2's   |          | link are discarded and   |                  | 29 found a message       |
|      | class queue is almost full,    |          | counted, also while      |                  | accepted while link 1    |
|      | and link 2 is then disabled.   |          | waiting at an input, and |                  | was disabled and held    |
|      | Its gated partition keeps the  |          | its flags are ignored    |                  | behind the head until    |
|      | flag high, so the head and     |          | until its restart ends   |                  | link 1 ran again still   |
|      | every baseband message behind  |          |                          |                  | sent to it; fixed at     |
|      | it wait for good               |          |                          |                  | commit f81954a (entries  |
|      |                                |          |                          |                  | marked for links         |
|      |                                |          |                          |                  | inactive while they      |
|      |                                |          |                          |                  | wait). Runs multicast    |
|      |                                |          |                          |                  | and enable pass (run 29, |
|      |                                |          |                          |                  | commit 0d536b3)          |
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

--------------------------
Review of the closure plan
--------------------------

The closure plan, which sets the outline from the utilization targets and
deepens the transmit FIFO, was reviewed against the requirements and the
design as built. The table below gives its findings, each with its fix and
the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - 8a
     - All links at 4x: the 8-word transmit FIFO runs between 4 and 8 words,
       and the write side sees it up to two words high, so a write can find it
       full and the lane drops words up to the next frame-start word
     - High
     - 16 words with a start level of 6, derived in the specification
       (section 4.5); no transmit or receive flag of a running link may rise
     - Closed for a word clock locked to ``core_clk`` (run 24, commit
       6717dc9): on the 8-word RTL ``frames`` failed the flag rule at 4x
       (seeds 2 and 3); on the 16-word RTL no flag rose at 16 word-clock
       phases or in the bench runs. The runs at -300 ppm lasted about 130 us,
       too short to show an offset: the FIFO carries none, and the word clock
       must be locked at 64:125 (open, listed miss)
   * - 9
     - The first die goal left the top logic at 62% to 64%
     - High
     - Goal recomputed with the deeper FIFO and the west channel: at most
       7.75 mm2
     - Closed (run 28, commit ee4c18e): die 7.726 mm2, top logic 60.8% on the
       final layout
   * - 10
     - A partition at 62% with the memories in one column needs about 72%
       density outside them, and logic above the column overflowed before
     - High
     - Inside of the partition designed anew and judged trial by trial
     - Closed (run 26): memory pairs on shared channels, every memory net
       buffered at its channel mouth, no global-route overflow at any stage
   * - 11
     - Smaller top regions raise the spine's crossing line and the corridor's
       mouths
     - High
     - Top arrangement re-derived from the new partition and judged at global
       route
     - Open in part (run 28, commit 96d5f65): the eastern partitions on the
       router's cell grid with one cell more of spine, TopMetal1 straps 29.5
       um from both pin edges, west pins spread over the channel, Metal2 and
       Metal3 adjustments 0.2 and 0.15. No overflow at the floorplan stage or
       before detailed routing (7 before); 1 track after placement in a cell
       that u_link1's north edge covers but for 0.06 um
   * - 12
     - A rule that fails every transmit flag fails the design's own disable,
       and the receive FIFO dropped words without a flag
     - Medium
     - Flags judged for running links only; receive overflow flag in
       ``RX_FIFO_STATUS``
     - Closed (run 24): every run reads both flags at each phase
   * - 13
     - A start level of 8 puts the frame start outside the bench's window
     - Low
     - Start level 6 and the window derived from it
     - Closed (run 24): frame start 27.2, 40.9 and 62.4 cycles after the
       pulse at 4x, 2x and 1x. The ``frames`` misses at seeds 3, 4 and 7
       came from the bench's window, which did not follow the FIFO delay
       that off-phase pulses add; the window follows it since run 32, and
       ``frames`` passes at seeds 1 to 40

-----------------------------------------
Review of the outline at the utilizations
-----------------------------------------

The floorplan plan of run 26 (partition inside, channel heights, top sizing,
arrangement, budgets) was given with the requirements to a reviewer who had
no part in it, to break it by working cases on a placed trial (trial E3 of
run 26). The table below gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - R1
     - The top sized with a growth of 1.15 came out at 55.2% placed and 57.3%
       routed, outside the band of two points around 60%
     - High
     - Top sized with the growth measured on the new outline (1.14) at 61.5%
     - Closed (run 28): 60.8% on the final layout
   * - R2
     - The die goal had about 0.045 mm2 of margin; with the 16-word FIFOs the
       die came out at 7.800 mm2
     - High
     - Same fix as R1
     - Closed (run 28): 7.726 mm2
   * - R3
     - Top overflow of 204 tracks after placement at the corridor's west
       mouth on the trial
     - Medium
     - Partition pins on every fourth track; top sized at 61.5%
     - Open in part: 1 track after placement, none at the floorplan stage or
       before detailed routing (run 28, finding 11)
   * - R4
     - The port budgets assume 450 um from a top register to a partition pin;
       the trial's routes reach 1,509 um
     - Medium
     - Budgets to be derived again from the measured routes
     - Open (run 28, commit ee4c18e): measured at the four placements, the
       top's share exceeds every data budget (up to 3.13 ns for an input and
       4.61 ns for an output against 1.6 ns) and that of ``core_rst_n`` (2.83
       against 2.5 ns); per-family budgets would cover it and the partition
       meets them, but the partition's budgets are not changed yet. Flat
       timing passes every boundary path, at least +0.467 ns setup and +0.162
       ns hold (port budgets, section 6)
   * - R5
     - ``queue_almost_full`` and the register and status outputs of the
       partition enter top logic before a register, against the
       specification's statement that every port is registered at the top
     - Medium
     - Statement corrected in the port budgets; the paths are timed flat
     - Open for the specification's port section; flat timing passes (run
       28)
   * - R6
     - The plan named 7 and 10 cycles as the limits; the limits are 9 and 12
     - Low
     - Wording
     - Closed: the figures read 7 and 10 against limits of 9 and 12
   * - R7
     - The scan ports' budgets do not add up across the levels
     - Low
     - Budget the shift-mode scan pins from the measured route
     - Open: shift-mode flat timing passes (run 28); the top's share of the
       partition's ``scan_in`` reaches 3.70 ns against 1.667 ns (port budgets,
       section 6)
   * - R8
     - The floorplan script counted the west channel in the top's regions,
       the check did not
     - Low
     - Channel left out in both
     - Closed (commit 3e39d1b)

----------------------------
Changes after freeze, a to e
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Item
     - Change
     - Run and outcome
   * - a
     - Transmit FIFO of 16 words, start level 6; receive overflow flag
     - Run 24: the fault shown on the 8-word RTL (flag rule at 4x, -300 ppm),
       no flag on the changed RTL
   * - b
     - Slot 0 prepared for the group that a preset load brings
     - Run 24: ``slot_zero`` failed on the earlier RTL (``link 2 slot 0 of
       group 5 carried class 1 while class 7 held entries``) and passes on the
       changed RTL at 4x, 2x and 1x
   * - c
     - Latencies measured at their strobes
     - Run 24: a stage added before the frame-timing unit makes
       ``FRAME_LATENCY`` read 11 and the bench fail; one after the crossbar
       makes ``XBAR_LATENCY_MAX`` read 8 in ``multicast``; stages inside the
       partition fail the segment assertions, which run outside the sign-off
       bench
   * - d
     - Every ``scan_out`` port gated with ``scan_mode`` in the layout
     - Run 27: four-state reset check on the final netlists, 12 of 12 control
       outputs known; scan flush of all 48 chains passes
   * - e
     - Each baseband input entry marks the links that were inactive while it
       waited, and their copies are dropped and counted at the head (commit
       f81954a; further case a)
     - Run 29: ``enable`` failed with other seeds on the earlier RTL, and its
       new step (link 1 restarted behind a waiting head) failed at seeds 1
       to 4; on the changed RTL the step passes at those seeds and the whole
       runs' benches pass (commit 0d536b3)
