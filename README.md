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

The RTL is frozen at commit a2050d7 (specification, section on RTL freeze),
with one change after freeze at b5d0418 (the partition's root gate open in
reset, for the failing gate-level simulation of run 22). Both levels are
routed to GDS and signed off by whole runs of the sign-off command:
`SIGNOFF PASS rp3a_link: 28 passed` (commit 8abb85c) and `SIGNOFF PASS
rp3a_top: 30 passed` (commit 3b5f951), both in run 23. The top's run leaves
out the kit's extra DRC rules, as a release of its size does; they stand
open below. Every known miss is listed in `signoff/pending`.

| Level | Synthesis | Layout | Whole sign-off run |
|---|---|---|---|
| `rp3a_link` | 19,774 cells | routed, 1 track of overflow at global route, 0 router DRC (run 23) | SIGNOFF PASS, 28 checks passed (run 23) |
| `rp3a_top` | 49,701 cells of its own logic | routed, 7 tracks of overflow at global route, 0 router DRC (run 23) | SIGNOFF PASS, 30 checks passed, extra DRC rules left out (run 23) |

## Targets against measured results

Figures are from run 23: the whole sign-off runs from commits 8abb85c
(partition) and 3b5f951 (top), and the project's checks on the same layouts.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock at the slow corner | 150 MHz (6.667 ns) | setup +0.436 ns (partition), +0.301 ns (top, with the partition's views), +0.376 ns flat across both levels |
| Hold, every mode and corner | 0 ns | +0.056 ns (partition), +0.113 ns (top), +0.087 ns flat |
| PHY receive and transmit pins | setup and hold met | receive hold +0.353 ns, transmit hold +0.526 ns, setup 2.68 ns or more, flat |
| Sustained throughput, four links at 4x | 9.31 cycles a message | 9.3006 |
| Frame-timing latency | 12 core cycles | 10 |
| Crossbar latency | 9 core cycles | 8 |
| Partition size | about 28,500 cells | 19,774 cells at `SLOT_RULES` = 36 |
| Top's own logic | about 17,000 cells | 49,701 cells |
| Partition utilization | 62% | 49.9% of the free core |
| Top-logic utilization | 60% | 44.7% overall, 49.0% in the spine |
| Channels between partitions | 40 um | 39.9 um (west channel); wider gaps hold top logic |
| Outline | about 1.3:1, PHY centred south | 3,467.52 x 2,570.40 um, 8.913 mm2, 1.349:1 |
| Global route | no overflow | partition 1 track; top 3 after placement, 6 at the floorplan stage, 7 before detailed routing |
| Scan chains | 1,000 registers | partition 8 chains of at most 461, top 16 of at most 771, every chain flushed |
| Static IR drop | 1.0% (partition), 2.0% (top) | 0.084% VDD, 0.106% VSS (partition), 0.227% VDD, 0.235% VSS (top) |
| Idle power | 15% of full load | 6.38% of the workload's standard-cell power |
| Control outputs after reset | none unknown | 12 of 12 known (RTL); 11 of 12 on the final netlists |
| DRC and LVS | no marker | partition 862 rules, no marker, LVS clean; top 590 main rules, no marker, LVS clean, extra rules open |
| Coverage | 90% of lines and branches | 98.1% and 96.0% (partition), 98.1% and 96.8% (top) |
| Mutants | 85% of 30, 70% of 20 | partition 28 of 30 and 17 of 20, top 26 of 30 and 16 of 20 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at both levels |

Flat timing, the scan flush, idle power and the reset check are the
project's own checks (`make flat-timing`, `make scan`, `make idle-power`,
`make reset-x`). A clean clone of 3b5f951 rebuilt the same top DEF as these
runs (`make ci`: 20 passed, 0 failed).

## Open items

Every miss that the project knows of stands in `signoff/pending` with its
figure. The main open items are listed below.

- The kit's extra DRC rules have not given a result on the top: they are
  left out of its whole run, as a release of over 10,000 cells leaves them
  out, and a drc-only run with them on the same GDS was stopped by the
  command's time-out after 180 minutes without a result (run 23). The
  partition's run includes them with no marker.
- Global routing keeps a few tracks of overflow: the top 7 before detailed
  routing (in gcells that u_link3's edge cuts beside its pin corner and at
  the west channel's mouth), 3 after placement and 6 at the floorplan
  stage, and the partition 1. The router closes them with no violation.
- The four-state reset check on the final netlists finds `scan_out`
  unknown after reset, since each chain ends on a data register without a
  reset; the other 11 control outputs are known (`make reset-x-netlist`).
- The DRC of the top notes that density was not checked, and treats the
  partition as a black box taken from its own passing run.
- The partition is about 30% under its size estimate at the largest
  `SLOT_RULES`, and the top's own logic is about three times its estimate,
  with the same function (specification, section on sizes). The top's units
  take 86 to 103 um2 per register against the 64 um2 budgeted.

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
