.. ========================================================================
.. specification.rst  Datasheet of the message aggregator
.. ========================================================================

===========================================
KNIFEFISH-RP3A OBSAI RP3 Message Aggregator
===========================================

.. sectnum::
   :depth: 2

------
Design
------

KNIFEFISH-RP3A routes OBSAI RP3 messages between four RP3 links and a 160-bit
port to the baseband fabric. It is built in IHP SG13G2 for a core clock of 150
MHz at the slow corner (1.08 V, 125 C), with hold also closed at the fast
corner. The baseband pooling chip contains two of these blocks, one for each
radio-unit group.

One hardened link partition, ``rp3a_link``, is placed four times around the
top level, ``rp3a_top``. Each partition serves one lane of the quad SerDes PHY
in both directions, at 768 Mbps times 1, 2 or 4, and the rates may differ
between links. The top holds the message crossbar, the frame-timing unit, the
AXI4-Lite register port, the baseband port, the PHY adapter and the PHY
itself, which is delivered as a black box of 750 x 600 um.

The names below are used unchanged in the RTL, the constraints and the
sign-off configuration.

+--------------------+------------------------------------------------------------+
| Item               | Name                                                       |
+====================+============================================================+
| Top level          | ``rp3a_top``                                               |
+--------------------+------------------------------------------------------------+
| Link partition     | ``rp3a_link``, instances ``u_link0`` to ``u_link3``        |
+--------------------+------------------------------------------------------------+
| Sizing parameter   | ``SLOT_RULES`` in ``rp3a_link``, range 8 to 36, set to 36  |
+--------------------+------------------------------------------------------------+
| PHY black box      | ``serdes_phy``, instance ``u_phy``                         |
+--------------------+------------------------------------------------------------+
| Clocks             | ``core_clk`` and ``axi_clk`` (ports), ``phy_clk`` (created |
|                    | on ``u_phy/word_clk``)                                     |
+--------------------+------------------------------------------------------------+
| Resets             | ``core_rst_n``, ``axi_rst_n``, ``phy_rst_n``, active low   |
+--------------------+------------------------------------------------------------+
| Modes              | ``func``, ``shift``                                        |
+--------------------+------------------------------------------------------------+
| Wrappers           | ``sram_2p_256x32``, ``sram_1p_256x16``, ``clock_gate``,    |
|                    | ``clock_mux``, ``sync_bit``, ``reset_sync``                |
+--------------------+------------------------------------------------------------+

The specification's limits are listed below. The sizes and margins in the
later sections are derived against them.

+------------------------+--------------------------------------------------------+
| Item                   | Limit                                                  |
+========================+========================================================+
| Core clock             | 150 MHz (6.667 ns) at the slow corner, hold also at    |
|                        | the fast corner                                        |
+------------------------+--------------------------------------------------------+
| AXI clock              | 75 MHz, the core clock divided by two, synchronous to  |
|                        | it                                                     |
+------------------------+--------------------------------------------------------+
| PHY word clock         | 76.8 MHz, asynchronous to the core                     |
+------------------------+--------------------------------------------------------+
| Scan shift             | 50 MHz                                                 |
+------------------------+--------------------------------------------------------+
| Throughput             | All four links at 4x with every slot filled in both    |
|                        | directions, mean message interval at most 9.31 core    |
|                        | cycles on any link and direction                       |
+------------------------+--------------------------------------------------------+
| Frame-timing latency   | At most 12 core cycles                                 |
+------------------------+--------------------------------------------------------+
| Crossbar latency       | At most 9 core cycles without contention               |
+------------------------+--------------------------------------------------------+
| Static IR drop         | At most 3% per rail                                    |
+------------------------+--------------------------------------------------------+
| Idle power             | Standard-cell power at most 15% of full load           |
+------------------------+--------------------------------------------------------+
| Utilization            | 62% in partitions, 60% for top logic, channels between |
|                        | partitions at most 40 um wide                          |
+------------------------+--------------------------------------------------------+
| Outline                | Rectangle of about 1.3:1 with the PHY centred on the   |
|                        | south edge                                             |
+------------------------+--------------------------------------------------------+

Link partition
~~~~~~~~~~~~~~

A partition runs on ``core_clk`` alone, and its ports are budgeted against
that one clock. Its units are listed below.

+---------------------+--------------------------------+---------------------------------------+
| Unit                | Function                       | Memory                                |
+=====================+================================+=======================================+
| ``link_deframer``   | Takes lane words with K flags, |                                       |
|                     | finds group and master-frame   |                                       |
|                     | sync on the idle byte,         |                                       |
|                     | realigns the bytes into        |                                       |
|                     | 152-bit messages, drops empty  |                                       |
|                     | messages and counts errors     |                                       |
+---------------------+--------------------------------+---------------------------------------+
| ``link_route``      | Looks up the node field        | One 256x16 single-port                |
|                     | (address[12:5]). The read is   | (``RM_IHPSG13_1P_256x16_c2_bm_bist``) |
|                     | issued with the first word of  |                                       |
|                     | a message, so the result is    |                                       |
|                     | ready with the last word. The  |                                       |
|                     | table is also accessed from    |                                       |
|                     | the register bus               |                                       |
+---------------------+--------------------------------+---------------------------------------+
| ``link_queues``     | Eight class queues of 32       | Five 256x32 two-port                  |
|                     | entries of 160 bits. Port A    | (``RM_IHPSG13_2P_256x32_c2_bm_bist``) |
|                     | writes from the crossbar and   |                                       |
|                     | port B reads for the framer.   |                                       |
|                     | Reports an almost-full flag    |                                       |
|                     | per class                      |                                       |
+---------------------+--------------------------------+---------------------------------------+
| ``link_slot_rules`` | ``SLOT_RULES`` engines. Each   |                                       |
|                     | matches a range of slots in    |                                       |
|                     | the groups selected by a mask  |                                       |
|                     | and match and names a class    |                                       |
+---------------------+--------------------------------+---------------------------------------+
| ``link_framer``     | Chooses a class per slot,      |                                       |
|                     | prefetches the next head,      |                                       |
|                     | serialises messages into words |                                       |
|                     | on the word ticks and inserts  |                                       |
|                     | the idle and frame-start K     |                                       |
|                     | characters                     |                                       |
+---------------------+--------------------------------+---------------------------------------+
| ``link_regs``       | Slot rules, table access,      |                                       |
|                     | counters and status, on a      |                                       |
|                     | clock gate of their own. After |                                       |
|                     | reset a sweep writes every     |                                       |
|                     | route entry invalid            |                                       |
+---------------------+--------------------------------+---------------------------------------+

Top level
~~~~~~~~~

The top contains the units below, all in the spine between the partition
columns except the baseband port, which lies in the east corridor.

+----------------------+----------------------------------------------------------+
| Unit                 | Function                                                 |
+======================+==========================================================+
| ``phy_adapter``      | Per lane, receive capture registers and an 8-word        |
|                      | receive crossing FIFO, and a 16-word transmit crossing   |
|                      | FIFO with launch registers on ``phy_clk``. Sends rate    |
|                      | and power-down to the PHY as one lane-control word and   |
|                      | returns lane status through bit synchronizers            |
+----------------------+----------------------------------------------------------+
| ``message_crossbar`` | 5x5 multicast crossbar of 160-bit words with an input    |
|                      | buffer per input, a round-robin arbiter per output, the  |
|                      | baseband input buffer and the 16-entry baseband output   |
|                      | FIFO                                                     |
+----------------------+----------------------------------------------------------+
| ``frame_timing``     | Registers ``frame_pulse`` and keeps a frame counter per  |
|                      | link (word accumulator, word in group, group in frame)   |
|                      | at the link's rate. Loads each link's preset at every    |
|                      | pulse and sends word ticks, word and group numbers, a    |
|                      | frame-start flag, a last-group flag and the group that a |
|                      | preset load brings. It runs while everything else is     |
|                      | gated                                                    |
+----------------------+----------------------------------------------------------+
| ``register_port``    | AXI4-Lite slave on ``axi_clk`` with a synchronous        |
|                      | hand-over to the core-domain register bus, which reaches |
|                      | the top units and the four partitions. Holds the link    |
|                      | enables, rates and presets                               |
+----------------------+----------------------------------------------------------+
| ``baseband_port``    | Port registers at the east edge, pipelined to the        |
|                      | crossbar                                                 |
+----------------------+----------------------------------------------------------+

Message path
~~~~~~~~~~~~

A received lane word passes the capture registers and the receive crossing
FIFO into the core domain and reaches the deframer of its partition. Once the
deframer is in group sync it emits one 152-bit message per 19 bytes. The route
entry for the message's node field gives a destination mask and a class. A
message whose entry is invalid or whose mask is zero is dropped and counted in
``ROUTE_MISS``. Any other message leaves the partition on ``egress_data`` as a
crossbar word that carries the mask and the class.

The crossbar sends one copy to each output in the mask. A copy leaves the
crossbar with the one-hot source port in place of the mask. A copy for a link
is written to the class queue named by its class, and a copy for the baseband
leaves through the baseband output FIFO on ``bb_out_data``. Messages from the
fabric enter on ``bb_in_data`` in crossbar-word form with their own mask and
class and are switched in the same way.

