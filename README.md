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
outline was set from the utilization targets in run 26 and the top's
floorplan closed its global-route overflow in run 28 (commit 96d5f65): die
7.726 mm2 against the goal of at most 7.75 mm2. A DRC fault of the partition
found by its whole run (rule NW.b1 above the route-table memory) was fixed in
commit ee4c18e. Both levels are laid out from commit ee4c18e, and the figures
below come from that commit (run 28). The partition has `SIGNOFF PASS` from a
whole run at ee4c18e, the kit's extra DRC rules included. The top has no
verdict at this outline yet: its first whole run at ee4c18e passed every
check that ended but asked for the partition's verdict in LVS 45 seconds
before it was written, and was stopped; the second, started after the
partition's pass, had passed lock, design, size, structure, equivalence,
crossings, antenna and rtl when this status was written and had not ended at
the stop. The last recorded pass of the top is that of run 23, on the earlier
outline. Every known miss is listed in `signoff/pending`.

| Level | Synthesis | Layout | Whole sign-off run |
|---|---|---|---|
| `rp3a_link` | 18,255 cells | 1,100.16 x 1,092.42 um, 63.6% utilization, no global-route overflow before detailed routing, 0 router DRC (run 28) | `SIGNOFF PASS` from ee4c18e (run 28): 28 checks, the kit's extra DRC rules included |
| `rp3a_top` | 55,906 cells of its own logic | 3,173.76 x 2,434.32 um, 60.8% top-logic utilization, no global-route overflow before detailed routing, 0 router DRC (run 28) | no verdict: first run at ee4c18e stopped on the partition's LVS evidence (every other check that ended passed), second run not ended at the stop (run 28) |

## Targets against measured results

Figures are from run 28, commit ee4c18e: the project's checks on the final
layouts and the whole sign-off runs of both levels in a clean clone.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock at the slow corner | 150 MHz (6.667 ns) | partition +0.040 ns (sign-off); top not ended; +0.050 ns flat across both levels |
| Hold, every mode and corner | 0 ns | partition +0.077 ns (sign-off); top not ended; +0.094 ns flat |
| PHY receive and transmit pins | setup and hold met | receive hold +0.483 ns, transmit hold +1.087 ns, setup 2.536 ns or more, flat |
| Sustained throughput, four links at 4x | 9.31 cycles a message | 9.3006 (partition's run, through the top's bench) |
| Frame-timing latency | 12 core cycles | 10 |
| Crossbar latency | 9 core cycles | 8 |
| Die | at most 7.75 mm2 (goal) | 7.726 mm2, 3,173.76 x 2,434.32 um, 1.304:1, PHY centred south |
| Partition utilization | 62% (+-2) | 63.6% of its area less the memories |
| Top-logic utilization | 60% (+-2) | 60.8% overall |
| Channels between partitions | 40 um | 39.9 um (west channel); wider gaps hold top logic |
| Global route | no overflow | none before detailed routing at either level and none at the top's floorplan stage; after placement 4 tracks in the partition and 1 in the top (listed) |
| Scan chains | 1,000 registers | partition 8 chains of at most 464, top 16 of at most 859, every chain flushed |
| Static IR drop | 1.0% (partition), 2.0% (top) | partition 0.121% VDD, 0.108% VSS; top not ended |
| Idle power | 15% of full load | 6.10% of the workload's standard-cell power |
| Control outputs after reset | none unknown | 12 of 12 known on the RTL and on the final netlists |
| DRC and LVS | no marker | partition: 862 rules with the extra ones, no marker, LVS clean; top not ended |
| Coverage | 90% of lines and branches | partition 98.1% of lines, 96.0% of branches; top not ended |
| Mutants | 85% of 30, 70% of 20 | partition 93.3% of 30, 80.0% of 20 (six survivors listed in run 28); top not ended |
| Sign-off | SIGNOFF PASS | partition `SIGNOFF PASS`; top not recorded at this outline (run 23 passed on the earlier outline) |

Flat timing, the scan flush, idle power and the reset checks are the
project's own checks (`make flat-timing`, `make scan`, `make idle-power`,
`make reset-x`, `make reset-x-netlist`). `make signoff` was run once from a
clean checkout of commit 96d5f65, where its partition run failed on DRC
(NW.b1) and the top was laid out twice in the one call (run 28; both fixed
since). At commit ee4c18e its steps were run one by one in a clean clone, the
two whole runs side by side with the top's started 24 minutes after the
partition's. A rebuild at the same checkout path repeats every stage exactly;
at another path the top's ECO stage places its antenna diodes and repair
cells differently (run 28).

## Open items

Every miss that the project knows of stands in `signoff/pending` with its
figure. The main open items are listed below.

- The kit's extra DRC rules have not given a result on the top. The top's
  whole run leaves them out, as a release of over 10,000 cells leaves them
  out. A drc-only run with them (`make drc-extra-top`, patience 4, two jobs)
  on the GDS of commit 96d5f65 passed the main decks, but the extra rules'
  session grew to 27.7 GB in 45 minutes beside the partition's whole run and
  was stopped when the machine had under 4 GB left (run 28). The partition's
  run includes them.
- The partition's port budgets were derived for the first outline. At the
  four placements of run 28 the top's share exceeds every data budget, by up
  to 1.53 ns for an input and 3.01 ns for an output, and that of `core_rst_n`
  at u_link2 and u_link3; per-family budgets would cover them and the
  partition meets those, but the budgets are not changed yet. Flat timing
  passes every boundary path (runs/port_budgets.rst, section 6).
- After placement the top keeps 1 track of overflow below u_link2's pin
  corner and the partition 4; neither has any before detailed routing.
- The `frames` run with seed 3 fails on the frame start after a pulse with
  preset word 50 (474.3 cycles against 453.0), on the earlier and the changed
  RTL; sign-off runs seed 1 (run 24). Stages added inside the partition are
  caught by the segment assertions in `tests/latency/`, which the sign-off
  bench cannot hold, not by the sign-off bench.
- The DRC of the top notes that density was not checked, and treats the
  partition as a black box taken from its own passing run.
- The top's whole run at ee4c18e has not given a verdict (above); its
  recorded figures in `runs/signoff.csv` are still those of run 23.
- `make signoff` as one call was run at 96d5f65 only; at ee4c18e its steps
  were run one by one (run 28).
- No release run (`signoff run --release`) has been made; it needs both
  levels' recorded figures committed first.
- Six mutants survive in the partition's run (2 of 30, 4 of the 20 control
  mutants), listed in run 28; they want better tests.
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
