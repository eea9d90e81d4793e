.. ========================================================================
.. interface.rst  Ports, formats and registers of the aggregator
.. ========================================================================

======================================
KNIFEFISH-RP3A Interface Specification
======================================


.. sectnum::
   :depth: 2

---------
Top level
---------


``rp3a_top`` has the ports below, in the order of its module header. Transfers
on ``core_clk`` and ``axi_clk`` take place at rising edges. The timing budget
of each port is given in the specification (section 6).

+--------------------+------+--------+--------------+---------+---------------------------------+
| Port               | Dir  | Width  | Clock        | Edge    | Description                     |
+====================+======+========+==============+=========+=================================+
| ``core_clk``       | in   | 1      |              | west    | Core clock, 150 MHz, 50 MHz in  |
|                    |      |        |              |         | shift mode                      |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``axi_clk``        | in   | 1      |              | west    | ``core_clk`` divided by two     |
|                    |      |        |              |         | outside the block, rising edges |
|                    |      |        |              |         | aligned with ``core_clk``       |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``core_rst_n``     | in   | 1      | async        | west    | Core-domain reset, active low   |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``axi_rst_n``      | in   | 1      | async        | west    | AXI-domain reset, active low    |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``phy_rst_n``      | in   | 1      | async        | west    | PHY-domain reset, active low    |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``frame_pulse``    | in   | 1      | ``core_clk`` | west    | High for one cycle per 10 ms    |
|                    |      |        |              |         | master frame                    |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_awaddr``   | in   | 16     | ``axi_clk``  | west    | Write byte address              |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_awprot``   | in   | 3      | ``axi_clk``  | west    | Ignored                         |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_awvalid``  | in   | 1      | ``axi_clk``  | west    | Write address valid             |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_awready``  | out  | 1      | ``axi_clk``  | west    | Write address ready             |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_wdata``    | in   | 32     | ``axi_clk``  | west    | Write data                      |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_wstrb``    | in   | 4      | ``axi_clk``  | west    | Byte strobes, 4'hF for every    |
|                    |      |        |              |         | valid write                     |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_wvalid``   | in   | 1      | ``axi_clk``  | west    | Write data valid                |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_wready``   | out  | 1      | ``axi_clk``  | west    | Write data ready                |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_bresp``    | out  | 2      | ``axi_clk``  | west    | Write response, 2'b00 OKAY or   |
|                    |      |        |              |         | 2'b10 SLVERR                    |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_bvalid``   | out  | 1      | ``axi_clk``  | west    | Write response valid            |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_bready``   | in   | 1      | ``axi_clk``  | west    | Write response ready            |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_araddr``   | in   | 16     | ``axi_clk``  | west    | Read byte address               |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_arprot``   | in   | 3      | ``axi_clk``  | west    | Ignored                         |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_arvalid``  | in   | 1      | ``axi_clk``  | west    | Read address valid              |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_arready``  | out  | 1      | ``axi_clk``  | west    | Read address ready              |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_rdata``    | out  | 32     | ``axi_clk``  | west    | Read data                       |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_rresp``    | out  | 2      | ``axi_clk``  | west    | Read response, 2'b00 OKAY or    |
|                    |      |        |              |         | 2'b10 SLVERR                    |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_rvalid``   | out  | 1      | ``axi_clk``  | west    | Read data valid                 |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``s_axi_rready``   | in   | 1      | ``axi_clk``  | west    | Read data ready                 |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``bb_in_data``     | in   | 160    | ``core_clk`` | east    | Crossbar word from the fabric,  |
|                    |      |        |              |         | field = destination mask        |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``bb_in_valid``    | in   | 1      | ``core_clk`` | east    | Message valid                   |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``bb_in_ready``    | out  | 1      | ``core_clk`` | east    | Block takes the message         |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``bb_out_data``    | out  | 160    | ``core_clk`` | east    | Crossbar word to the fabric,    |
|                    |      |        |              |         | field = one-hot source port     |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``bb_out_valid``   | out  | 1      | ``core_clk`` | east    | Message valid                   |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``bb_out_ready``   | in   | 1      | ``core_clk`` | east    | Fabric takes the message        |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``scan_en``        | in   | 1      |              | north   | Scan shift, forces clock gates  |
|                    |      |        |              |         | open                            |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``scan_mode``      | in   | 1      |              | north   | Test clocking, bypasses reset   |
|                    |      |        |              |         | synchronizers                   |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``scan_in``        | in   | 48     | ``core_clk`` | north   | Chain inputs, [8n+7:8n] for     |
|                    |      |        | (shift)      |         | ``u_link`` n, [47:32] for the   |
|                    |      |        |              |         | top                             |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``scan_out``       | out  | 48     | ``core_clk`` | north   | Chain outputs, bits as          |
|                    |      |        | (shift)      |         | ``scan_in``                     |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``phy_rxp``        | in   | 4      | analog       | south   | Serial receive, lane n in bit   |
|                    |      |        |              |         | n, TopMetal2                    |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``phy_rxn``        | in   | 4      | analog       | south   | Serial receive, complement      |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``phy_txp``        | out  | 4      | analog       | south   | Serial transmit, lane n in bit  |
|                    |      |        |              |         | n, TopMetal2                    |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``phy_txn``        | out  | 4      | analog       | south   | Serial transmit, complement     |
+--------------------+------+--------+--------------+---------+---------------------------------+