On the transmit side the framer fills the 21 message slots of each group. The
class of slot m in group g is that of the lowest-numbered enabled rule with
first <= m <= last and (g AND mask) = match. If no rule matches, or that class
is empty, the slot takes the highest-numbered non-empty class. While that class
has an overrun, the slot takes instead the highest-numbered class that holds 24
entries or more, if one does. An overrun of a class begins with a link message
of the class dropped at the link limit (section 4.2) after the class was sent
in a slot. Each class keeps its own overrun, and slots that go to other classes
leave it standing. It ends at the next slot that goes to a lower class holding
24 entries or more, or when the class is empty, so an overloaded class takes at
least every other slot for which it is the highest non-empty class. A class
that its links keep below the link limit therefore keeps its slots, and the
baseband messages of lower classes wait for the slots that remain (section 10,
rule b).
An empty message is sent only when every class is empty. The rule count
therefore changes the scheduling of streams but not the throughput.

The framer looks up the rule and reads the queue for each slot while the slot
before it is sent. For slot 0 the count alone does not tell which group comes
next, since a frame pulse can load a preset at any word. Slot 0 is therefore
prepared twice, for the group that follows by counting (group 0 after the last
group of the frame) and for the group of the first word 0 after a preset load.
That group is the preset's own for preset word 0 and the one after it for any
other word. ``frame_timing`` sends both to the partition, so the first slot 0
after a load takes the class that its rule gives for its group, whatever the
preset. A pulse that comes early or late against the counters also moves the
word count and cuts the message in flight. The slots of the group in which
such a load lands are then not defined, slot 0 included when it lands on word
0.

Conventions
~~~~~~~~~~~

The K characters and message types of the lanes have the meanings below in
this design. The bit formats are given in the interface specification, section
4.

+------------------------+--------------------------------------------------------+
| Term                   | Definition                                             |
+========================+========================================================+
| Idle byte              | K28.5, the byte 8'hBC with its K flag set. It opens    |
|                        | each message group and lies in byte 0 of a word once   |
|                        | the lane is word-aligned                               |
+------------------------+--------------------------------------------------------+
| Frame-start idle byte  | K28.7, the byte 8'hFC with its K flag set, in place of |
|                        | K28.5 in group 0 of a master frame                     |
+------------------------+--------------------------------------------------------+
| Message group          | 100 words (400 bytes). Byte 0 is the idle byte and     |
|                        | message m (0 to 20) occupies bytes 1 + 19m to 19 + 19m |
+------------------------+--------------------------------------------------------+
| Master frame           | 10 ms, or 1,920 x rate groups                          |
+------------------------+--------------------------------------------------------+
| Empty message          | A message of type 5'b11111. The framer sends it with   |
|                        | all other bits zero. The deframer drops any received   |
|                        | message of this type, whatever its other bits, and     |
|                        | counts it in ``RX_EMPTY``                              |
+------------------------+--------------------------------------------------------+
| Code error             | A received message with a K flag on any of its 19      |
|                        | bytes. It is dropped and counted in ``SYNC_ERRORS``,   |
|                        | also when its type is empty, and it is then not        |
|                        | counted in ``RX_EMPTY``                                |
+------------------------+--------------------------------------------------------+
| Missing idle byte      | An expected idle position, while in group sync, that   |
|                        | holds neither K28.5 nor K28.7. It is counted in        |
|                        | ``SYNC_ERRORS``                                        |
+------------------------+--------------------------------------------------------+
| Group sync             | Reached at the second of two idle bytes 400 bytes      |
|                        | apart at the same byte alignment. The hunt keeps the   |
|                        | two oldest idle bytes not yet checked, and an idle     |
|                        | byte that comes while two are kept is not kept. Idle   |
|                        | bytes after a kept one, any number of them, thus never |
|                        | displace it, and its pair is found at its second idle  |
|                        | byte. A pair whose first idle byte follows two         |
|                        | unchecked idle bytes within 400 bytes is found a group |
|                        | later; keeping every idle byte of the last 400 bytes   |
|                        | would take 400 registers in each partition, which the  |
|                        | fixed outline has no room for (section 13). Lost after |
|                        | three consecutive missing idle bytes, after which the  |
|                        | deframer hunts again at all four byte lanes from the   |
|                        | byte after the third. A loss is also counted in        |
|                        | ``SYNC_ERRORS``                                        |
+------------------------+--------------------------------------------------------+
| Frame sync             | Set when an idle position in group sync holds K28.7,   |
|                        | the idle byte that reaches group sync included.        |
|                        | Cleared when group sync is lost and at a restart       |
+------------------------+--------------------------------------------------------+

-----
Rates
-----

A 768 Mbps lane carries 19.2 million 32-bit words per second at 1x. The core
clock and the word rates stand in an exact ratio of 125 core cycles to 16, 32
or 64 words. Word timing is therefore generated in the core domain by an
accumulator that adds 16, 32 or 64 each cycle and ticks when it reaches 125. A
group of 100 words carries 21 messages, which makes the message rate 21/100 of
the word rate. The table gives the figures that all budgets in this
specification use.

+------+---------+----------+----------+-------------+----------+----------+--------+
| Rate | Line    | Words    | Core     | ``phy_clk`` | Messages | Core     | Groups |
|      | rate    | per core | cycles   | cycles per  | per core | cycles   | per    |
|      |         | cycle    | per word | word        | cycle    | per      | frame  |
|      |         |          |          |             |          | message  |        |
+======+=========+==========+==========+=============+==========+==========+========+
| 1x   | 768     | 16/125   | 7.8125   | 4           | 84/3125  | 37.20    | 1,920  |
|      | Mbps    |          |          |             |          |          |        |
+------+---------+----------+----------+-------------+----------+----------+--------+
| 2x   | 1,536   | 32/125   | 3.90625  | 2           | 168/3125 | 18.60    | 3,840  |
|      | Mbps    |          |          |             |          |          |        |
+------+---------+----------+----------+-------------+----------+----------+--------+
| 4x   | 3,072   | 64/125   | 1.953125 | 1           | 336/3125 | 9.30     | 7,680  |
|      | Mbps    |          |          |             |          |          |        |
+------+---------+----------+----------+-------------+----------+----------+--------+

At 4x a link carries one message every 3125/336 = 9.3006 core cycles in each
direction, within the throughput limit of 9.31. A master frame is 1,500,000
core cycles and holds 192,000 x rate words. The frame counters therefore wrap
on the core clock without drift.

With all four links at 4x the links deliver at most 4 x 336/3125 = 0.430
messages per core cycle to the baseband output, and each link's queues drain
at 0.1075 messages per core cycle. Each crossbar output takes one message per
cycle, more than twice the largest sustained load. A link output can still be
offered more than it drains when several sources send to one class, which the
class queues handle as described in section 4.2.

-------
Latency
-------

Both fixed-latency paths are registered at each stage and contain no wait
state without contention. Each leaves two cycles below its limit for pipeline
registers that placement may add on long top-level routes.

Crossbar path
~~~~~~~~~~~~~

The crossbar latency is counted from the edge at which the deframer's message
output register becomes valid, that is when the last word of the message has
left the deframer (cycle 0). The stages are listed below. A copy for a link is
written to its queue in cycle 7, and a copy for the baseband is written into
the baseband output FIFO in cycle 5, against the limit of 9.

+---------+-----------------------------------------------------------------------+
| Cycle   | Stage                                                                 |
+=========+=======================================================================+
| 0       | Deframer output register (route result already read)                  |
+---------+-----------------------------------------------------------------------+
| 1       | Partition egress register, ``egress_valid`` high at the partition     |
|         | port                                                                  |
+---------+-----------------------------------------------------------------------+
| 2       | Top pipeline register                                                 |
+---------+-----------------------------------------------------------------------+
| 3       | Crossbar input buffer                                                 |
+---------+-----------------------------------------------------------------------+
| 4       | Arbitration and crossbar output register                              |
+---------+-----------------------------------------------------------------------+
| 5       | Top pipeline register, ``ingress_valid`` high at the destination      |
|         | partition port, or baseband output FIFO write                         |
+---------+-----------------------------------------------------------------------+
| 6       | Partition ingress register                                            |
+---------+-----------------------------------------------------------------------+
| 7       | Queue write                                                           |
+---------+-----------------------------------------------------------------------+

A register of stage k is loaded at edge k, and a write in cycle k takes
effect at edge k. The path crosses two partitions and the top, and each
partition's share is fixed by its registers, as listed below. Only the top's
share can wait, in the input buffer while other inputs are granted.

+-----------------------+------------------------------+------------------------------+--------------+
| Segment               | From                         | To                           | Cycles       |
+=======================+==============================+==============================+==============+
| Source partition      | Deframer output register     | ``egress_valid`` high at the | 1            |
|                       | valid (edge 0)               | partition port (edge 1)      |              |
+-----------------------+------------------------------+------------------------------+--------------+
| Top                   | ``egress_valid`` high at the | ``ingress_valid`` high at    | 4 without    |
|                       | source partition port        | the destination partition    | contention   |
|                       |                              | port, or the baseband output |              |
|                       |                              | FIFO write (edge 5)          |              |
+-----------------------+------------------------------+------------------------------+--------------+
| Destination partition | ``ingress_valid`` high at    | Queue write (edge 7)         | 2            |
|                       | the partition port (edge 5)  |                              |              |
+-----------------------+------------------------------+------------------------------+--------------+

Frame-timing path
~~~~~~~~~~~~~~~~~

