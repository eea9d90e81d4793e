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

The picture shows the routed top of run 34 (commit b0cb409).

The datasheet is `doc/specification.rst`, the port and register reference
`doc/interface.rst`, and the review table `doc/design_review.rst`.

## Status

The RTL is frozen at commit a2050d7 (specification, section on RTL freeze).
Fourteen changes were made after freeze, each with its reason there. Five
came before release 1.0: the partition's root gate open in reset (b5d0418,
run 23); the 16-word transmit FIFO with a receive overflow flag, the framer's
first slot 0 after a preset load and the latency monitors at their strobes
(6717dc9, run 24); and the crossbar's drop of a baseband copy for a link that
was inactive while the message waited (f81954a, run 29). Seven mend faults
of release 1.0 (run 31): the slot choice for the baseband's almost-full
classes, no wait on a link before its first frame start, the hunt for group
sync and the count of its loss, a slot rule read whole, slot 0 ready after a
load to any preset word (2ab3d92, b4f92c9), and a register access handed
over whole or not at all across a reset of one side (da3dccc). The hunt
keeps its two oldest unchecked idle bytes, so no later idle byte displaces a
kept one (3a73354, run 33). A slot without a matching rule takes the highest
non-empty class, and an almost-full class goes ahead of it only while that
class has an overrun; each class keeps its own overrun, so the overloaded
class keeps every other slot that it competes for and slots of other classes
do not end it (300d43f, run 33; d68de50, run 34). In the partition's layout
neighbouring registers share their reset tie cells (b0cb409), and the
outline is that of run 28: die 7.726 mm2 against the goal of at most 7.75
mm2.

Release 1.0 is commit b8233d1 (run 30). The layout of this repository is that
of run 34, built from commit b0cb409, and the commits after it change the
pending list, records and documents only. One `make signoff
SIGNOFF_ARGS="--record -j 11"` call in a clean clone of commit b0cb409
built the layouts and judged them: both levels have `SIGNOFF PASS`, the
partition with 28 checks and the top with 30, and `runs/signoff.csv`
holds their figures. Release runs (`SIGNOFF_ARGS=--release`) from a clean
clone of commit e752e91 rebuilt the same layouts (the same DEF at both
levels) and passed at both levels with the recorded figures (29 and 31
checks, the record included). The project's checks passed on the same
layouts, the final netlists of both levels were proved equal to their RTL,
and the hand-off views were built and read back in the clone of the
recording run.

| Level | Synthesis | Layout | Whole sign-off run |
|---|---|---|---|
| `rp3a_link` | 18,652 cells (sign-off count) | 1,100.16 x 1,092.42 um, 63.2% utilization, no overflow in the final congestion report before detailed routing, 0 router DRC (run 34) | `SIGNOFF PASS` from b0cb409 (run 34): 28 checks, the kit's extra DRC rules included |
| `rp3a_top` | 51,058 cells of its own logic, 125,666 with the four partitions (sign-off count) | 3,173.76 x 2,434.32 um, 59.0% top-logic utilization, 1 track of overflow with free tracks at the global route before detailed routing (listed), 0 router DRC (run 34) | `SIGNOFF PASS` from b0cb409 (run 34): 30 checks; the kit's extra DRC rules passed in a drc-only run (run 34) |

## Targets against measured results

