<!-- ===========================================================================
     README.md  Implementation repository of the RP3 message aggregator
     =========================================================================== -->

# KNIFEFISH-RP3A

KNIFEFISH-RP3A is an OBSAI RP3 message aggregator for IHP SG13G2 at 150 MHz.
It joins four RP3 links at 1x, 2x or 4x (768 Mbps each at 1x) and a 160-bit
valid/ready port to the baseband fabric through a 5x5 multicast crossbar. One
hardened link partition, `rp3a_link`, is placed four times around the top
level, `rp3a_top`, which holds the crossbar, the frame-timing unit, the
AXI4-Lite register port, the baseband port, the PHY adapter and a black-box
quad SerDes PHY (`serdes_phy`, 750 x 600 um). The design contains 24 SRAMs.

![Routed top level](runs/rp3a_top_route.png)

The datasheet is `doc/specification.rst`, the port and register reference
`doc/interface.rst`, and the review table `doc/design_review.rst`.

## Status

The RTL is frozen at commit a2050d7 (specification, section on RTL freeze).
Four changes were made after freeze, each with its reason there: the
partition's root gate open in reset (b5d0418, run 23), and the 16-word
transmit FIFO with a receive overflow flag, the framer's first slot 0 after a
preset load and the latency monitors at their strobes (6717dc9, run 24). The
outline was set from the utilization targets in run 26 (die 7.705 mm2 against
the goal of at most 7.75 mm2). Both levels are routed to GDS from commit
574d4d4 (partition) and f1d0941 (top). Whole runs of the sign-off command
were started from commit 2d14584 (run 27). The top's run failed its
electrical check on three scan-out ports, whose long wires the flow had left
unrepaired, and its LVS asks for the partition's passing run first, so it was
stopped; the top was laid out again with the fix and not run again. The
partition's run had not ended when this status was written, with every
check that had ended passing. Neither level has a recorded `SIGNOFF PASS` at
the new outline yet. The last recorded passes are those of
run 23, on the earlier outline. The top's run leaves out the kit's extra DRC
rules, as a release of its size does; they stand open below. Every known miss
is listed in `signoff/pending`.

| Level | Synthesis | Layout | Whole sign-off run |
|---|---|---|---|
| `rp3a_link` | 18,255 cells | 1,100.16 x 1,092.42 um, 63.8% utilization, no global-route overflow before detailed routing, 0 router DRC (run 27) | started from 2d14584 (run 27); lock, design, size, structure, antenna, crossings, LVS, equivalence and placement passed, the rest had not ended |
| `rp3a_top` | 56,185 cells of its own logic | 3,165.12 x 2,434.32 um, 61.2% top-logic utilization, 7 tracks of global-route overflow before detailed routing, 0 router DRC (run 27) | run from 2d14584 stopped: electrical failed on three scan-out ports (fixed in f1d0941, layout rebuilt) and LVS needs the partition's passing run first; not run again |

## Targets against measured results

Figures are from run 27: the project's checks on the final layouts (partition
from commit 574d4d4, top from f1d0941) and the bench runs of the top's whole
run from commit 2d14584, which had ended.
Rows whose figure comes from a sign-off check that had not ended say so.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock at the slow corner | 150 MHz (6.667 ns) | +0.109 ns flat across both levels; sign-off's slack check had not ended (the partition's own slack check read +0.115 ns on the same layout in run 26, trial P9) |
| Hold, every mode and corner | 0 ns | +0.099 ns flat; sign-off's check had not ended (partition +0.097 ns, run 26, trial P9) |
| PHY receive and transmit pins | setup and hold met | receive hold +0.578 ns, transmit hold +0.970 ns, setup 2.94 ns or more, flat |
| Sustained throughput, four links at 4x | 9.31 cycles a message | 9.3006 |
| Frame-timing latency | 12 core cycles | 10 |
| Crossbar latency | 9 core cycles | 8 |
| Die | at most 7.75 mm2 (goal) | 7.705 mm2, 3,165.12 x 2,434.32 um, 1.300:1, PHY centred south |
| Partition utilization | 62% (+-2) | 63.8% of its area less the memories |
| Top-logic utilization | 60% (+-2) | 61.2% overall |
| Channels between partitions | 40 um | 39.9 um (west channel); wider gaps hold top logic |
| Global route | no overflow | partition none at any stage; top 1 track after placement, 6 at the floorplan stage, 7 before detailed routing |
| Scan chains | 1,000 registers | partition 8 chains, top 16 of at most 859, every chain flushed |
| Static IR drop | 1.0% (partition), 2.0% (top) | not yet measured at the new outline (sign-off's check had not ended) |
| Idle power | 15% of full load | 6.09% of the workload's standard-cell power |
| Control outputs after reset | none unknown | 12 of 12 known on the RTL and on the final netlists |
| DRC and LVS | no marker | partition LVS clean (run 27); DRC of both levels and the top's LVS had not ended |
| Coverage | 90% of lines and branches | had not ended |
| Mutants | 85% of 30, 70% of 20 | had not ended |
| Sign-off | SIGNOFF PASS | not yet recorded at the new outline; run 23 passed at both levels on the earlier outline |

Flat timing, the scan flush, idle power and the reset checks are the
project's own checks (`make flat-timing`, `make scan`, `make idle-power`,
`make reset-x`, `make reset-x-netlist`). A rebuild of both levels from a
clean tree of commit 574d4d4 at the default thread counts gave the same DEFs.
`make signoff` was not run from a clean checkout in run 27.