The frame-timing latency is counted from the ``core_clk`` edge that samples
``frame_pulse`` high (cycle 0) to the edge that writes the first word of the
master frame, with K28.7 in byte 0, into a link's transmit crossing FIFO. With
the link's preset at word 0 of group 0 the stages are as below, 10 cycles
against the limit of 12. Because the framer prepares word 0 ahead of its tick,
the tick passes the framer in one cycle. All partitions are reached through
the same two pipeline registers, including those on the far side of the die.

+---------+-----------------------------------------------------------------------+
| Cycle   | Stage                                                                 |
+=========+=======================================================================+
| 0       | ``frame_pulse`` port register                                         |
+---------+-----------------------------------------------------------------------+
| 1       | Pipeline register at the spine                                        |
+---------+-----------------------------------------------------------------------+
| 2       | ``frame_timing`` loads the presets and ticks word 0                   |
+---------+-----------------------------------------------------------------------+
| 3, 4    | Two pipeline registers to each partition                              |
+---------+-----------------------------------------------------------------------+
| 5       | Partition input register                                              |
+---------+-----------------------------------------------------------------------+
| 6       | Framer output register                                                |
+---------+-----------------------------------------------------------------------+
| 7       | Partition output register, ``tx_valid`` high at the partition port    |
+---------+-----------------------------------------------------------------------+
| 8, 9    | Two pipeline registers to the PHY adapter                             |
+---------+-----------------------------------------------------------------------+
| 10      | Transmit crossing FIFO write                                          |
+---------+-----------------------------------------------------------------------+

Latency monitors
~~~~~~~~~~~~~~~~

A testbench that sees only the ports cannot find the cycle in which a message
left the deframer. The design therefore measures both latencies itself, at the
strobes that define them. The results are read over the register port
(interface specification, section 5) and checked against what the testbench
observes at the ports.

``FRAME_LATENCY`` n holds the core cycles from the edge that samples
``frame_pulse`` high at the port (edge 0) to the edge at which the transmit
crossing FIFO's own write strobe writes link n's frame-start word. Its counter
samples the port directly, so a register added anywhere between the port and
that write adds one to the count. It is updated at the first such write after
each pulse and reads 0 until the first. With the preset at word 0 of group 0
it reads 10. With any other preset the frame-start word comes later and the
register holds that longer count (saturating at 255), which is not subject to the
limit.

The crossbar stamps each message from a link input in the cycle in which its
``egress_valid`` is high at the partition port, and the stamp travels with
every copy. A copy for a link is measured in the cycle in which its
``ingress_valid`` is high at the destination partition port, and a copy for
the baseband at the edge that writes it into the baseband output FIFO. The
measured top segment and the fixed partition segments of section 3.1 (1 cycle
at the source, and 2 cycles at the destination for a link copy) are added, so
the result equals the cycle number of the table there. ``XBAR_LATENCY_MAX``
holds the largest result recorded since it was last cleared. Without
contention it reads 7 after link-to-link traffic and 5 after link-to-baseband
traffic. Copies from the baseband input and dropped copies are not measured.

Both monitors see every register that the top adds between their strobes. A
register added inside a partition, between the deframer output and the egress
port or between the ingress port and the queue write, lies outside the top's
view, and the fixed segments of section 3.1 are bounds that the testbench
checks at the partition itself.

------------------
Buffers and queues
------------------

Each buffer is sized from the rates of section 2 and the register stages of
the path that controls it. The results are summarised below and derived in the
subsections.

+--------------------------+--------------------------+------------------------------+
| Buffer                   | Depth                    | Sized by                     |
+==========================+==========================+==============================+
| Crossbar link input      | 2 messages               | Arbitration wait of at most  |
|                          |                          | 4 cycles against 6 cycles    |
|                          |                          | between messages             |
+--------------------------+--------------------------+------------------------------+
| Class queue              | 32 entries, almost full  | Memory words per class, flag |
|                          | at 24, link limit at 16  | round trip of 5 cycles       |
+--------------------------+--------------------------+------------------------------+
| Baseband input buffer    | 6 messages, ready on     | Ready round trip of 4 cycles |
|                          | credit                   | to the east edge             |
+--------------------------+--------------------------+------------------------------+
| Baseband output FIFO     | 16 messages              | Stall of ``bb_out_ready`` at |
|                          |                          | full load                    |
+--------------------------+--------------------------+------------------------------+
| Receive crossing FIFO    | 8 words                  | Pointer round trip of 5.05   |
|                          |                          | word times                   |
+--------------------------+--------------------------+------------------------------+
| Transmit crossing FIFO   | 16 words, start level 6  | Level at 4x as each side     |
|                          |                          | sees it, margins of 5 and 3  |
|                          |                          | words                        |
+--------------------------+--------------------------+------------------------------+

Crossbar inputs
~~~~~~~~~~~~~~~

Each crossbar output has its own round-robin arbiter, and a multicast message
stays at its input until every output in its mask has taken it. Link copies
are always taken by their outputs, since a copy for a full class queue is
dropped at the queue and a copy for a full baseband FIFO is dropped at the
crossbar. A link input therefore waits for at most the four other inputs, and
its message is gone within 5 cycles. Successive messages of one link are at
least 6 core cycles apart at 4x (four word times of 1.95 cycles, less one
cycle of crossing jitter), so a link input holds at most two messages and is
never stalled.

Class queues
~~~~~~~~~~~~

Each partition holds eight class queues. The five two-port memories give 256
entries of 160 bits, 32 for each class, and entry class x 32 + slot belongs to
that class.

The crossbar stops baseband messages to a class queue once the queue is almost
full, but it cannot stop a link. The almost-full level must leave room for all
baseband messages that can still reach the queue after the flag is raised.
That round trip is listed below, counted from the write that brings the fill
to 24.

+--------------------------------------------------------------+------------------+
| Step                                                         | Cycles           |
+==============================================================+==================+
| Flag set in the partition output register                    | 1                |
+--------------------------------------------------------------+------------------+
| Top pipeline register to the crossbar arbiter                | 1                |
+--------------------------------------------------------------+------------------+
| Messages already granted and not yet written (crossbar       | 3                |
| output register, top pipeline register, partition ingress    |                  |
| register)                                                    |                  |
+--------------------------------------------------------------+------------------+
| Total messages that can arrive after the fill reaches 24     | 5                |
+--------------------------------------------------------------+------------------+

Since at most one message per cycle reaches one queue, the fill peaks at 29 of
32 entries. The almost-full level of 24 leaves 8 entries of margin, 5 for
these messages and 3 for pipeline registers that placement may add (one entry
each).

A message from a link input is written only while its class holds fewer than
16 entries, and is otherwise dropped and counted in ``QUEUE_DROP``. The limit
is checked at the write, so link traffic alone does not bring a queue above
16, well below the almost-full level (section 10, rule b). A baseband message
is written while the class holds fewer than 32 entries, which the almost-full
flag always ensures.

Baseband input buffer
~~~~~~~~~~~~~~~~~~~~~

The baseband input is the only input that waits. Its head message waits while
any destination class queue in its mask is almost full, ignoring links that
are disabled, restarting or not yet sending (section 10, rule a), or, for a copy to the baseband, while the baseband output
FIFO is full. The buffer in the crossbar holds 6 messages, and ``bb_in_ready``
is granted on credit. It is a register at the east edge, set for the next
cycle only when the messages in the buffer, the messages in the port register
and the corridor register, the message transferred in the current cycle and
one more message all fit in the 6 entries. An accepted message therefore
always has a place, whatever the head does. The round trip from a transfer at
the port to the buffer's count returning to the ready register is 4 cycles
(port register, corridor register, buffer write and ready register). While the
head moves every cycle, at most 2 messages wait in the buffer and the ready
stays high, so the 6 entries keep the port at one message per cycle. A
pipeline register added to the corridor adds one message in flight, which the
credit count includes, and one cycle to the round trip. An accepted baseband
message is never dropped, except for copies to a disabled link and copies
to an almost-full class of a link whose framer has not yet started (section
10, rule a).

Baseband output FIFO
~~~~~~~~~~~~~~~~~~~~

Because link copies to the baseband cannot wait, the output FIFO must ride out
stalls of ``bb_out_ready``. At full 4x load the four links deliver at most
0.430 messages per core cycle to the baseband, and 16 entries hold 16 / 0.430
= 37 core cycles of that traffic. A longer stall at full load drops link
copies, which are counted in ``XBAR_DROP`` of their input. Baseband messages
to the baseband wait at the input instead.

Crossing FIFOs
~~~~~~~~~~~~~~

Each lane has an 8-word receive FIFO and a 16-word transmit FIFO between
``phy_clk`` and ``core_clk``, with Gray-coded pointers through two-stage
synchronizers. A two-stage synchronizer shows a change after at most three
edges of its clock, two for the stages and one for the sampling phase.

The receive FIFO is written with each ``rx_valid`` and read in the core domain
whenever it holds a word. The core clock is 1.95 times faster than the 4x word
rate, so words do not accumulate, and the depth only has to cover the pointer
round trip as the writer sees it. The longest round trip at 4x, where a word
arrives each ``phy_clk`` cycle, is listed below.

+----------------------------------------------------+----------------------------+
| Step                                               | Time                       |
+====================================================+============================+
| Write pointer through the synchronizer to the core | 3 core cycles, 20.0 ns     |
| side                                               |                            |
+----------------------------------------------------+----------------------------+
| Read in the core domain                            | 1 core cycle, 6.7 ns       |
+----------------------------------------------------+----------------------------+
| Read pointer through the synchronizer to the phy   | 3 ``phy_clk`` cycles, 39.1 |
| side                                               | ns                         |
+----------------------------------------------------+----------------------------+
| Total                                              | 65.7 ns, 5.05 ``phy_clk``  |
|                                                    | cycles                     |
+----------------------------------------------------+----------------------------+