Figures are from run 34: one `make signoff` call in a clean clone of commit
b0cb409, with the project's checks on the final layouts and the whole
sign-off runs of both levels.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock at the slow corner | 150 MHz (6.667 ns) | partition +0.400 ns, top +0.754 ns (sign-off); +0.392 ns flat across both levels |
| Hold, every mode and corner | 0 ns | partition +0.098 ns, top +0.050 ns on an input port's budgeted path (sign-off); +0.072 ns flat across both levels |
| PHY receive and transmit pins | setup and hold met | receive hold +0.322 ns, transmit hold +0.479 ns, setup 2.926 ns or more, flat |
| Sustained throughput, four links at 4x | 9.31 cycles a message | 9.3006 |
| Frame-timing latency | 12 core cycles | 10 |
| Crossbar latency | 9 core cycles | 7 link to link and 5 link to baseband without contention (`multicast` run); 8 in the workload, with contention |
| Die | at most 7.75 mm2 (goal) | 7.726 mm2, 3,173.76 x 2,434.32 um, 1.304:1, PHY centred south |
| Partition utilization | 62% (+-2) | 63.2% of its area less the memories |
| Top-logic utilization | 60% (+-2) | 59.0% overall |
| Channels between partitions | 40 um | 39.9 um (west channel); wider gaps hold top logic |
| Global route | no overflow | partition none before detailed routing; top 1 track on Metal5 at the global route before detailed routing, where the adjusted capacity is exceeded with free tracks left (listed); after placement the routers' last lines keep 3 tracks in the partition and 1 in the top (listed) |
| Scan chains | 1,000 registers | partition 8 chains of at most 465, top 16 of at most 861, every chain flushed |
| Static IR drop | 1.0% (partition), 2.0% (top) | partition 0.124% VDD, 0.091% VSS; top 0.228% VDD, 0.235% VSS |
| Idle power | 15% of full load | 5.61% of the workload's standard-cell power |
| Control outputs after reset | none unknown | 12 of 12 known on the RTL and on the final netlists |
| DRC and LVS | no marker | partition: 862 rules with the extra ones, no marker; top: 590 rules in its whole run and 862 with the extra ones in a drc-only run (`make drc-extra-top`), no marker, and none in the deck's log (run 34); LVS clean at both |
| Coverage | 90% of lines and branches | partition 99.5% / 98.8%, top 98.9% / 98.4% |
| Mutants | 85% of 30, 70% of 20 | partition 96.7% / 90.0%; top 90.0% / 85.0% |
| Equivalence of the final netlist with the RTL | proved | both levels (`make eq`) |
| PHY word clock | asynchronous to the core | not met: must be locked to `core_clk` at 64:125 (listed) |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS` at both levels (run 34) |

Flat timing, the scan flush, idle power, the reset checks and the
equivalence proofs are the project's own checks (`make flat-timing`, `make
scan`, `make idle-power`, `make reset-x`, `make reset-x-netlist`, `make eq`);
`make reset-race` runs in CI. The hand-off views of both levels were built
and read back in the same clone (`make handoff`, `make handoff-readback`):
the top's views agree with flat timing within 38 ps at every
judged port, and each Liberty view holds exactly one corner.

## Open items

Every miss that the project knows of stands in `signoff/pending` with its
figure. The main open items are listed below.

- The PHY word clock must be frequency-locked to `core_clk` (64 `phy_clk`
  cycles to 125 core cycles). The transmit crossing FIFO recentres only after
  an overflow or underflow, and 1 ppm of offset uses up its margin of about
  two words in about 26 ms at 4x. This misses the requirements' asynchronous
  word clock; no layout carries an offset without loss.
- Group sync comes a group late when the first idle byte of a pair follows
  two unchecked idle bytes within 400 bytes: the hunt keeps its two oldest
  (specification, section 1.4), and that group's 21 messages are lost.
  `hunt_crowded`, outside the sign-off list, runs 26 such cases and fails
  on all of them. Pairing every idle byte with the one 400 bytes before it
  needs 400 registers a partition; built behind its own clock gate it passed
  every case, but put the partition at 68.0% of its area against 62% +-2 at
  the fixed outline (run 34).
- A class that the baseband itself fills to 16 entries or more drops the
  link messages for it at the link limit (specification, section 10, rule
  b); the fabric should not send a link more of a class that links also use
  than the link carries.
- Surviving mutants of run 34: partition 10, control 98 and 108; top 14, 15
  and 29, control 96, 97 and 103. None has a test. Each was read against
  the RTL and the specification: they change no output, change a signal that
  no top port shows, or change a choice that the specification leaves open
  (run 34 gives the reason for each). These readings were not proved.
- The sign-off's RTL comparison proves 1,655 of the partition's 3,213
  registers outright; 1,558 of its compare points, behind the 48 registers it
  cannot pair, rest on 20,000 random cycles. `make eq` proves the final
  netlist in full.
- The partition's port budgets were derived for the first outline; the top's
  share exceeds them at the four placements, and per-family budgets would
  cover them. Flat timing passes every boundary path (runs/port_budgets.rst,
  section 6).
- After placement the partition's router keeps 3 tracks of overflow in its
  last line and its setup slack is -0.08 ns, and the top's router keeps 1
  track in its last line; the clock-tree stage repairs the slack. The
  partition has no overflow before detailed routing. The top's global route
  before detailed routing keeps 1 track on Metal5 beside the corridor (2
  in run 33), over the adjusted capacity with free tracks left; the router
  closes it with no violation.
- Sign-off runs each test at one seed. `frames` passes at seeds 1 to 40
  since run 32; the other tests were run at seeds 1 to 5 and `multicast` at
  seeds 1 to 10 in run 34.
- The DRC of the top notes that density was not checked, and treats the
  partition as a black box taken from its own passing run.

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
`N passed, N failed`. From a clean clone with an empty `HOME` it took
25 to 30 minutes on the project's machine (run 34: 21 of 21 steps at
8edb33b in 1,759 s, beside the drc-only run of the extra DRC rules). Other
targets:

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
| `make hunt-crowded` | the listed miss of specification section 1.4 on the RTL bench, outside CI; it fails while the miss stands |
| `make drc-extra-top` | after `make signoff`: the kit's extra DRC rules on the top's GDS, in a drc-only sign-off run (about 2.5 hours, 10 GB) |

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
| `tests/` | the project's own benches: four-state reset and reset race, scan flush, idle power, and a runner for one bench test on the RTL |
| `views/` | PHY abstract, timing views and simulation model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pin, grid, scan, placement, clock-tree, routing and ECO scripts |
| `scripts/` | the project's layout checks, flat timing and idle power sessions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of both levels |
| `runs/` | table of runs, run records, sign-off record and layout pictures |
| `doc/` | specification, interface, review table and integration datasheet |
| `tools/` | tool-specific make includes and scripts |