Baseband port
~~~~~~~~~~~~~


A message is transferred at a rising edge of ``core_clk`` at which valid and
ready are both high. The rules of the two directions are listed below.

+------------------+--------------------------------------------------------------+
| Signal           | Rule                                                         |
+==================+==============================================================+
| ``bb_out_valid`` | Once high, it stays high with ``bb_out_data`` unchanged      |
|                  | until a transfer. It is low while the core domain is in      |
|                  | reset                                                        |
+------------------+--------------------------------------------------------------+
| ``bb_in_ready``  | Low while the core domain is in reset, while the block is    |
|                  | idle (no link enabled, and until the crossbar runs again     |
|                  | after the first enable) and while the crossbar's baseband    |
|                  | input buffer (6 messages) has no room for the messages in    |
|                  | flight and one more (specification, section 4.3). It may     |
|                  | fall in any cycle                                            |
+------------------+--------------------------------------------------------------+
| ``bb_in_valid``  | The block takes ``bb_in_data`` whenever valid and ready are  |
|                  | both high and does not require valid to be held              |
+------------------+--------------------------------------------------------------+
| Order            | Messages from one source to one destination leave in the     |
|                  | order they arrived. The order between sources is free        |
+------------------+--------------------------------------------------------------+
| Loss             | An accepted baseband message is never dropped, except for    |
|                  | copies to a disabled link and copies to an almost-full class |
|                  | of a link whose framer has not yet started                   |
+------------------+--------------------------------------------------------------+

Register port
~~~~~~~~~~~~~


The register port is an AXI4-Lite slave on ``axi_clk``. Its rules are listed
below.

+--------------------------+------------------------------------------------------+
| Case                     | Response                                             |
+==========================+======================================================+
| Normal access            | OKAY. The port takes one transfer at a time and      |
|                          | takes the next only after the response has been      |
|                          | accepted. A write is taken once both its address and |
|                          | data are valid                                       |
+--------------------------+------------------------------------------------------+
| ``s_axi_wstrb`` other    | SLVERR, the write has no effect                      |
| than 4'hF                |                                                      |
+--------------------------+------------------------------------------------------+
| Unmapped address         | SLVERR, a read returns 0                             |
+--------------------------+------------------------------------------------------+
| Core domain in reset     | SLVERR, a read returns 0 and a write has no effect.  |
|                          | A transfer whose register access has not completed   |
|                          | when the core reset asserts also ends with SLVERR    |
+--------------------------+------------------------------------------------------+
| AXI domain in reset      | ``s_axi_awready``, ``s_axi_wready``,                 |
|                          | ``s_axi_arready``, ``s_axi_bvalid`` and              |
|                          | ``s_axi_rvalid`` low                                 |
+--------------------------+------------------------------------------------------+
| Write to a read-only     | OKAY, no effect                                      |
| register                 |                                                      |
+--------------------------+------------------------------------------------------+
| Address bits [1:0],      | Ignored                                              |
| ``s_axi_awprot``,        |                                                      |
| ``s_axi_arprot``         |                                                      |
+--------------------------+------------------------------------------------------+
| Completion time          | Every transfer completes. The waits of route-table   |
|                          | accesses are given in section 6                      |
+--------------------------+------------------------------------------------------+

Frame pulse
~~~~~~~~~~~