At most 6 words are in use as the writer sees them, two below the depth. At 2x
and 1x fewer words arrive in the same time. A word that arrives while the
writer sees the FIFO full is dropped, and the next word written carries a mark
that sets the lane's bit in ``RX_FIFO_STATUS`` when the core side reads it.
The mark crosses with the word, so it needs no synchronizer of its own.

The transmit FIFO is written from the framer on each word tick and read on
``tx_load``. Both clocks come from one reference, 125 core cycles to 64
``phy_clk`` cycles, so both sides move one word per word time on average and
the level does not drift. No frequency offset between the two clocks is
allowed. An offset of 1 ppm would walk the level by 76.8 words per second at
4x, and the margin below would last about 26 ms.

The phy side discards words until a frame-start word is at its head, and
sends that word on the first ``tx_load`` at which it sees 6 words (the start
level), including the frame-start word. From then on it sends one word on
every ``tx_load``. The timing facts that set the level are listed below, with
T the word time and P the ``phy_clk`` period.

+----------------------------------------------+---------------------------------------+
| Fact                                         | Value                                 |
+==============================================+=======================================+
| Word time T at 4x, 2x and 1x                 | 1, 2 and 4 P, or 1.953, 3.906 and     |
|                                              | 7.813 core cycles                     |
+----------------------------------------------+---------------------------------------+
| Tick placement                               | On a core edge, less than one core    |
|                                              | cycle from its ideal time             |
+----------------------------------------------+---------------------------------------+
| Write seen by the phy side                   | A read can follow a write after more  |
|                                              | than 2 P and at most 3 P              |
+----------------------------------------------+---------------------------------------+
| Read seen by the core side                   | A write sees a read after more than 2 |
|                                              | and at most 3 core cycles             |
+----------------------------------------------+---------------------------------------+
| Wait for ``tx_load``                         | 0 to T - P                            |
+----------------------------------------------+---------------------------------------+

Word 5 after the frame-start word is written 5T after it, within one core
cycle, and becomes visible to the phy side 2P to 3P later. The frame-start
word is then read at the next ``tx_load``. Every later word is read exactly
one word time after its predecessor, so every word stays in the FIFO for a
time D between 5T + 2P - 1 cycle and 5T + T + 2P + 1 cycle. The phy side
counts a word at a load once it was written at least 2P to 3P before. The
core side counts a word at a write until 2 to 3 cycles after its read. With
D this gives the levels below, each counting the word being written or sent.

+------+------------------+------------------+------------------+------------------+
| Rate | D (core cycles)  | Core side sees   | Phy side sees    | Margin to full,  |
|      |                  | at a write       | at a load        | to empty (words) |
+======+==================+==================+==================+==================+
| 4x   | 12.67 to 16.63   | 8 to 11          | 4 to 7           | 5, 3             |
+------+------------------+------------------+------------------+------------------+
| 2x   | 22.44 to 28.34   | 7 to 9           | 5 to 7           | 7, 4             |
+------+------------------+------------------+------------------+------------------+
| 1x   | 41.97 to 51.78   | 6 to 8           | 5 to 7           | 8, 4             |
+------+------------------+------------------+------------------+------------------+

The core side refuses a write only when it sees 16 words, and the phy side
finds the FIFO empty only when it sees none at a load. The start level of 6
leaves at least 3 words at the low end and 5 at the high end. The high end is
kept wider because a frame pulse that moves the tick phase (an early or late
pulse) can raise the level by up to one word, but lowers it by at most one
core cycle. The same bounds for the earlier 8-word FIFO with a start level of
4 reach 9 words as the core side sees them at 4x, so a write could find it
full and the lane lost words up to the next frame-start word.

The PHY takes a word at the ``tx_load`` after the one that launched it, one
word time after its read. The frame-start word therefore reaches the PHY
between 6T + 2P - 1 cycle and 6T + T + 2P + 1 cycle after the edge that wrote
it into the FIFO, as listed below. The frame start at the PHY follows the
frame pulse by ``FRAME_LATENCY`` plus this time.

+------+-------------------+--------------------+
| Rate | Word times        | Core cycles        |
+======+===================+====================+
| 4x   | 7.49 to 9.51      | 14.63 to 18.58     |
+------+-------------------+--------------------+
| 2x   | 6.74 to 8.26      | 26.34 to 32.25     |
+------+-------------------+--------------------+
| 1x   | 6.37 to 7.63      | 49.78 to 59.59     |
+------+-------------------+--------------------+

The core side writes on each tick, since the framer cannot wait. An overflow
or underflow sets its flag in ``TX_FIFO_STATUS``, and the FIFO recentres at
the next frame-start word by starting again from its start level. No flag is
raised before the FIFO has first reached its start level after a clear. An
underflow is flagged only while the link runs. A disabled link whose lane
stays powered keeps loading, so its FIFO runs empty after the disable, which
is not a fault. The same holds for the receive flag.

---------
Floorplan
---------

Arrangement
~~~~~~~~~~~

The die is a rectangle near 1.3:1 with the PHY centred on the south edge. The
partitions stand in two columns and are mirrored so that each partition's port
corner, north-east in its own frame, faces the centre of the die. A spine of
top logic, as wide as the PHY with its 30 um ring (810 um), runs between the
columns from the PHY to the north edge. The two western partitions are 39.9 um
apart, and that channel carries the west-edge signals to the spine. The
eastern partitions are separated by a corridor of top logic, which holds the
baseband port's registers, FIFOs and pipeline registers. Placing the units
around the buses they share follows the bus-driven floorplanning described in
Physical Design for System-On-a-Chip (section 2.6).

::

  +-------------+---------------+-------------+   north: scan ports
  |  top logic  |               |  u_link2    |
  +-------------+               |  R180       |
  |  u_link1    |     spine     |             |
  |  MX         |  register hub,+-------------+
  +-------------+  crossbar,     baseband corridor   east: bb_in_*, bb_out_*
   40 um channel   frame timing +-------------+
  +-------------+  phy_adapter  |  u_link3    |
  |  u_link0    +---------------+  MY         |
  |  R0         |      PHY      |             |
  +-------------+---------------+-------------+   south: serial pins, analog supply
  west: clocks, resets, frame_pulse, s_axi_*

From the bottom, the spine holds ``phy_adapter`` directly above the PHY's
parallel pins, then the crossbar, the frame-timing unit and the register hub
at the height of the channel and the corridor, where the four port corners
meet. Every gap between partitions is either a channel of at most 40 um or a
region filled with top logic at 60% or less. The top may route over a
partition only on TopMetal1, which runs north-south.

The arrangement was changed in the points below, each for congestion found
at global route.

* The partitions stand on the south edge, so that the height that the die's
  aspect adds lies north of u_link1 as a region of top logic, and in the
  corridor. A strip of top logic under u_link0 reached the spine only through
  the gap beside the PHY ring, and overflowed there. The corridor is 454 um
  high rather than about 200 um. Kept at 200 um, with the spare height north
  of u_link2, the die overflowed by 244 tracks where the pins of u_link2 and
  u_link3 came closer together.
* The channel is soft-blocked, so that the register port's logic leaves its
  tracks to the west-edge signals, and its port registers stand at the
  channel's east end rather than near the pins.

Inside a partition the five queue memories stand in one column on the outer
edge, in pairs that face one shared pin channel. The lower memory of each pair
is mirrored so that its pins, all on the memory's bottom edge in its own
frame, face the upper one's across the channel. The fifth memory shares its
channel with the route table, which stands at the column's west end. No
vertical layer crosses a memory, so a wire in a channel can leave it only at
the column's ends. Every live memory net therefore has a buffer at the east
mouth of its channel, one buffer for a net that reaches both memories of a
pair, and the placer sees the memories' nets there. Read logic drawn to the
middle of the pins had otherwise been placed above the column, and its wires
ran up the column's west edge. The channels hold only tie cells and repair
buffers. Logic fills the partition east of the column and above it.

Slot rules and cell counts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition was synthesized alone at five values of ``SLOT_RULES`` to find
the cost of a rule. Each rule costs about 233 cells (41 registers) on a base
of about 11,400 cells, as the table below gives. The requirements estimate
28,500 cells for a partition, which no value in the accepted range of 8 to 36
reaches, so ``SLOT_RULES`` is set to 36, the nearest. The partition remains
about 30% under its estimate. The top's own logic synthesizes to 50,121 cells
(46,876 without buffers and tie cells) against an estimate of 17,000, because
its 160-bit pipeline and buffer registers alone come to about 10,000 flip-flops
with their load enables. Neither level is padded or cut to meet its estimate.

+-------------------+---------+-----------+--------------------+
| ``SLOT_RULES``    | Cells   | Registers | Cell area (um2)    |
+===================+=========+===========+====================+
| 8                 | 13,359  | 2,522     | 218,821            |
+-------------------+---------+-----------+--------------------+
| 16                | 14,996  | 2,850     | 247,370            |
+-------------------+---------+-----------+--------------------+
| 24                | 17,058  | 3,178     | 278,876            |
+-------------------+---------+-----------+--------------------+
| 32                | 18,887  | 3,506     | 309,150            |
+-------------------+---------+-----------+--------------------+
| 36                | 19,806  | 3,670     | 323,740            |
+-------------------+---------+-----------+--------------------+

