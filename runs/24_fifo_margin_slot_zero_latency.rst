Transmit FIFO margin, slot 0 after a preset load, latencies at their strobes
===========================================================================

Cause
-----

The 8-word transmit crossing FIFO started at a level of 4 words. At 4x its
level ran between 4 and 8 words, and the write side saw it up to two words
high, so a write could find it full. The bench only noted a full FIFO at 4x,
and the workload cleared the flags at the start of its window, so a flag
raised while a link started went unseen. The bench's window for the frame
start at the PHY (10 word times and 6 core cycles after ``FRAME_LATENCY``) was
not derived from the start level.

After a preset load to a group other than 0 or the group that the count
reached, the framer sent the first slot 0 with the class of the rule for the
counted group. No test loaded a preset while the slot rules depended on the
group.

Both latency monitors added fixed offsets to inner registers, so a register
added before the pulse port register or after the crossbar grant did not move
``FRAME_LATENCY`` or ``XBAR_LATENCY_MAX``.

Fix
---

The RTL changes are recorded in the specification's RTL freeze section. The
testbench was changed as follows.

* FIFO flags: ``TX_FIFO_STATUS`` and ``RX_FIFO_STATUS`` are read and cleared at
  the end of every phase, at each link enable and before each disable. Any
  flag of a running link fails the run at every rate. A running link is one
  from the read after its restart until its disable, and a disabled link may
  underflow. A link whose rate is changed in traffic is left out until its
  frame restarts, since the rate is only defined for a disabled link. The
  note for a full FIFO at 4x is gone.
* Frame-start window: the PHY must take the frame-start word between
  S T + 2 P - 1 cycle and (S + 1) T + 2 P + 1 cycle after ``FRAME_LATENCY``,
  with the start level S, the word time T and the ``phy_clk`` period P, as
  the specification's Crossing FIFOs section derives it.
* Clock knobs: ``+word_phase_ns`` sets the word clock's phase and
  ``+word_ppm`` its frequency offset. The specification allows no offset.
* ``fifo_margin`` run: all links at 4x with every slot filled, four starts,
  each with the pulses moved by one more core cycle.
* Slot 0 after a preset load: rule 0 gives slot 0 of group 5 class 2 and rule
  1 every other slot 0 class 1, the presets load word 0 of group 5 at every
  pulse, and every slot 0 is checked against its rule. It runs at the end of
  ``frames`` and alone as ``slot_zero``, at 4x, 2x and 1x. The transmit
  monitor numbers the group after a preset load from the preset.
* Latencies: ``FRAME_LATENCY`` and ``XBAR_LATENCY_MAX`` are now measured at
  their strobes, and the FIGURE lines come from them. The partition's fixed
  segments (deframer output register to ``egress_valid``, one cycle, and
  ``ingress_valid`` to the queue write strobe, one cycle) are concurrent
  assertions in ``tests/latency/segment_checks.sv``, bound into
  ``rp3a_link``. The sign-off bench may not reach inside the design, so they
  run in a build of their own (``tests/latency/run_segments.sh``).
  ``tests/latency/make_mutants.py`` writes the mutant copies, each adding one
  register stage.

FIFO margin
-----------

On the earlier RTL, ``fifo_margin`` at 0 ppm raised no overflow over 16 word
clock phases (0 to 6.25 ns in steps of 0.417 ns) and four starts each. Only the
underflow of each lane after its disable was seen, which the rule allows.
``frames`` failed the rule at 4x with seeds 2 and 3, after its early and late
pulses:

::

   261882.760 ns: pulses restored: TX_FIFO_STATUS 09, RX_FIFO_STATUS 0, running links 1111
   BENCH ERROR 261882.760 ns: pulses restored: TX_FIFO_STATUS reads 09, overflow 1001 and underflow 0000 on running links

At -300 ppm, outside the specification, all four lanes overflowed, and the
lanes lost words up to the next frame-start word:

::

   122782.472 ns: start 0, pulses moved 1 cycles: delivered 1179/1188/1185/1181/4716, missing required 144 optional 0 forbidden 0, counted 0 (crossbar 0, queues 0)
   126876.010 ns: start 0, pulses moved 1 cycles: TX_FIFO_STATUS 0f, RX_FIFO_STATUS 0, running links 1111