``frame_pulse`` is sampled on ``core_clk`` and must be high for one cycle per
pulse. A sampled pulse counts in ``FRAME_COUNT`` and loads every link's
``FRAME_PRESET`` into its frame counters, and the tick for the preset word
follows at once. Without a pulse the counters wrap at the frame length.

--------------
Link partition
--------------


``rp3a_link`` runs on ``core_clk`` alone and has the parameter ``SLOT_RULES``
(8 to 36, set to 36). Every signal port except ``core_clk``, ``core_rst_n`` and
the scan ports is registered inside next to its pin. All pins lie on the east
edge, starting from the port corner, north-east in the partition's own frame
(specification, section 5.4). The north
edge of the western partitions faces the 40 um channel, which the top's
west-edge signals fill, so no pin stands there. From the corner come the
clock, reset and enable pins, the lane words (``rx_*`` and ``tx_*``), the scan
ports, the frame timing (``ft_*``), the register bus (``reg_*``), the egress
and ingress words and ``queue_almost_full``. The lane words stand near the
corner so that they lie nearest the PHY in the northern partitions too.

+-----------------------+------+--------+--------------+---------+---------------------------------+
| Port                  | Dir  | Width  | Clock        | Edge    | Description                     |
+=======================+======+========+==============+=========+=================================+
| ``core_clk``          | in   | 1      |              | east    | Ungated clock, the root clock   |
|                       |      |        |              |         | gate sits at this pin           |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``core_rst_n``        | in   | 1      | async        | east    | Reset from the top's            |
|                       |      |        |              |         | synchronizer, asserted          |
|                       |      |        |              |         | asynchronously and released     |
|                       |      |        |              |         | synchronously                   |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``link_enable``       | in   | 1      | ``core_clk`` | east    | Bit n of ``LINK_CTRL``,         |
|                       |      |        |              |         | registered again inside on the  |
|                       |      |        |              |         | ungated clock                   |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``link_running``      | out  | 1      | ``core_clk`` | east    | Restart done and link enabled   |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``rx_data``           | in   | 32     | ``core_clk`` | east    | Lane word from the receive      |
|                       |      |        |              |         | crossing FIFO                   |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``rx_k``              | in   | 4      | ``core_clk`` | east    | K flags of ``rx_data``          |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``rx_valid``          | in   | 1      | ``core_clk`` | east    | One lane word                   |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``tx_data``           | out  | 32     | ``core_clk`` | east    | Lane word to the transmit       |
|                       |      |        |              |         | crossing FIFO                   |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``tx_k``              | out  | 4      | ``core_clk`` | east    | K flags of ``tx_data``          |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``tx_valid``          | out  | 1      | ``core_clk`` | east    | One word per ``ft_tick`` while  |
|                       |      |        |              |         | running, from the first frame   |
|                       |      |        |              |         | start after ``link_running``    |
|                       |      |        |              |         | rises                           |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``ft_tick``           | in   | 1      | ``core_clk`` | east    | Word tick at the link's rate    |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``ft_word``           | in   | 7      | ``core_clk`` | east    | Word in group (0 to 99) of the  |
|                       |      |        |              |         | word this tick is for           |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``ft_group``          | in   | 13     | ``core_clk`` | east    | Group in master frame (0 to     |
|                       |      |        |              |         | 1,920 x rate - 1)               |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``ft_frame_start``    | in   | 1      | ``core_clk`` | east    | With the tick of word 0 of      |
|                       |      |        |              |         | group 0                         |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``ft_group_last``     | in   | 1      | ``core_clk`` | east    | With ``ft_group``, high when    |
|                       |      |        |              |         | the group is the last of the    |
|                       |      |        |              |         | frame                           |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``ft_group_load``     | in   | 13     | ``core_clk`` | east    | Group of the first word 0 after |
|                       |      |        |              |         | a load of the link's preset     |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``egress_data``       | out  | 160    | ``core_clk`` | east    | Received message as crossbar    |
|                       |      |        |              |         | word, field = destination mask  |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``egress_valid``      | out  | 1      | ``core_clk`` | east    | Message valid, never stalled. A |
|                       |      |        |              |         | message, its counts and a       |
|                       |      |        |              |         | change of ``STATUS`` follow the |
|                       |      |        |              |         | lane word after its last byte   |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``ingress_data``      | in   | 160    | ``core_clk`` | east    | Crossbar delivery, field =      |
|                       |      |        |              |         | one-hot source, written to      |
|                       |      |        |              |         | class queue                     |
|                       |      |        |              |         | ``ingress_data[154:152]``       |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``ingress_valid``     | in   | 1      | ``core_clk`` | east    | Delivery valid                  |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``queue_almost_full`` | out  | 8      | ``core_clk`` | east    | Bit c high while class c holds  |
|                       |      |        |              |         | 24 or more entries              |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``reg_valid``         | in   | 1      | ``core_clk`` | east    | Register access request, held   |
|                       |      |        |              |         | until ``reg_ready``             |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``reg_write``         | in   | 1      | ``core_clk`` | east    | 1 for a write                   |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``reg_addr``          | in   | 10     | ``core_clk`` | east    | Word address, byte address bits |
|                       |      |        |              |         | [11:2] in the link window       |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``reg_wdata``         | in   | 32     | ``core_clk`` | east    | Write data                      |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``reg_ready``         | out  | 1      | ``core_clk`` | east    | One-cycle pulse that completes  |
|                       |      |        |              |         | the access                      |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``reg_rdata``         | out  | 32     | ``core_clk`` | east    | Read data, valid with           |
|                       |      |        |              |         | ``reg_ready``                   |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``reg_error``         | out  | 1      | ``core_clk`` | east    | With ``reg_ready``, unmapped    |
|                       |      |        |              |         | address                         |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``scan_en``           | in   | 1      |              | east    | Scan shift                      |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``scan_in``           | in   | 8      | ``core_clk`` | east    | Chain inputs                    |
|                       |      |        | (shift)      |         |                                 |
+-----------------------+------+--------+--------------+---------+---------------------------------+
| ``scan_out``          | out  | 8      | ``core_clk`` | east    | Chain outputs, tied low in RTL  |
|                       |      |        | (shift)      |         | until stitching                 |
+-----------------------+------+--------+--------------+---------+---------------------------------+


