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

The picture shows the routed top of release 1.0 (commit b8233d1, run 30),
whose layout is the same as that of run 29.

The datasheet is `doc/specification.rst`, the port and register reference
`doc/interface.rst`, and the review table `doc/design_review.rst`.

## Status

The RTL is frozen at commit a2050d7 (specification, section on RTL freeze).
Five changes were made after freeze, each with its reason there: the
partition's root gate open in reset (b5d0418, run 23); the 16-word transmit
FIFO with a receive overflow flag, the framer's first slot 0 after a preset
load and the latency monitors at their strobes (6717dc9, run 24); and the
crossbar's drop of a baseband copy for a link that was inactive while the
message waited (f81954a, run 29). The outline was set from the utilization
targets in run 26: die 7.726 mm2 against the goal of at most 7.75 mm2. After
the crossbar change the floorplan closes the west channel's last 300 um to
cells (9757d50, run 29).

Release 1.0 is commit b8233d1. Both levels were laid out and judged by one
`make signoff SIGNOFF_ARGS=--release` call from a clean checkout of that
commit (run 30), which runs each level's whole sign-off run with the release
bars and compares its figures with `runs/signoff.csv`. Both levels have
`SIGNOFF PASS` with the release bars: the partition with 29 checks and the
top with 31. The layouts of run 30 are those of run 29 (the same DEF at both
levels, checked by sha256), and the recorded figures of run 29 at commit
0d536b3 were held within the record's tolerance.

Closed in release 1.0: the outline at the utilization targets, sign-off of
both levels, the project's checks on the final layouts, and the hand-off
views with their read-back and the integration notes. Open: the items
below, each miss also listed in `signoff/pending`.

| Level | Synthesis | Layout | Whole sign-off run |
|---|---|---|---|
| `rp3a_link` | 18,255 cells | 1,100.16 x 1,092.42 um, 63.6% utilization, no global-route overflow before detailed routing, 0 router DRC (run 29) | `SIGNOFF PASS` with the release bars from b8233d1 (run 30): 29 checks; the extra DRC rules included in the whole run of run 29 |
| `rp3a_top` | 56,070 cells of its own logic | 3,173.76 x 2,434.32 um, 58.9% top-logic utilization, no overflow in the final congestion report before detailed routing, 0 router DRC (run 29) | `SIGNOFF PASS` with the release bars from b8233d1 (run 30): 31 checks |

## Targets against measured results