At +100, -100 and +300 ppm no flag rose within the run. With the 16-word FIFO
no flag rose at any of the 16 phases, nor at -300 ppm.

The earlier RTL has no ``RX_FIFO_STATUS``. Every run on it therefore failed
once on that read (``RX_FIFO_STATUS read answered 10``), which the table
below leaves out.

Results
-------

The runs below used the bench with the segment checks, seed 1 (the seed of
the sign-off runs) unless stated.

.. list-table::
   :header-rows: 1

   * - Run
     - Earlier RTL (57ef3d9)
     - Changed RTL (6717dc9)
   * - 12 bench runs, seed 1
     - pass, except ``enable`` (a baseband copy to link 1 arrived though its
       link was marked disabled when it was sent) and ``frames`` (slot 0)
     - pass
   * - 12 bench runs, seeds 2 and 3
     - ``frames`` fails the flag rule (overflow on links 0 and 3) and slot 0,
       seed 3 also the preset-word-50 frame start
     - pass, except ``frames`` seed 3: the frame start after a pulse with
       preset word 50 came 474.3 cycles after it, expected 453.0
   * - ``slot_zero``, seeds 1 to 3
     - fail: ``link 2 slot 0 of group 5 carried class 1 while class 7 held
       entries``
     - pass
   * - ``fifo_margin``, 16 phases, 0 ppm
     - no overflow, underflow after disable only
     - no flag
   * - ``fifo_margin``, -300 ppm
     - overflow on all lanes, 144 and 69 copies lost
     - no flag
   * - ``FRAME_LATENCY``, frame start at the PHY
     - 10 cycles, 22.0 cycles at 4x
     - 10 cycles, 27.2 at 4x, 40.9 at 2x, 62.4 at 1x (seed 3)

The frame-start window fails on the earlier RTL when it is given the new start
level of 6: ``link 0 frame start reached the PHY 22.0 cycles after the pulse,
FRAME_LATENCY says 10 and the start level 14.62 to 18.58 more``.

Latency mutants
---------------

Each mutant adds one register stage to the changed RTL. The bench runs are
those of the sign-off bench, without the segment checks.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Stage
     - Bench runs
     - Segment checks
   * - ``frame``
     - ``frame_pulse`` port to the spine
     - fail: ``FRAME_LATENCY 0 reads 11 cycles, the stage count gives 10``
       (``workload``, ``frames``), FIGURE frame_latency_cycles 11
     - hold
   * - ``crossbar``
     - crossbar output register to the ingress register
     - fail: ``register 0070 reads 00000008, expected 00000007``
       (``multicast``); ``workload`` passes, FIGURE crossbar_latency_cycles 8
     - hold
   * - ``partition``
     - ingress port to the class queues
     - pass (``workload``, ``multicast``, ``frames``, ``overflow``)
     - fail: ``no queue write or link-limit drop in the cycle after
       ingress_valid at the partition port``
   * - ``egress``
     - deframer to the egress port
     - pass (``workload``, ``multicast``, ``frames``, ``overflow``)
     - fail: ``partition egress_valid not high one cycle after the deframer
       output register``

Open items
----------

* A stage inside the partition is seen only by the segment checks, which the
  sign-off bench cannot hold. The monitors see the top's share only, as the
  specification states.
* The workload bounds ``XBAR_LATENCY_MAX`` from below only, since it runs
  with contention. The crossbar mutant is caught by the uncontended copies of
  ``multicast``.
* ``frames`` with seed 3 fails on both RTLs: the frame start after a pulse
  with preset word 50 on link 2 (1x) comes 2.7 word times later than the
  aligned frame start predicts. Earlier early and late pulses move the tick
  phase, and each can raise the FIFO level by one word, which the
  specification allows for once. It stays in as a listed miss.
* ``enable`` with seed 1 on the earlier RTL failed once on a baseband copy to
  a link that was being disabled. It did not recur on the changed RTL or with
  seeds 2 and 3 on either RTL.
* The frame start window of a preset load after early or late pulses is taken
  two word times longer than the specification's, for the same reason.