The request signals ``reg_write``, ``reg_addr`` and ``reg_wdata`` are held
with ``reg_valid`` until ``reg_ready``. The partition answers each access with
one ``reg_ready`` pulse. The enable, disable and idle sequences seen at these
ports are given in the specification (section 9).

-------------
PHY black box
-------------


``serdes_phy`` (instance ``u_phy``) is a black box of 750 x 600 um with a 30 um
keep-out ring. Its parallel pins are on the north edge, lanes 0 and 1 on the
west half, lanes 2 and 3 on the east half and ``word_clk`` in the middle. Its
pins are listed below.

+--------------------+------+--------+--------------+---------+---------------------------------+
| Pin                | Dir  | Width  | Clock        | Edge    | Description                     |
+====================+======+========+==============+=========+=================================+
| ``word_clk``       | out  | 1      |              | north   | 76.8 MHz word clock, source of  |
|                    |      |        |              |         | ``phy_clk``                     |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``rx_data``        | out  | 128    | ``word_clk`` | north   | Lane n in [32n+31:32n], valid   |
|                    |      |        |              |         | 0.8 to 2.5 ns after the rising  |
|                    |      |        |              |         | edge                            |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``rx_k``           | out  | 16     | ``word_clk`` | north   | Lane n in [4n+3:4n], bit i set  |
|                    |      |        |              |         | when byte i is a K character    |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``rx_valid``       | out  | 4      | ``word_clk`` | north   | Per lane, a word is present     |
|                    |      |        |              |         | this cycle (4x every cycle, 2x  |
|                    |      |        |              |         | every second, 1x every fourth)  |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``rx_sync``        | out  | 4      | ``word_clk`` | north   | Per lane, symbol lock           |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``tx_data``        | in   | 128    | ``word_clk`` | north   | Lane n in [32n+31:32n], set up  |
|                    |      |        |              |         | 1.5 ns before the rising edge   |
|                    |      |        |              |         | and held 0.5 ns                 |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``tx_k``           | in   | 16     | ``word_clk`` | north   | K flags of ``tx_data``, timed   |
|                    |      |        |              |         | like it                         |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``tx_load``        | out  | 4      | ``word_clk`` | north   | Per lane, the PHY takes         |
|                    |      |        |              |         | ``tx_data`` and ``tx_k`` at     |
|                    |      |        |              |         | this edge, with the cadence of  |
|                    |      |        |              |         | ``rx_valid``, valid 0.8 to 2.5  |
|                    |      |        |              |         | ns after the edge               |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``rate``           | in   | 8      | ``word_clk`` | north   | Lane n in [2n+1:2n], 00 1x, 01  |
|                    |      |        |              |         | 2x, 10 4x, 11 as 1x, timed like |
|                    |      |        |              |         | ``tx_data``                     |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``power_down``     | in   | 4      | ``word_clk`` | north   | 1 powers lane n down            |
|                    |      |        |              |         | (``rx_valid``, ``rx_sync`` and  |
|                    |      |        |              |         | ``tx_load`` low), timed like    |
|                    |      |        |              |         | ``tx_data``                     |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``rxp``, ``rxn``   | in   | 4      | analog       | south   | Serial receive, TopMetal2       |
+--------------------+------+--------+--------------+---------+---------------------------------+
| ``txp``, ``txn``   | out  | 4      | analog       | south   | Serial transmit, TopMetal2      |
+--------------------+------+--------+--------------+---------+---------------------------------+