## Open items

Every miss that the project knows of stands in `signoff/pending` with its
figure. The main open items are listed below.

- The kit's extra DRC rules have not given a result on the top: they are
  left out of its whole run, as a release of over 10,000 cells leaves them
  out, and a drc-only run with them on the run-23 GDS was stopped by the
  command's time-out after 180 minutes without a result (run 23). They were
  not tried on the GDS of run 27. The partition's run includes them.
- The top keeps 1 track of global-route overflow after placement, 6 at the
  floorplan stage and 7 before detailed routing, in gcells that u_link2's
  south edge cuts beside its pin corner and at the west channel's mouth
  (runs 26 and 27). The router closes them with no violation.
- The partition's port budgets were derived for the first outline (routes of
  450 um); the routes of the new outline reach about 1,500 um, and some
  partition outputs enter top logic before a register. Flat timing passes
  every boundary path (runs/port_budgets.rst).
- The `frames` run with seed 3 fails on the frame start after a pulse with
  preset word 50 (474.3 cycles against 453.0), on the earlier and the changed
  RTL; sign-off runs seed 1 (run 24). Stages added inside the partition are
  caught by the segment assertions in `tests/latency/`, which the sign-off
  bench cannot hold, not by the sign-off bench.
- The DRC of the top notes that density was not checked, and treats the
  partition as a black box taken from its own passing run.
- The integration datasheet (`doc/integration.rst`) still gives the figures of
  runs 23 and 25; the hand-off views were built again on the layouts of run
  27 and read back with a largest difference of 26 ps (run 27).
- The partition is about 36% under its size estimate at the largest
  `SLOT_RULES`, and the top's own logic is about three times its estimate,
  with the same function (specification, section on sizes).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, mutants and coverage of both levels through the sign-off
command, synthesis, placement of the partition and then the top, the early
sign-off on each placed DEF, the equivalence check of each placed netlist,
the floorplan and placed checks, the clock trees, routing, ECO and GDS of
both levels, the check of the final layouts, the scan flush, flat timing,
the four-state reset check and the idle power check. It ends with a line
`N passed, N failed`. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels to GDS from a clean checkout, the project's checks and the whole sign-off run of each level |
| `make synth` | synthesis of both levels into `build/NAME/synth/` |
| `make place-link`, `make place-top` | floorplan to placement, a database and DEF per stage under `build/NAME/STAGE/` |
| `make gds-link`, `make gds-top` | scan stitching, clock trees, routing, ECO, GDS, SPEF and the partition's views |
| `make eq` | equivalence of each level's last netlist with its RTL |
| `make bench` | the testbench of both levels through the sign-off command |
| `make reset-x`, `make reset-x-netlist` | four-state simulation: no control output unknown after reset |
| `make scan` | scan shift flush of every chain of both routed levels |
| `make flat-timing` | flat timing of both levels with extracted parasitics |
| `make idle-power` | idle against full-load standard-cell power of the routed netlists |
| `make check-floorplan`, `make check-final` | utilization, keep-outs, pin sides, macro orientation, layers, gaps, chains, area per top unit |
| `make check-placed` | placed setup slack and overflow, each met or listed as open |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty and SPEF per corner, netlist and SDC of both levels, the top's budgets at its pins, PHY views and a manifest |
| `make handoff-readback` | the top's slow and fast views in a bare wrapper against flat timing, per port |

A stage runs again only when the content of its inputs changes. `build/` may
be a link to a cache folder; a clean checkout rebuilds everything from the
committed files. `make handoff` collects the views of both levels for chip
integration under `build/handoff/` with a manifest, and `make
handoff-readback` checks the top's views against flat timing. The
integration datasheet is `doc/integration.rst`.

## Required tools

- `signoff`, the sign-off command installed on the machine. It is the
  project's sign-off, and only its `SIGNOFF PASS` counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools, with
  their versions and the steps they run in `tools/README.rst`.
- OpenROAD (pictures), Verilator, KLayout, Python 3.11 and the IHP SG13G2 kit
  in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench and reference model of the message path |
| `tests/` | the project's own benches: four-state reset, scan flush, idle power |
| `views/` | PHY abstract, timing views and simulation model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pin, grid, scan, placement, clock-tree, routing and ECO scripts |
| `scripts/` | the project's layout checks, flat timing and idle power sessions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of both levels |
| `runs/` | table of runs, run records, sign-off record and layout pictures |
| `doc/` | specification, interface, review table and integration datasheet |
| `tools/` | tool-specific make includes and scripts |