Figures are from run 29, commit 0d536b3: one `make signoff` call in a clean
clone, with the project's checks on the final layouts and the whole sign-off
runs of both levels. The release run of run 30 (commit b8233d1) rebuilt the
same layouts and held every recorded figure; its mutant and verdict
figures are given where they differ.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock at the slow corner | 150 MHz (6.667 ns) | partition +0.040 ns, top +0.452 ns (sign-off); +0.050 ns flat across both levels |
| Hold, every mode and corner | 0 ns | partition +0.077 ns, top +0.100 ns (sign-off); +0.102 ns flat |
| PHY receive and transmit pins | setup and hold met | receive hold +0.423 ns, transmit hold +0.165 ns, setup 2.503 ns or more, flat |
| Sustained throughput, four links at 4x | 9.31 cycles a message | 9.3006 |
| Frame-timing latency | 12 core cycles | 10 |
| Crossbar latency | 9 core cycles | 8 |
| Die | at most 7.75 mm2 (goal) | 7.726 mm2, 3,173.76 x 2,434.32 um, 1.304:1, PHY centred south |
| Partition utilization | 62% (+-2) | 63.6% of its area less the memories |
| Top-logic utilization | 60% (+-2) | 58.9% overall |
| Channels between partitions | 40 um | 39.9 um (west channel); wider gaps hold top logic |
| Global route | no overflow | none in either level's final congestion report before detailed routing; the router's last overflow line reads 1 track at the top, and the floorplan-stage route of the top keeps 17 (listed) |
| Scan chains | 1,000 registers | partition 8 chains of at most 464, top 16 of at most 860, every chain flushed |
| Static IR drop | 1.0% (partition), 2.0% (top) | partition 0.121% VDD, 0.108% VSS; top 0.227% VDD, 0.235% VSS |
| Idle power | 15% of full load | 5.28% of the workload's standard-cell power |
| Control outputs after reset | none unknown | 12 of 12 known on the RTL and on the final netlists |
| DRC and LVS | no marker | partition: 862 rules with the extra ones, no marker; top: 590 rules without the extra ones, no marker; LVS clean at both |
| Coverage | 90% of lines and branches | partition 98.1% / 96.0%, top 97.9% / 96.5% |
| Mutants | 85% of 30, 70% of 20 | partition 93.3% / 80.0%; top 86.7% / 75.0% (run 30) |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS` at both levels with the release bars (run 30) |

Flat timing, the scan flush, idle power and the reset checks are the
project's own checks (`make flat-timing`, `make scan`, `make idle-power`,
`make reset-x`, `make reset-x-netlist`). The hand-off views of both levels
were built and read back in the same clone (`make handoff`,
`make handoff-readback`): the top's views agree with flat timing within 33 ps.
Both were built again at b8233d1 in run 30, with the same result.

## Open items

Every miss that the project knows of stands in `signoff/pending` with its
figure. The main open items are listed below.

- Surviving mutants. The `registers` run now catches the restart fault in
  group sync (mutant 0 of the top's draw), which brings the top to 26 of
  30 (86.7%, run 30).
  Top survivors 14, 15, 28 and 29 and control mutants 95, 96, 99, 100 and
  102 have no test that catches them: 29 and 102 were judged equivalent at
  the ports by reading, not proved, and 15, 28, 95, 99 and 100 change only
  timing or order that the specification leaves free; 14 and 96 were not
  read further (run 30). The partition keeps six survivors of its own
  (run 28), also without new tests.
- The kit's extra DRC rules are not signed off at the top. In a drc-only run
  with them (`make drc-extra-top`, patience 8, one job) on the GDS of 0d536b3
  the extra rules' deck ended after 8,820 s at 9.8 GB with 0 errors in its
  own log, and the well deck with none; the run was stopped before its
  front-end and back-end decks ended, so sign-off gave no verdict (run 29).
  The release run leaves them out at both levels, as a release of over
  10,000 cells does; the partition's whole run of run 29 included them and
  passed.
- The partition's port budgets were derived for the first outline; the top's
  share exceeds them at the four placements, and per-family budgets would
  cover them. Flat timing passes every boundary path (runs/port_budgets.rst,
  section 6).
- After placement the partition keeps 4 tracks of overflow and the top's
  router reports 3 in its last line; the top's floorplan-stage route keeps 17
  beside the corridor. Neither level has any in the final report before
  detailed routing.
- The `frames` run with seed 3 fails on the frame start after a pulse with
  preset word 50 (run 24). Sign-off runs each test at one seed; the `enable`
  fault of run 29 was found with other seeds.
- The DRC of the top notes that density was not checked, and treats the
  partition as a black box taken from its own passing run.
- The top's clock arrival at the budgets' reference register fell from 5.69
  to 3.31 ns (slow, mean) between runs 28 and 29; the cause has not been
  read.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, mutants and coverage of both levels through the sign-off
command, synthesis, placement of the partition and then the top, the early
sign-off on each placed DEF, the floorplan and placed checks, the clock
trees, routing, ECO and GDS of both levels, the equivalence proof of each
level's final netlist against its RTL, the check of the final layouts, the
scan flush, flat timing, the two four-state reset checks and the idle power
check. It ends with a line
`N passed, N failed`. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels to GDS from a clean checkout, the project's checks and the whole sign-off run of each level |
| `make synth` | synthesis of both levels into `build/NAME/synth/` |
| `make place-link`, `make place-top` | floorplan to placement, a database and DEF per stage under `build/NAME/STAGE/` |
| `make gds-link`, `make gds-top` | scan stitching, clock trees, routing, ECO, GDS, SPEF and the partition's views |
| `make eq` | equivalence proof of each level's final netlist (after scan, clock tree, repair and ECO) against its RTL |
| `make bench` | the testbench of both levels through the sign-off command |
| `make reset-x`, `make reset-x-netlist` | four-state simulation: no control output unknown after reset |
| `make reset-race` | four-state simulation: a reset of one side inside the edge that hands a register access over starts no mixed access and answers no mixed response |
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