The supplies appear in the abstract view only. VDD and VSS are TopMetal1 pins
joined to the core grid and draw 40 mA. AVDD and AVSS are TopMetal2 pins on the
south edge. The simulation model (``views/serdes_phy_model.sv``) begins with
the package ``serdes_phy_pkg``, which holds per lane a queue of receive words
for the model to present and a queue of the words the PHY took on
``tx_load``, and the model's word-clock period. The testbench imports this
package to drive and observe the lanes.

-------
Formats
-------

Lane words
~~~~~~~~~~


A lane word is 32 data bits with 4 K flags. Byte 0 is bits [7:0] and is the
first byte on the line, and K flag bit i belongs to byte i. A message group is
100 words. Word 0 of a group is {message 0 byte 2, byte 1, byte 0, K28.5} with
K flags 4'b0001, and K28.7 replaces K28.5 in group 0 of a master frame.
Message m occupies bytes 1 + 19m to 19 + 19m of the group, and message byte j
is sent as byte 1 + 19m + j.

Message
~~~~~~~


A message is 19 bytes (152 bits, ``msg[151:0]``). Message byte j is
``msg[151-8j -: 8]``. The fields are listed below.

+--------------+--------------+------------------------------------------------------+
| Bits         | Field        | Description                                          |
+==============+==============+======================================================+
| [151:139]    | Address      | 13 bits. The node field is address[12:5], which is   |
|              |              | ``msg[151:144]``, or byte 0                          |
+--------------+--------------+------------------------------------------------------+
| [138:134]    | Type         | 5 bits. 5'b11111 is the empty message                |
+--------------+--------------+------------------------------------------------------+
| [133:128]    | Timestamp    | 6 bits                                               |
+--------------+--------------+------------------------------------------------------+
| [127:0]      | Payload      | 16 bytes                                             |
+--------------+--------------+------------------------------------------------------+


An empty message sent by the framer is all zero except for its type.

Crossbar word
~~~~~~~~~~~~~


A crossbar word is 160 bits, {field[4:0], class[2:0], msg[151:0]}, with the
fields below. Queue entries hold the outgoing form.

+--------------+--------------+------------------------------------------------------+
| Bits         | Field        | Description                                          |
+==============+==============+======================================================+
| [159:155]    | Field        | Into the crossbar (``egress_data``, ``bb_in_data``)  |
|              |              | the destination mask, bit n for link n (0 to 3) and  |
|              |              | bit 4 for the baseband. Out of the crossbar          |
|              |              | (``ingress_data``, queue entries, ``bb_out_data``)   |
|              |              | the one-hot source port in the same bit order        |
+--------------+--------------+------------------------------------------------------+
| [154:152]    | Class        | Traffic class, unchanged by the crossbar             |
+--------------+--------------+------------------------------------------------------+
| [151:0]      | Message      | As in section 4.2                                    |
+--------------+--------------+------------------------------------------------------+


A queue entry lies at memory address class x 32 + slot, and memory k of the
five holds bits [32k+31:32k].

Route entry
~~~~~~~~~~~


A route entry is 16 bits, indexed by the node field. Its fields are listed
below. A message whose entry is invalid or whose mask is zero is dropped and
counted in ``ROUTE_MISS``.