The counts are from synthesis at the slow corner before scan insertion, with
the RTL of the first complete partition. The current RTL gives 19,893 cells at
36 rules.

Sizes
~~~~~

The outline is set by the utilization targets: 62% of the partition's area
less its memories, and 60% of the top's regions (the die less the partitions,
the PHY with its ring and the west channel). The figures below were measured
in run 26 on the netlists with the changes after freeze, except for the
memories, which are the kit's, and the PHY.

+----------------------------+------------------------------+------------------------+
| Item                       | Figure                       | Basis                  |
+============================+==============================+========================+
| Two-port memory 256x32     | 702.83 x 136.97 um, 0.0963   | Kit                    |
|                            | mm2, 118 live signal nets    |                        |
+----------------------------+------------------------------+------------------------+
| Single-port memory 256x16  | 236.8 x 118.78 um, 0.0281    | Kit                    |
|                            | mm2, 44 live signal nets     |                        |
+----------------------------+------------------------------+------------------------+
| Partition memories         | 5 x 0.0963 + 0.0281 = 0.509  | Kit                    |
|                            | mm2                          |                        |
+----------------------------+------------------------------+------------------------+
| Partition logic            | 0.385 mm2 with scan flops,   | Synthesis, final       |
|                            | 0.437 mm2 routed             | layout (run 34)        |
+----------------------------+------------------------------+------------------------+
| Pin channels               | 2 x 82.3 um for a pair (236  | Floorplan              |
|                            | nets), 55.8 um for the last  |                        |
|                            | (162 nets), 0.155 mm2        |                        |
+----------------------------+------------------------------+------------------------+
| Partition                  | 1,100.16 x 1,092.42 um,      | Floorplan              |
|                            | 1.202 mm2                    |                        |
+----------------------------+------------------------------+------------------------+
| Partition utilization      | 63.2% of its area less the   | Final layout, run 34   |
|                            | memories                     |                        |
+----------------------------+------------------------------+------------------------+
| Top logic                  | 1.242 mm2 with scan flops,   | Synthesis (run 28),    |
|                            | 1.380 mm2 routed             | final layout (run 34)  |
+----------------------------+------------------------------+------------------------+
| PHY with keep-out ring     | 0.81 x 0.66 mm               | Fixed                  |
+----------------------------+------------------------------+------------------------+
| Die width                  | 1.100 + 0.973 + 1.100 =      | Floorplan, run 28      |
|                            | 3.174 mm                     |                        |
+----------------------------+------------------------------+------------------------+
| Die height                 | 1.092 + 0.250 + 1.092 =      | Floorplan, set by the  |
|                            | 2.434 mm                     | aspect                 |
+----------------------------+------------------------------+------------------------+
| Die                        | 3,173.76 x 2,434.32 um,      | Floorplan, run 28      |
|                            | 7.726 mm2, aspect 1.304      |                        |
+----------------------------+------------------------------+------------------------+
| Top regions                | 2.340 mm2 (spine, corridor,  | Floorplan, run 28      |
|                            | north-west, beside the PHY)  |                        |
+----------------------------+------------------------------+------------------------+
| Top-logic utilization      | 59.0% overall                | Final layout, run 34   |
+----------------------------+------------------------------+------------------------+
| Largest gap between        | 973.4 um (spine, filled with | Final layout, run 34   |
| partitions                 | top logic), channel 39.9 um  |                        |
+----------------------------+------------------------------+------------------------+

A pin channel is as high as the horizontal tracks of Metal3 and Metal5 (0.42
um pitch on the cells' grid) that its memories' live nets need at its east
mouth, with 45% of Metal3 and 30% of Metal5 left free: 236 / (1.25 / 0.42) =
79.3 um for a pair, rounded up to rows. Smaller channels overflowed at their
east ends (run 26). The partition is sized from its synthesized cells with a
growth of 1.125 for repair and the clock tree, measured in run 23, at 62%, with
the core width held at 1,090.56 um and, since run 33, the core height at
1,084.86 um. Its logic fills about 83% of the area
outside the memories and channels. The top is sized with a growth of 1.14 at
61.5%, inside the band of two points around its target, so that the die meets
its goal of at most 7.75 mm2. Sized at 60%, the die came out at 7.80 mm2 and
the routed top logic at 58.8%. The corridor grows a row at a time, and the
spine follows the 1.3:1 aspect, until the regions hold the top logic. The
eastern partitions then stand on the global router's 7.2 um cell grid, one
cell further east than that grid line (the spine grows by 8.64 um), and the
top's TopMetal1 straps stand 29.5 um from both pin edges of the spine, since
a router cell cut by a partition edge or crossed by a strap's via stack kept
too few tracks beside the pin corners (run 28).

The die is larger than the 6.3 mm2 estimated in the requirements, because the
kit's two-port memory is 0.0963 mm2 rather than 0.06 mm2 (0.73 mm2 over the
twenty memories) and the top's own logic is about three times its estimate.

Pins and channels
~~~~~~~~~~~~~~~~~

The top-level ports are grouped by edge as below.

+--------------------+------------------------------------------------+--------------+
| Edge               | Ports                                          | Signals      |
+====================+================================================+==============+
| West               | Clocks, resets, ``frame_pulse``, ``s_axi_*``   | 126          |
+--------------------+------------------------------------------------+--------------+
| East               | ``bb_in_*``, ``bb_out_*``                      | 324          |
+--------------------+------------------------------------------------+--------------+
| North              | ``scan_en``, ``scan_mode``, ``scan_in``,       | 98           |
|                    | ``scan_out``                                   |              |
+--------------------+------------------------------------------------+--------------+
| South, TopMetal2   | ``phy_rxp``, ``phy_rxn``, ``phy_txp``,         | 16           |
|                    | ``phy_txn``, analog supply                     |              |
+--------------------+------------------------------------------------+--------------+

The 126 west signals cross the channel, which is 39.9 um wide, so that it
holds 95 horizontal tracks on each of Metal3 and Metal5 and keeps u_link1's
pins on the top's tracks. At 37.8 um the first 50 um of the channel overflowed
by about one track in each gcell row. The west pins spread evenly over the
channel's height; packed on consecutive tracks at its foot they overflowed the
router cells at the die edge (run 28). The 324 baseband signals would not fit
there and cross in the corridor instead.

A partition has 539 signal pins, all on its east edge, which faces the spine in
all four placements. They alternate between Metal3 and Metal5, one pin on
every fourth track of a layer, in a band of 452 um from the port corner. From
the corner, the clock, reset and enable pins come first, then the lane words,
the scan ports, the frame timing, the register bus, the egress and ingress
words and the almost-full flags. An earlier arrangement put 121 of these pins on Metal4 along
the north edge, which in the western partitions faces the channel that the
west-edge signals already fill. The lane words stand next to the port corner,
which in the southern partitions faces the top of the PHY adapter and in the
northern ones is the end nearest the PHY. At the far end of the band they drew
the adapter's lanes 1 and 2 up the spine and into the corridor. The interface
specification (section 2) gives the edge of each port.

----------------------------
Constraints and port budgets
----------------------------

The constraints are written for the ``func`` and ``shift`` modes and arranged
by clock and interface. The top-level port budgets are the specification's and
are listed below for ``func`` mode. In ``shift`` mode all ports have 25% of
the 20 ns period for input and output. Each port is driven by ``sg13g2_buf_4``
and loaded with 20 fF. The AXI ports are timed against ``axi_clk``, the clock
of their own domain.

+----------------------------+----------------+--------------------+--------------------+
| Ports                      | Clock          | Input delay        | Output delay       |
+============================+================+====================+====================+
| ``frame_pulse``            | ``core_clk``   | 3.0 ns             |                    |
+----------------------------+----------------+--------------------+--------------------+
| ``s_axi_*``                | ``axi_clk``    | 6.0 ns             | 6.0 ns             |
+----------------------------+----------------+--------------------+--------------------+
| ``bb_in_*``, ``bb_out_*``  | ``core_clk``   | 2.7 ns             | 2.7 ns             |
+----------------------------+----------------+--------------------+--------------------+
| ``scan_*``                 | ``core_clk``   | 25% of the period  | 25% of the period  |
+----------------------------+----------------+--------------------+--------------------+

The partition is hardened once and placed four times, and its port budgets are
derived for all four placements (R0, MX, R180 and MY). Each signal port of the
partition is registered inside next to its pin, and the top registers it again
in the spine or the adapter. Each port's budget is derived as follows.

#. The route from the port pin to the top register on the other side is
   measured on the floorplan for each of the four placements.
#. The top's share of the period is the clock-to-output time of the launching
   register, the delay of the longest of the four routes at the slow corner
   and the clock skew between the top register and the partition's port
   register.
#. That share is the partition's input or output delay, and the partition
   closes the rest of the period, less the 3% setup uncertainty, inside.
#. For hold, the shortest of the four routes at the fast corner gives the
   minimum delay.

The mirrored placements bring the port corners to the centre, so the four
routes of a port differ mainly by the partition's position along the spine.
The figures stand in the port budget table of the run records. Flat timing
across both levels with extracted parasitics confirms them. Pipeline registers
on long top-level routes are placed in the region where their route can still
meet timing, as in the buffer planning of Physical Design for System-On-a-Chip
(section 5.1).

------
Clocks
------

The block has three clocks, listed below with their trees.

