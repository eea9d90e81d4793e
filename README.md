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
Both levels are routed to GDS and have each had a whole run of the sign-off
command. The partition is signed off (`SIGNOFF PASS`, run 14). The top is
not: its whole run (run 22) fails the gate-level simulation from a random
start, and its DRC deck's extra rules had not finished when this README was
written. Every known miss is listed in `signoff/pending`.

The table gives where each level stands. Figures are from the whole runs
named in the last column, made from commit 28e2aa5 (partition, run 14) and 91dfd33 (top, run 22).

| Level | Synthesis | Layout | Whole sign-off run |
|---|---|---|---|
| `rp3a_link` | 19,893 cells | routed, 0 overflow at global route, 0 router DRC (run 13) | SIGNOFF PASS, 28 checks passed (run 14) |
| `rp3a_top` | 49,890 cells of its own logic | routed, 175 tracks of overflow at global route, 0 router DRC (run 21) | gatesim fails from a random start (listed); every other check that reported passes; DRC still running (run 22) |

## Targets against measured results

The table gives each target of the specification with the measured figure
and the run that measured it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner | 150 MHz (6.667 ns) | setup +0.385 ns (partition), +0.009 ns (top, with the partition's views), +0.046 ns flat across both levels | 14, 22, flat timing |
| Hold, every mode and corner | 0 ns | +0.074 ns (partition), +0.118 ns (top), +0.098 ns flat | 14, 22, flat timing |
| PHY receive and transmit pins | setup and hold met | receive hold +0.289 ns, transmit hold +0.520 ns, setup 2.25 ns or more, flat | flat timing |
| Sustained throughput, four links at 4x | 9.31 cycles a message | 9.3006 | bench workload |
| Frame-timing latency | 12 core cycles | 10 | bench workload |
| Crossbar latency | 9 core cycles | 8 | bench workload |
| Partition size | about 28,500 cells | 19,893 cells at `SLOT_RULES` = 36 | synthesis |
| Top's own logic | about 17,000 cells | 49,890 cells (46,489 without buffers and ties) | synthesis |
| Partition utilization | 62% | 50.0% of the free core | 13 |
| Top-logic utilization | 60% | 44.7% overall, 49.5% in the spine | 21 |
| Channels between partitions | 40 um | 39.9 um (west channel); wider gaps hold top logic | 21 |
| Outline | about 1.3:1, PHY centred south | 3,467.52 x 2,570.40 um, 8.913 mm2, 1.349:1 | 21 |
| Global route | no overflow | partition 0 (1 at the floorplan stage); top 175 (73 at the floorplan stage) | 13, 21 |
| Scan chains | 1,000 registers | partition 8 chains of at most 461, top 16 of at most 771, every chain flushed | scan flush |
| Static IR drop | 1.0% (partition), 2.0% (top) | 0.079% VDD, 0.155% VSS (partition), 0.23% VDD, 0.23% VSS (top) | 14, 22 |
| Idle power | 15% of full load | 6.45% (12.5 mW against 193.9 mW, standard cells) | idle power |
| Control outputs after reset | none unknown | 12 of 12 known (RTL) | four-state reset check |
| DRC and LVS | no marker | 0 markers, LVS clean (partition), LVS clean, DRC main decks 0 markers, two extra-rule groups unfinished (top) | 14, 22 |
| Coverage | 90% of lines and branches | 98.1% of lines and 96.0% of branches (partition run), 3 of 3 items (top run) | 14, 22 |
| Mutants | 85% of 30, 70% of 20 | partition 28 of 30 and 17 of 20, top 26 of 30 and 16 of 20 | 14, 22 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (partition), not reached (top) | 14, 22 |

Flat timing, the scan flush, idle power and the reset check are the
project's own checks (`make flat-timing`, `make scan`, `make idle-power`,
`make reset-x`), run on the final layouts of runs 13 and 21.

## Open items

Every miss that the project knows of stands in `signoff/pending` with its
figure. The main open items are listed below.

- Global routing of the top ends with 175 tracks of overflow, and its
  placement with 142 (73 at the floorplan stage), at the corridor's mouths
  beside u_link2's and u_link3's pins. The router closes them with no
  violation, but the target of no overflow is not met. Pin spacing, placement
  density, blockages and layer adjustments were tried and not kept (run 21).
  The partition keeps 6 tracks after placement and 1 at the floorplan stage.
- The top's gate-level simulation fails from a random start: an AXI write
  to link 3's route table never completes, because the deframer's
  `lookup_valid` keeps its start value behind link 3's closed root gate,
  where no clock edge meets a reset that is already low at time zero. A
  bench start that releases the resets first did not cure it in a trial;
  holding the root gate open during reset is the next step to try.
- Two groups of the top's DRC extra rules ran for over an hour without a
  result, so the top's whole run has no verdict or record yet.
- The four-state reset check on the final netlists finds `scan_out`
  unknown after reset, since each chain ends on a data register without a
  reset; the other 11 control outputs are known (`make reset-x-netlist`).
- With Verilator's random initial state the bench fails from some seeds at
  RTL, because registers behind a clock gate that is closed in reset see no
  edge of a reset that is already low at time zero. Silicon resets them by
  level, and sign-off's own random starts pass.
- The partition is about 30% under its size estimate at the largest
  `SLOT_RULES`, and the top's own logic is about three times its estimate,
  with the same function (specification, section on sizes). The top's units
  take 86 to 102 um2 per register against the 64 um2 budgeted.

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

A stage runs again only when the content of its inputs changes. `build/` may
be a link to a cache folder; a clean checkout rebuilds everything from the
committed files. The hand-off views are under `build/rp3a_link/finish/` and
`build/rp3a_top/finish/` (GDS, LEF, Liberty per corner, netlist, SPEF), with
the SDC by mode in `constraints/`.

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
| `doc/` | specification, interface and review table |
| `tools/` | tool-specific make includes and scripts |