+--------------+--------------+------------------------------------------------------+
| Bits         | Field        | Description                                          |
+==============+==============+======================================================+
| [4:0]        | Mask         | Destination mask, as the crossbar word's field       |
+--------------+--------------+------------------------------------------------------+
| [7:5]        | Class        | Traffic class                                        |
+--------------+--------------+------------------------------------------------------+
| [14:8]       |              | Zero                                                 |
+--------------+--------------+------------------------------------------------------+
| [15]         | Valid        | 1 for a valid entry                                  |
+--------------+--------------+------------------------------------------------------+

---------
Registers
---------


The AXI byte address is 16 bits. The top's registers lie at 0x0000 to 0x0FFF
and link n's at 0x1000 x (n + 1) to 0x1000 x (n + 1) + 0x0FFF, for n = 0 to 3.
Every other address is unmapped. Every register is 32 bits wide, reads 0 in the
bits outside its fields and ignores writes to them. Counters are 32 bits and
wrap. The access types are listed below.

+------------+--------------------------------------------------------------------+
| Access     | Meaning                                                            |
+============+====================================================================+
| RO         | Read only, a write has no effect                                   |
+------------+--------------------------------------------------------------------+
| RW         | Read and write                                                     |
+------------+--------------------------------------------------------------------+
| RC         | Read only, any write clears it whatever the data                   |
+------------+--------------------------------------------------------------------+
| RW1C       | A 1 written to a bit clears it                                     |
+------------+--------------------------------------------------------------------+

Top registers
~~~~~~~~~~~~~


The top's registers are listed below. Offsets are from 0x0000. Offsets not
listed are unmapped.

+------------+----------------------+--------+--------------+--------------------------------+
| Offset     | Name                 | Access | Reset        | Fields                         |
+============+======================+========+==============+================================+
| 0x000      | ``ID``               | RO     | 0x52503341   | Block identifier               |
+------------+----------------------+--------+--------------+--------------------------------+
| 0x004      | ``LINK_CTRL``        | RW     | 0x00000F00   | [3:0] link n enable, [11:8]    |
|            |                      |        |              | lane n power-down              |
+------------+----------------------+--------+--------------+--------------------------------+
| 0x008      | ``LINK_RATE``        | RW     | 0x00000000   | [2n+1:2n] link n rate, 00 1x,  |
|            |                      |        |              | 01 2x, 10 4x, 11 as 1x         |
+------------+----------------------+--------+--------------+--------------------------------+
| 0x00C      | ``LINK_STATUS``      | RO     | 0x00000000   | [3:0] ``link_running`` of link |
|            |                      |        |              | n, [11:8] ``rx_sync`` of lane  |
|            |                      |        |              | n                              |
+------------+----------------------+--------+--------------+--------------------------------+
| 0x010 + 4n | ``FRAME_PRESET`` n   | RW     | 0x00000000   | [6:0] word, [28:16] group,     |
|            |                      |        |              | loaded into link n's counters  |
|            |                      |        |              | at each sampled frame pulse    |
+------------+----------------------+--------+--------------+--------------------------------+
| 0x020      | ``FRAME_COUNT``      | RO     | 0x00000000   | Sampled frame pulses           |
+------------+----------------------+--------+--------------+--------------------------------+
| 0x030 + 4p | ``XBAR_DROP`` p      | RC     | 0x00000000   | Copies dropped at crossbar     |
|            |                      |        |              | input p (link p, or 4 for the  |
|            |                      |        |              | baseband), for a disabled link |
|            |                      |        |              | or a full baseband output FIFO |
+------------+----------------------+--------+--------------+--------------------------------+
| 0x050      | ``TX_FIFO_STATUS``   | RW1C   | 0x00000000   | Transmit crossing FIFO of lane |
|            |                      |        |              | n: [n] overflow, [4+n]         |
|            |                      |        |              | underflow while link n runs    |
+------------+----------------------+--------+--------------+--------------------------------+
| 0x054      | ``RX_FIFO_STATUS``   | RW1C   | 0x00000000   | Receive crossing FIFO of lane  |
|            |                      |        |              | n: [n] overflow (a word lost   |
|            |                      |        |              | on full) while link n runs     |
+------------+----------------------+--------+--------------+--------------------------------+
| 0x060 + 4n | ``FRAME_LATENCY`` n  | RO     | 0x00000000   | Core cycles from the edge that |
|            |                      |        |              | samples the latest frame pulse |
|            |                      |        |              | at the port to the edge that   |
|            |                      |        |              | writes link n's frame-start    |
|            |                      |        |              | word into its transmit         |
|            |                      |        |              | crossing FIFO, 0 until         |
|            |                      |        |              | measured                       |
+------------+----------------------+--------+--------------+--------------------------------+
| 0x070      | ``XBAR_LATENCY_MAX`` | RC     | 0x00000000   | Largest crossbar latency of a  |
|            |                      |        |              | link-input copy, in core       |
|            |                      |        |              | cycles                         |
+------------+----------------------+--------+--------------+--------------------------------+