+--------------+------------------+--------------------+------------------------------------+
| Clock        | Period           | Source             | Tree                               |
+==============+==================+====================+====================================+
| ``core_clk`` | 6.667 ns, 20 ns  | West port          | Trunk through the west channel to  |
|              | in ``shift``     |                    | the centre of the spine, then to   |
|              |                  |                    | the four partition clock pins, all |
|              |                  |                    | near the centre, and the top's     |
|              |                  |                    | registers, balanced to the         |
|              |                  |                    | partitions' internal latency       |
+--------------+------------------+--------------------+------------------------------------+
| ``axi_clk``  | 13.333 ns        | West port          | Small tree at the register port,   |
|              |                  |                    | balanced to ``core_clk`` at the    |
|              |                  |                    | registers that cross between them  |
+--------------+------------------+--------------------+------------------------------------+
| ``phy_clk``  | 13.021 ns        | ``u_phy/word_clk`` | Local tree in the PHY adapter. The |
|              |                  |                    | receive capture registers are on   |
|              |                  |                    | an ungated branch directly after   |
|              |                  |                    | the test multiplexer               |
+--------------+------------------+--------------------+------------------------------------+

The setup uncertainty is 3% of the period (0.200 ns for ``core_clk``, 0.400 ns
for ``axi_clk``, 0.391 ns for ``phy_clk`` and 0.600 ns in ``shift``), and the
hold uncertainty is 50 ps. Derates are 5% early and late on cells and nets.

``axi_clk`` is ``core_clk`` divided by two outside the block, with rising
edges aligned. The paths between the two domains are synchronous timed paths
without exceptions. ``phy_clk`` is asynchronous to both, and each crossing to
it uses Gray-coded FIFO pointers, the lane-control word with its toggles, or
``sync_bit``. In ``shift`` mode ``core_clk`` at 50 MHz clocks all registers,
and the AXI and PHY domains reach it through ``clock_mux`` selected by
``scan_mode``.

The clock gates are listed below. Each gate is a ``clock_gate`` whose test
enable is driven by ``scan_en``.

+------------------------+------------------------+----------------------------------+
| Gate                   | Place                  | Open while                       |
+========================+========================+==================================+
| Partition root gate    | At the partition's     | The link is enabled, restarting  |
|                        | ``core_clk`` pin       | or draining, or while            |
|                        |                        | ``core_rst_n`` is asserted       |
+------------------------+------------------------+----------------------------------+
| ``link_regs`` gate     | Partition              | The link is enabled, a register  |
|                        |                        | access is pending, or the route  |
|                        |                        | sweep runs                       |
+------------------------+------------------------+----------------------------------+
| Crossbar and baseband  | Spine and corridor     | A link is enabled, or any buffer |
| port gate              |                        | or FIFO holds a message, or      |
|                        |                        | ``bb_out_valid`` is high         |
+------------------------+------------------------+----------------------------------+
| PHY adapter gate       | Adapter FIFOs          | The crossbar gate is open        |
+------------------------+------------------------+----------------------------------+

The root gate's enable comes from ``link_enable``, which the partition
registers again on the ungated clock, so no clock-gate enable path crosses the
partition boundary. The frame-timing unit, the register port and the reset
synchronizers are not gated.

Receive data is valid 0.8 to 2.5 ns after ``word_clk`` at the macro pin into
the smallest load, and both bounds move later with the load (up to 0.16 ns at
0.2 pF at the slow corner), so that no corner's view is quicker than the slow
one. The
capture registers sit within 100 um of the PHY's pins, but with the fanout
limit of 8 their branch has at least two buffer levels, and its insertion
delay of about 0.8 ns at the slow corner uses the whole hold window. Delay
cells are added on the receive data paths where hold needs them, since those
paths have about 10 ns of setup slack. Transmit data must set up 1.5 ns before
``word_clk`` and hold 0.5 ns, and the transmit paths get delay cells for hold
at the fast corner. Both are checked in flat timing at the slow and fast
corners through every ``u_phy`` pin, with the gate and multiplexer in place.

Inside a partition the memories' clock pins are tapped about 0.4 ns ahead of
the mean register arrival. Their read data arrives 5.3 to 5.6 ns after the
clock at the slow corner into a register placed at the pins, which leaves 0.87
ns of the period less uncertainty, and the early tap raises that to about 1.27
ns. The same tap helps the memories' input hold of 0.85 ns at the slow corner.

------
Resets
------

Each clock domain has its own reset port, asserted asynchronously and released
through a two-stage synchronizer (``reset_sync``) in its own domain. A
register that feeds another running domain takes its reset assertion through
the synchronizer too and clears on an edge of its own clock (section 10, rule
d). A crossing FIFO is cleared on both sides when either side's reset is
asserted. While a domain is in reset, every port whose transfer depends on it
holds its ready or valid low. A reset counts only with its clock running.

Behaviour of each reset
~~~~~~~~~~~~~~~~~~~~~~~

The effect of each reset asserted alone is given below. All three together
return the block to its state after power-up.

+----------------+--------------------------+----------------------+----------------------+
| Reset          | Cleared                  | Ports during reset   | After release        |
+================+==========================+======================+======================+
| ``core_rst_n`` | All core-domain          | ``bb_in_ready`` and  | The route sweep runs |
|                | registers: partitions,   | ``bb_out_valid``     | for 256 cycles. No   |
|                | crossbar and buffers,    | low. An AXI transfer | link is enabled, so  |
|                | queues, frame counters   | open at assertion    | the block is idle    |
|                | and the top registers    | ends with SLVERR,    | and ``bb_in_ready``  |
|                | (links disabled, lanes   | and new transfers    | stays low until a    |
|                | powered down, rate 1x).  | answer SLVERR        | link is enabled. The |
|                | Both sides of all        |                      | lane-control word    |
|                | crossing FIFOs. Messages |                      | (all lanes powered   |
|                | in flight are lost       |                      | down, 1x) is sent    |
|                |                          |                      | once                 |
+----------------+--------------------------+----------------------+----------------------+
| ``axi_rst_n``  | AXI port registers,      | ``s_axi_awready``,   | A transfer offered   |
|                | hand-over registers and  | ``s_axi_wready``,    | when ``axi_rst_n``   |
|                | the request tag          | ``s_axi_arready``,   | rises is accepted at |
|                |                          | ``s_axi_bvalid`` and | the sixth            |
|                |                          | ``s_axi_rvalid`` low | ``axi_clk`` edge     |
|                |                          |                      | after it. A          |
|                |                          |                      | completion of a      |
|                |                          |                      | request handed over  |
|                |                          |                      | before the reset is  |
|                |                          |                      | dropped by its tag.  |
|                |                          |                      | Traffic and the core |
|                |                          |                      | registers are not    |
|                |                          |                      | affected             |
+----------------+--------------------------+----------------------+----------------------+
| ``phy_rst_n``  | Capture and launch       | ``tx_data`` and      | The current          |
|                | registers, the           | ``tx_k`` zero,       | lane-control word is |
|                | lane-control registers   | ``rate`` 00 and      | sent once. Deframers |
|                | on ``phy_clk`` (rate 1x, | ``power_down`` 4'hF  | count the missing    |
|                | lanes powered down),     | at the PHY           | idle bytes and hunt  |
|                | both sides of all        |                      | again. Transmit      |
|                | crossing FIFOs and both  |                      | FIFOs restart from   |
|                | lane-control toggles     |                      | their start level    |
|                |                          |                      | and recentre at the  |
|                |                          |                      | next frame-start     |
|                |                          |                      | word                 |
+----------------+--------------------------+----------------------+----------------------+

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay asserted until every register it clears has seen it,
including the registers that see it through a synchronizer in another domain,
and until the hand-over between the domains has settled. A two-stage
synchronizer shows an assertion after at most three edges of its clock. The
longest step of each reset and the resulting minimum length are listed below.

+----------------+--------------------------------------------------+------------------+
| Reset          | Longest step                                     | Minimum          |
+================+==================================================+==================+
| ``core_rst_n`` | The AXI side sees the core reset after at most 3 | 8 core cycles    |
|                | ``axi_clk`` cycles (6 core cycles) and needs one | (53.3 ns)        |
|                | more ``axi_clk`` cycle (2 core cycles) to end an |                  |
|                | open transfer with SLVERR and step its request   |                  |
|                | tag. The phy side of the crossing FIFOs sees it  |                  |
|                | within 3 ``phy_clk`` cycles (39.1 ns, under 6    |                  |
|                | core cycles), and the core registers with        |                  |
|                | synchronized assertion clear within 3 core       |                  |
|                | cycles                                           |                  |
+----------------+--------------------------------------------------+------------------+
| ``axi_rst_n``  | The hand-over registers clear through their      | 4 ``axi_clk``    |
|                | synchronizer within 3 ``axi_clk`` cycles and are | cycles (53.3 ns) |
|                | then held clear for one more ``axi_clk`` edge,   |                  |
|                | so the core side samples the cleared request     |                  |
|                | before release                                   |                  |
+----------------+--------------------------------------------------+------------------+
| ``phy_rst_n``  | The phy-side FIFO pointers and lane-control      | 4 ``phy_clk``    |
|                | registers clear through their synchronizer       | cycles (52.1 ns) |
|                | within 3 ``phy_clk`` cycles and are held clear   |                  |
|                | for one more edge, while the core side sees the  |                  |
|                | reset through its own synchronizer within 3 core |                  |
|                | cycles (20 ns)                                   |                  |
+----------------+--------------------------------------------------+------------------+

--------------
Link sequences
--------------

A clock gate that closes on a valid output repeats it every cycle downstream,
and a link that wakes with stale state misroutes messages. Enabling and
disabling a link, and entering and leaving idle, are therefore hardware
sequences.

Enable
~~~~~~

A link is enabled as follows.

#. Software powers up the lane and sets its rate, then sets its bit in
   ``LINK_CTRL``.
#. The partition registers ``link_enable`` on its ungated clock. Until the
   route sweep has ended the enable is held off.
#. The partition holds a synchronous restart for 16 core cycles. The framer
   is idle and the queues are empty, while the counters keep their values.
   The deframer discards lane words and hunts from the first word sampled
   while ``link_running`` is high. The top clears the lane's crossing FIFOs on both sides during
   the restart.
#. ``link_running`` rises 18 cycles after ``link_enable`` rises at the
   partition pin, once the route sweep has ended. The crossbar then delivers
   copies to the link and takes its egress messages.
#. The framer sends from the next ``ft_frame_start``, and ``tx_valid`` stays
   low until then. The link's queues do not drain before that frame start,
   so its almost-full flags do not hold the baseband head meanwhile (section
   10, rule a).

The 16 restart cycles cover the clear of the crossing FIFOs, which reaches the
phy side within 3 ``phy_clk`` cycles (under 6 core cycles) and leaves time for
the cleared pointers to return to the core side.

Disable
~~~~~~~

A link is disabled as follows.

#. Software clears its bit in ``LINK_CTRL``.
#. The top stops delivery to the link at once. Copies for it are removed from
   all masks and counted (section 10, rule a), and its almost-full flags are
   ignored.
#. In the partition ``egress_valid`` and ``tx_valid`` fall at once and
   ``link_running`` falls. The top ignores ``egress_valid`` while
   ``link_running`` is low.
#. After 16 drain cycles the root clock gate closes.

The drain lets the copies already granted to the link (three top pipeline
stages) and the partition's own pipelines settle. No register then holds a
valid when the gate closes. The queues are emptied during the drain, so
``QUEUE_LEVEL`` reads 0 and ``queue_almost_full`` is low until the link runs
again. An enable that returns during the drain is taken when the drain ends,
and the link then restarts as in section 9.1.

Idle
~~~~

The block is idle when no link is enabled. It enters idle as follows.

#. When the last enable bit falls, ``bb_in_ready`` falls first.
#. The crossbar keeps running until every input buffer, the baseband output
   FIFO and the port registers are empty and ``bb_out_valid`` is low, which
   needs the fabric to take all messages still queued for it.
#. The crossbar, the baseband port and the PHY adapter's FIFOs are then gated.

At idle only the frame-timing unit, the register port and the receive capture
registers keep their clocks, and the ``link_regs`` gates open for register
accesses. The first link enable opens the gates, and ``bb_in_ready`` rises
once the crossbar runs. Lanes are powered down through ``LINK_CTRL`` by
software. The time from the ``LINK_CTRL`` write to the change of ``bb_in_ready`` is
free.

Rate and power-down
~~~~~~~~~~~~~~~~~~~

A ``LINK_RATE`` write changes the link's word tick at once. The link's frame
is then undefined until its next master frame. The rate of a link is therefore
changed while it is disabled. A preset loaded at a frame pulse must lie within
the frame, with a word below 100 and a group below 1,920 x rate.

Rate and power-down cross to the PHY as one lane-control word. The word is
held in the core domain, announced by a synchronized toggle and loaded whole
on ``phy_clk``, and the phy side returns its own toggle when it has loaded the
word. A later change waits for that return, so the PHY pins show either the
old or the new value of all rate and power-down bits.

-------------------------------------------
Rules for cases the requirements leave open
-------------------------------------------

The requirements leave the cases below open. Each is settled by a rule, which
the RTL follows and the testbench checks.

a. **Copies for a disabled link.** A copy for a link whose enable bit is low,
   or whose ``link_running`` is low, is removed from the message's mask and
   counted in ``XBAR_DROP`` of the input that holds it. This applies also to
   copies already waiting at an input when the enable bit falls, and to the
   copies of a baseband message that waited in the baseband input buffer
   while the link was inactive at any time, even if the link runs again
   before the message reaches the head: such a message was accepted for a
   link that could not take it. The link's almost-full flags are ignored
   from the fall of its enable bit until its framer starts at the link's
   first ``ft_frame_start`` after ``link_running`` rises. From the rise of
   ``link_running`` up to that frame start, a baseband copy for a class at the
   almost-full level is removed and counted in the same way, and copies for
   lower classes are delivered. A gated partition's flags are frozen, and a
   framer drains nothing before its first frame start, up to a master frame
   later, so a baseband head waiting on these flags would stop the baseband
   input for that time.

b. **Link limit below the almost-full level.** A message from a link input is
   dropped at 16 entries, below the 24 at which the baseband input waits. A
   class queue overloaded by link traffic therefore drains below 24 once the
   framer has sent its baseband messages, and a waiting baseband head
   proceeds. With a single limit at the top of the queue, several links
   sending to one class would hold it above 24 and stop all baseband messages
   behind the head. A class at the almost-full level is taken ahead of a
   higher class only after an overrun of that class (section 1.3): its links
   then offer it more than the link carries, and it is losing link messages at
   the limit already. Each class keeps its own overrun, so slots that other
   classes take between its own, such as those of a link stream above it, do
   not end it. The lower class thus drains below 24 while links overload the
   classes above it, and the overloaded class keeps at least every other slot
   for which it is the highest non-empty class. A class that its links keep
   below the link limit is never passed over for the baseband, whose messages
   wait for the slots that remain. A class that the baseband itself fills to
   16 entries or more drops the link messages for it at the limit, so the
   fabric should not send a link more of a class that links also use than the
   link carries.

c. **Idle entry.** Idle entry lowers ``bb_in_ready`` first and gates the
   crossbar and the baseband port only when every buffer and FIFO is empty and
   ``bb_out_valid`` is low. ``bb_out_valid`` thus never falls without a
   transfer, and no accepted message is left in a gated buffer.

d. **Synchronized reset assertion.** Every register that feeds another running
   domain takes its reset assertion through a two-stage synchronizer. These
   are the AXI hand-over registers, the lane-control word and its toggles, and
   the crossing FIFO pointers. Such registers clear together on an edge of
   their own clock, so the other domain cannot sample a mix of old and cleared
   bits, such as a half-cleared register address or rate. A hand-over word
   (request, response or lane-control word) loads one edge before its tag or
   toggle steps, and the step is enabled by a register that the reset clears
   at once, so the other domain takes the whole word or none. The crossing
   FIFO pointers are Gray coded and move one bit per step.

e. **Lane-control toggles.** Both lane-control toggles clear when either
   ``core_rst_n`` or ``phy_rst_n`` is asserted. After both are released the
   core side sends its current word once. A reset of one side alone would
   otherwise leave the toggles unequal, and the phy side would load a stale
   word or keep values that differ from the registers.

f. **Register access during the route sweep.** The ``link_regs`` clock gate
   stays open until the route sweep ends, whether or not the link is enabled.
   A route-table access that arrives during the sweep waits, with
   ``reg_ready`` low, until the sweep ends. Other link registers answer
   within 8 cycles. An acknowledged route write thus persists, since the sweep can no
   longer overwrite it.

----
Test
----

Every register is on a scan chain of at most 1,000 registers, and no chain
ends on a synchronizer's first stage. The chains are listed below.

+--------------------+------------------------------+--------------------------------+
| Chains             | Ports                        | Capacity                       |
+====================+==============================+================================+
| 8 per partition    | ``scan_in`` and ``scan_out`` | 8,000 registers per partition  |
|                    | [8n+7:8n] for ``u_link`` n   |                                |
+--------------------+------------------------------+--------------------------------+
| 16 of the top      | ``scan_in`` and ``scan_out`` | 16,000 registers, against      |
|                    | [47:32]                      | 12,323 in the synthesized top  |
|                    |                              | (12 chains of 1,000 were too   |
|                    |                              | few)                           |
+--------------------+------------------------------+--------------------------------+

Shifting the longest chain takes 1,000 cycles of 20 ns, or 20 us. ``scan_en``
forces all clock gates open through its test enable. ``scan_mode`` clocks the
AXI and PHY domains from ``core_clk`` through ``clock_mux`` and bypasses the
reset synchronizers, and the reset ports reach the registers directly. The
chains are stitched inside each partition. The scan outputs of the partition
and the top's own chains are tied low in the RTL until stitching. A scan shift
simulation flushes all chains.

-----
Power
-----

The partition grid uses Metal1 rails joined directly to TopMetal1 vertical
straps, which are the partition's supply pins. Metal5 horizontal straps cross
only the memories, whose supply pins run upright on Metal4, and join them to
TopMetal1. The top grid is TopMetal2 horizontal straps across the whole die,
joined to the TopMetal1 pins of the partitions and the PHY, with its own
Metal1 rails and TopMetal1 straps in the top-logic regions. The TopMetal2
straps stop short of the PHY's serial pins and analog supply, which leave on
the south edge and are never joined to the core grid. The PHY's digital supply
draws 40 mA (48 mW at 1.2 V) from the core grid.

Neither grid has Metal5 straps over the logic, as first intended.
Metal5 runs parallel to the rails and cannot join them, so over the logic its
straps carried no current to the rails and only took tracks from Metal5, the
layer on which half of the partition pins and the channel's signals run.