The two latency registers are defined in the specification (section 3.3).

Link registers
~~~~~~~~~~~~~~


Each link's registers are listed below. Offsets are from 0x1000 x (n + 1).
Rules at r = ``SLOT_RULES`` or above are unmapped, and so is any offset not
listed. A link's counters keep their values across its restart and can be read
while it is disabled.

+------------+--------------------+--------+--------------+--------------------------------+
| Offset     | Name               | Access | Reset        | Fields                         |
+============+====================+========+==============+================================+
| 0x000      | ``STATUS``         | RO     | 0x00000000   | [0] group sync, [1] frame      |
|            |                    |        |              | sync, [2] route sweep done,    |
|            |                    |        |              | [3] running                    |
+------------+--------------------+--------+--------------+--------------------------------+
| 0x010      | ``RX_MESSAGES``    | RC     | 0x00000000   | Messages passed to the         |
|            |                    |        |              | crossbar                       |
+------------+--------------------+--------+--------------+--------------------------------+
| 0x014      | ``RX_EMPTY``       | RC     | 0x00000000   | Empty messages dropped         |
+------------+--------------------+--------+--------------+--------------------------------+
| 0x018      | ``ROUTE_MISS``     | RC     | 0x00000000   | Messages dropped for an        |
|            |                    |        |              | invalid entry or a zero mask   |
+------------+--------------------+--------+--------------+--------------------------------+
| 0x01C      | ``SYNC_ERRORS``    | RC     | 0x00000000   | Missing idle bytes, losses of  |
|            |                    |        |              | group sync and code errors     |
+------------+--------------------+--------+--------------+--------------------------------+
| 0x020      | ``TX_MESSAGES``    | RC     | 0x00000000   | Non-empty messages sent        |
+------------+--------------------+--------+--------------+--------------------------------+
| 0x024      | ``TX_EMPTY``       | RC     | 0x00000000   | Empty messages sent            |
+------------+--------------------+--------+--------------+--------------------------------+
| 0x040 + 4c | ``QUEUE_DROP`` c   | RC     | 0x00000000   | Link messages dropped at the   |
|            |                    |        |              | link limit, class c            |
+------------+--------------------+--------+--------------+--------------------------------+
| 0x060 + 4c | ``QUEUE_LEVEL`` c  | RO     | 0x00000000   | Entries in class queue c (0 to |
|            |                    |        |              | 32)                            |
+------------+--------------------+--------+--------------+--------------------------------+
| 0x100 + 8r | ``RULE`` r word 0  | RW     | 0x00000000   | [0] enable, [3:1] class, [8:4] |
|            |                    |        |              | first slot, [13:9] last slot   |
+------------+--------------------+--------+--------------+--------------------------------+
| 0x104 + 8r | ``RULE`` r word 1  | RW     | 0x00000000   | [12:0] group mask, [28:16]     |
|            |                    |        |              | group match                    |
+------------+--------------------+--------+--------------+--------------------------------+
| 0x800 + 4e | ``ROUTE`` e        | RW     | 0 after the  | [4:0] mask, [7:5] class, [15]  |
|            |                    |        | sweep        | valid, for node field e (0 to  |
|            |                    |        |              | 255)                           |
+------------+--------------------+--------+--------------+--------------------------------+


Rule r matches slot m of group g when it is enabled, first <= m <= last and
(g AND group mask) = group match. The lowest-numbered matching rule gives the
slot's class.

An entry leaves ``QUEUE_LEVEL``, the almost-full level and the link limit, and
its slot is counted in ``TX_MESSAGES`` or ``TX_EMPTY``, when the word that
holds the slot's first byte is sent.

-------------------
Concurrent requests
-------------------


The outcome of every case in which requests meet on one address or resource
is given below.

+------------------------------------+--------------------------------------------+
| Case                               | Outcome                                    |
+====================================+============================================+
| Several inputs request one         | Round robin per output, starting after the |
| crossbar output in one cycle       | input granted last                         |
+------------------------------------+--------------------------------------------+
| Multicast message                  | Held at its input until every output in    |
|                                    | its mask has taken it. The outputs may     |
|                                    | take it in different cycles                |
+------------------------------------+--------------------------------------------+
| Copy for a link whose enable bit   | Removed from the mask and counted in       |
| or ``link_running`` is low         | ``XBAR_DROP`` of its input, also when      |
|                                    | already waiting at the input. The link's   |
|                                    | almost-full flags are ignored until its    |
|                                    | first frame start after the restart        |
+------------------------------------+--------------------------------------------+
| Link message at a class queue      | Dropped and counted in ``QUEUE_DROP`` of   |
| holding 16 or more entries         | its class                                  |
+------------------------------------+--------------------------------------------+
| Baseband head for a class queue    | Waits at the input and is never dropped,   |
| holding 24 or more entries         | unless the link has not sent since         |
|                                    | ``link_running`` rose. That copy is then   |
|                                    | removed and counted in ``XBAR_DROP`` of    |
|                                    | the baseband input                         |
+------------------------------------+--------------------------------------------+
| Link copy for the baseband while   | That copy is dropped and counted in        |
| the baseband output FIFO is full   | ``XBAR_DROP`` of its input                 |
+------------------------------------+--------------------------------------------+
| Baseband head for the baseband     | Waits at the input                         |
| while the baseband output FIFO is  |                                            |
| full                               |                                            |
+------------------------------------+--------------------------------------------+
| Baseband message with an empty     | Taken and discarded, no counter changes    |
| mask                               |                                            |
+------------------------------------+--------------------------------------------+
| Crossbar write and framer read of  | Both take effect and the fill is unchanged |
| one class queue in one cycle       |                                            |
+------------------------------------+--------------------------------------------+
| Both ports of a queue memory on    | Does not occur. An entry is never read in  |
| one address                        | its write cycle, and the prefetch reads it |
|                                    | from the next cycle on                     |
+------------------------------------+--------------------------------------------+
| Route lookup and route-table       | The lookup goes first and the access waits |
| register access in one cycle       | at most one message time. A lookup in the  |
|                                    | cycle of a write to its entry reads the    |
|                                    | old entry                                  |
+------------------------------------+--------------------------------------------+
| Route-table register access during | Waits until the sweep ends, 256 core       |
| the route sweep                    | cycles after the core reset is released    |
+------------------------------------+--------------------------------------------+
| Slot rule written while the framer | The slot follows the old or the new rule   |
| decides a slot                     |                                            |
+------------------------------------+--------------------------------------------+
| Write that clears a counter, or    | The write wins and the update is lost      |
| ``XBAR_LATENCY_MAX``, in the cycle |                                            |
| of a hardware update               |                                            |
+------------------------------------+--------------------------------------------+
| RW1C write that clears a           | The set wins and the flag stays 1          |
| ``TX_FIFO_STATUS`` or              |                                            |
| ``RX_FIFO_STATUS`` flag in the     |                                            |
| cycle the hardware sets it         |                                            |
+------------------------------------+--------------------------------------------+
| AXI write (address and data valid) | The write goes first. A write address      |
| and read offered in one cycle      | without data does not hold off a read      |
+------------------------------------+--------------------------------------------+
| ``FRAME_PRESET`` write close to a  | Free. The new preset applies at that pulse |
| frame pulse                        | or the next. A write that takes effect     |
|                                    | after word 95 of the group before the load |
|                                    | leaves the first slot 0 after the load     |
|                                    | free between the class of its own group    |
|                                    | and that of the group the count would have |
|                                    | reached                                    |
+------------------------------------+--------------------------------------------+
| Frame pulse in the cycle the frame | The pulse wins and the counters load the   |
| counters wrap                      | preset                                     |
+------------------------------------+--------------------------------------------+
| ``LINK_CTRL`` or ``LINK_RATE``     | The new word waits for the returned        |
| write while a lane-control word is | toggle. The PHY sees the old word, then    |
| crossing                           | the new one                                |
+------------------------------------+--------------------------------------------+
| Link enable bit set again during   | The restart starts when the drain ends     |
| the drain                          |                                            |
+------------------------------------+--------------------------------------------+
| Overlapping slot rules             | The lowest-numbered enabled rule wins      |
+------------------------------------+--------------------------------------------+