Because the drops of the two levels add, the static IR drop limit of 3% per
rail is shared out as 1.0% inside a partition and 2.0% in the top. The strap
pitch is set at the floorplan from an early estimate of the power of each
region, in the manner of the floorplan and power-grid co-synthesis of Physical
Design for System-On-a-Chip (section 5.2).

At idle the lanes are powered down, the partitions, the crossbar, the baseband
port and the PHY adapter are gated through the sequences of section 9, and
only the frame counters, the register port and the receive capture registers
stay clocked. The standard-cell power there must be at most 15% of the
full-load power. It is measured on the routed netlist with the activity of an
idle run and of the workload run.

----------
RTL freeze
----------

The RTL is frozen at commit a2050d7, which gave the top 16 chains of its own
(``scan_in`` and ``scan_out`` [47:0]). From that commit on, an RTL change
needs a reason from a report, a review finding or a failing test, and the
change, its reason and the runs it repeats are recorded in ``runs/``.

One change was made after freeze, at commit b5d0418, in
``rtl/rp3a_link.sv``: the partition's root gate is open while ``core_rst_n``
is asserted (its enable register resets to 1), so that the registers behind it
see clock edges during reset. Reason: the top's gate-level simulation from a
random start failed in every run (run 22), because those registers kept their
start value when the reset was already low at time zero. Both levels were laid
out again and signed off from the changed RTL (run 23).

Three further changes were made after freeze, and run 24 records their runs.

+------------------------------+-------------------------------------+----------------------------------------+
| Change                       | Files                               | Reason                                 |
+==============================+=====================================+========================================+
| Transmit crossing FIFO of 16 | ``rtl/phy_adapter.sv``,             | At 4x the 8-word FIFO ran between 4    |
| words with a start level of  | ``rtl/register_port.sv``,           | and 8 words and the core side saw it   |
| 6 (section 4.5). Receive     | ``rtl/rp3a_top.sv``                 | up to two words high, so a write could |
| FIFO losses marked in the    |                                     | find it full and the lane lost words   |
| stored word and flagged in   |                                     | up to the next frame-start word. The   |
| ``RX_FIFO_STATUS``. FIFO     |                                     | receive FIFO dropped words with no     |
| flags raised only while the  |                                     | flag, and a disabled link whose lane   |
| link runs                    |                                     | stayed powered raised an underflow     |
+------------------------------+-------------------------------------+----------------------------------------+
| Slot 0 prepared for the      | ``rtl/link_framer.sv``,             | After a preset load to a group other   |
| group that a preset load     | ``rtl/frame_timing.sv``,            | than 0 and other than the one the      |
| brings (section 1.3), with   | ``rtl/rp3a_link.sv``,               | count reached, the first slot 0 took   |
| the partition inputs         | ``rtl/rp3a_top.sv``                 | the class of the rule for the counted  |
| ``ft_group_last`` and        |                                     | group, because the framer had prepared |
| ``ft_group_load``            |                                     | slot 0 only for that group and for     |
|                              |                                     | group 0                                |
+------------------------------+-------------------------------------+----------------------------------------+
| Latency monitors measured at | ``rtl/frame_timing.sv``,            | Both monitors added fixed offsets to   |
| their defining strobes       | ``rtl/message_crossbar.sv``,        | an inner register (the pulse port      |
| (section 3.3)                | ``rtl/phy_adapter.sv``              | register, the crossbar grant), so a    |
|                              |                                     | register added before or after it went |
|                              |                                     | unseen in the figures the limits read  |
+------------------------------+-------------------------------------+----------------------------------------+

The transmit FIFOs add 4 x 8 x 37 = 1,184 registers to the top and the other
changes about 200 more, mostly the two pipeline stages of ``ft_group_load``.
The partition gains 14 input pins and about 30 registers.

A fifth change was made after freeze, at commit f81954a, in
``rtl/message_crossbar.sv``. Each entry of the baseband input buffer marks the
links that were inactive at any time while it waited, and its copies for them
are dropped and counted in ``XBAR_DROP`` 4 when it reaches the head (section
10, rule a). Reason: the ``enable`` test failed with other stimulus seeds,
because a message accepted while a link was disabled and held behind a blocked
head until the link ran again was still sent to that link, as only the head's
mask was pruned (run 29). The change adds 24 registers to the top, and the
``enable`` test now restarts link 1 behind such a head at every seed.

Seven further changes were made after freeze. Run 31 records their faults,
tests and runs, and runs 33 and 34 those of the slot choice and run 33 those of
the hunt, which were made again in the form given below. Both levels were laid
out again with each set of changes, at the fixed outline.

+------------------------------+-------------------------------------+----------------------------------------+
| Change                       | Files                               | Reason                                 |
+==============================+=====================================+========================================+
| Slots without a matching     | ``rtl/link_framer.sv``,             | A class overloaded by link traffic     |
| rule take an almost-full     | ``rtl/rp3a_link.sv``                | leaves every other slot to a baseband  |
| class while the highest      |                                     | class at 24 entries, also where other  |
| non-empty class has an       |                                     | classes take slots between its own,    |
| overrun, which each class    |                                     | and a class that its links keep below  |
| keeps for itself (section    |                                     | the link limit loses nothing to the    |
| 1.3)                         |                                     | baseband                               |
+------------------------------+-------------------------------------+----------------------------------------+
| No wait on the flags of a    | ``rtl/message_crossbar.sv``,        | After an enable the framer drains      |
| link before its first frame  | ``rtl/rp3a_top.sv``                 | nothing until its next frame start, up |
| start (section 10, rule a)   |                                     | to a master frame, and the head waited |
|                              |                                     | on it for that time                    |
+------------------------------+-------------------------------------+----------------------------------------+
| The hunt keeps its two       | ``rtl/link_deframer.sv``            | A stray idle byte after a kept one, a  |
| oldest unchecked idle bytes, |                                     | slip of fewer than 8 bytes or a failed |
| idle checks a word ahead     |                                     | check does not delay group sync by a   |
| (section 1.4)                |                                     | group                                  |
+------------------------------+-------------------------------------+----------------------------------------+
| Loss of group sync counted   | ``rtl/link_regs.sv``                | The loss was not counted, against the  |
| in ``SYNC_ERRORS``           |                                     | register's definition                  |
+------------------------------+-------------------------------------+----------------------------------------+
| Match and class of a slot    | ``rtl/link_slot_rules.sv``          | A rule written between the match and   |
| rule read in one cycle       |                                     | the class read gave a class that       |
|                              |                                     | neither value gives                    |
+------------------------------+-------------------------------------+----------------------------------------+
| Slot 0 candidate b ready     | ``rtl/link_framer.sv``,             | After a load to preset word 96 to 99   |
| after any load               | ``rtl/link_queues.sv``              | the first slot 0 was sent empty        |
+------------------------------+-------------------------------------+----------------------------------------+
| Hand-over words load before  | ``rtl/register_port.sv``,           | A reset of one side in the setup       |
| their tag or toggle steps    | ``rtl/phy_adapter.sv``              | window of a hand-over edge could start |
| (section 10, rule d)         |                                     | a core access with a mixed request or  |
|                              |                                     | answer OKAY with mixed data            |
+------------------------------+-------------------------------------+----------------------------------------+

The partition keeps its frozen height as well as its width: at 62% the
changed netlist would size it a row taller, and the top's aspect would widen
the die with it past its area goal. It is placed at about 64% instead, with
neighbouring registers sharing their reset tie cells. A hunt that keeps every
idle byte of the last 400 bytes (section 1.4) needs 400 more registers in each
partition, which put the partition at 68.0% of its area at this outline (run
34), so the hunt keeps two candidates.

The outline was set once more after these changes, from the utilization
targets (section 5.3), and stays fixed from commit 574d4d4 on: the floorplan
holds the partition at its core of 1,090.56 x 1,084.86 um (the height since
run 33) and stops if a netlist needs a wider core. In run 28 (commit 96d5f65) the eastern partitions moved 8.64 um
east onto the router's cell grid, which widened the die to 3,173.76 um. The scan outputs are held low by ``scan_mode`` in the layout (run
27), which is no RTL change.

+------------------------------+--------------------------+-------------------------------+
| Figure                       | Value                    | Measured by                   |
+==============================+==========================+===============================+
| Die width                    | 3,173.76 um              | floorplan, run 28             |
+------------------------------+--------------------------+-------------------------------+
| Die height                   | 2,434.32 um              | floorplan, run 26             |
+------------------------------+--------------------------+-------------------------------+
| Die area                     | 7.726 mm2, 1.304:1       | floorplan, run 28             |
|                              | (goal at most 7.75 mm2)  |                               |
+------------------------------+--------------------------+-------------------------------+
| Partition size               | 1,100.16 x 1,092.42 um   | floorplan, run 26             |
+------------------------------+--------------------------+-------------------------------+
| Partition utilization        | 63.2% of its area less   | final layout, run 34          |
|                              | the memories (target 62% |                               |
|                              | +-2)                     |                               |
+------------------------------+--------------------------+-------------------------------+
| Top-logic utilization        | 59.0% overall (target    | final layout, run 34          |
|                              | 60% +-2)                 |                               |
+------------------------------+--------------------------+-------------------------------+
| West channel                 | 39.9 um (limit 40 um)    | floorplan, run 26             |
+------------------------------+--------------------------+-------------------------------+
