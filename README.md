# Concertina-CPS

Concertina-CPS is the character-projection shot splitter of an electron-beam writer's pattern data path chip. It takes
one stream of character shots from the proximity-dose block and produces the two pass streams of the deflection
sequencer, on grids staggered by half a subfield. Characters that cross a subfield boundary are sent clipped to their
home subfield, and their VSB fill shots wait in boundary queues until the sequencer reaches the neighbouring subfield.
The block is one flat level, `cps_splitter`, on IHP SG13G2 at 133 MHz, with eight kit SRAMs.

![layout of run 10: four SRAM rows, two logic bands and the hub](doc/images/layout.png)

**Release 1.1 is being built.** At this commit the base carries spare cells and the ECO's entry gates, and the ECO
revision is a change of metal only on them (`flow/spares.tcl`, `flow/eco_spares.tcl`, `flow/eco_hold.tcl`). The
trials that settled the spare plan are in `runs/13_spares.rst`. The tables below are still those of release 1.0 and
do not describe what `make signoff` gives at this commit; its first clean run is the release run of 1.1.

**Release 1.0** is commit d102fa6, whose files that `make signoff` reads are those of commit f08a86f. Run 12 built both
revisions from a clean clone of f08a86f with an empty build folder, by one `make signoff SIGNOFF_FLAGS=--record`, and
sign-off gave `SIGNOFF PASS` on the base and on the ECO revision, with every own check passing. `make release` then
gave `SIGNOFF PASS` with the release bars on both (run R12, record `runs/12_release.rst`). Release 1.0 is rebuilt from
its commit.

## Targets and results

The base's figures are from run 12, whose repaired database is byte for byte that of run 11, the clean rebuild of
commit f618e2f (records `runs/12_release.rst` and `runs/10_clean_rebuild.rst`). WNS and TNS are per mode at each corner; the fast corner's setup and the slow corner's
hold have more slack than shown here. The ECO revision's own table follows.

| target | limit | result | run |
|---|---|---|---|
| setup, func, slow corner | slack >= 0 at 7.52 ns | WNS +0.054 ns, TNS 0 | 12 |
| setup, shift, slow corner | slack >= 0 at 40 ns | WNS +15.30 ns, TNS 0 | 12 |
| hold, func and shift, fast corner | slack >= 0 | WNS +0.010 ns, TNS 0 | 12 |
| setup and hold, typical corner | slack >= 0 | +1.067 ns and +0.106 ns | 12 |
| placed slow-corner WNS (flow estimate, with the loop margin) | >= -0.38 ns | 0.00 ns | 12 |
| fill-shot loop slack, slow corner, routed | >= 0.5 ns | +0.547 ns | 12 |
| peak rate | >= 1000 per mille | 1000 | 12 |
| non-crossing latency | <= 8 cycles | 6 | 12 |
| static IR drop per rail, fed at 264 points | <= 3% | 0.113% VDD, 0.100% VSS | 12 |
| starting utilization | 53% | 52.9% at the floorplan, 59.0% routed | 12 |
| core | derived at 53% | 2356.80 by 1179.36 um | 12 |
| global-route overflow | 0 | 0 | 12 |
| router violations, DRC markers | 0 | 0, 0 | 12 |
| LVS, antenna, equivalence, gate-level simulation | clean | clean | 12 |
| clock slew at the register pins, typical | <= 150 ps | 99.6 ps | 12 |
| clock skew at the registers, slow | | 0.598 ns (`scripts/clock_tree_report.sh`; cause in `runs/09_clock_tree.rst`) | 12 |
| SRAM clock lead, slow | 0.5 to 1 ns | 0.873 ns | 12 |
| line and branch coverage | >= 90% | 100%, 98.3% | 12 |
| mutants caught | >= 85%, >= 70% | 30 of 30, 20 of 20 | 12 |
| scan shift, nine chains | every chain | pass (8 of 747 flops, 1 of 60) | 12 |
| workload trace, RTL and routed netlist | cycle for cycle | 3704 lines reproduced | 12 |
| TopMetal2 | nothing drawn, TM2.bR | 0 shapes | 12 |
| cells | about 30,000 planned; corrected to the measured 38,057 at `CLIP_LANES` = 7 | 38,057 logic cells, 6,036 registers (sign-off's count) | 12 |
| power on the workload | | 61.1 mW at the typical corner | 12 |
| `CLIP_LANES` | 4 to 7, 7 planned | 7, because below 7 lanes three large outlines ahead of a shot put it 9 cycles after acceptance, against the limit of 8 (`runs/01_first_synthesis.rst`) | 01 |
| die area | at most 2,920,000 um2 | 2,911,836 um2 | 12 |

The design has one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit cdea9fb. The workload trace in `tests/cases/workload_trace.txt` is what the frozen RTL
produces, and `make ci` checks the RTL against it cycle for cycle. A later RTL change needs a reason from a report, a
review or a failing test, must reproduce the trace, and a restructured module must be proved equal to its frozen
version with `scripts/prove_equal.sh MODULE cdea9fb`.

## Netlist freeze

The netlist was frozen at commit f618e2f for release 1.0, whose base `make` rebuilt byte for byte from the committed
files at the pinned 6 threads (`runs/10_clean_rebuild.rst`). From freeze on, a change to the base's RTL, constraints or
flow needs a reason from a report, a review or a failing test, and reruns the whole sign-off of both revisions.

Release 1.1 changes the base's flow and constraints after the freeze, for one review finding: as built in release
1.0 the two revisions share no mask, since the ECO added, moved and resized cells, and the block had no spare cells,
so a fix found after the base masks are cut would need a new full mask set (design review rows T1 to T4). The base
now carries spare cells and the ECO's entry gates (`flow/spares.tcl`), the sizes that the 1.0 ECO gave seven base cells
on the wait's paths, and the loop's flow margin on the registers that the wait reaches behind the entry gates
(`constraints/cps_splitter.sdc`, mode flow only). The post-route repair also turns delay cells that earlier repairs used
as buffers into buffers (`flow/repair.tcl`). The RTL is unchanged. The ECO revision changes none of the base's files:
its RTL and bench are the patches in `eco/`, and its layout is `flow/eco_spares.tcl` and `flow/eco_hold.tcl` on the
base's database.

## ECO revision

A crossing character waits in front of its first fill shot while fewer than seven blocks of its pass are free. The
specification asks for six, the worst case of new blocks for one character, and a seventh is needed because the
issue unit files nothing while its free list is empty (design review row S5, bench run `test=eco_seven_free`). Each
issue unit gains a seven-bit count of blocks in use, and the wait enters only as gates after existing registers'
outputs (the stall copies, the intake's ready, and the issue units' `fresh` and `free_any`).

In release 1.1, `make flow-eco` synthesizes the patched RTL with the flow's own script and builds the counters' and
the wait's cones from the base's spare cells (`flow/eco_spares.tcl`). The 14 counter bits take spare scan flops that
are already on the register tree and in the scan chains, each cone gate takes the nearest free spare of its type (or
a stronger one of its function for the gates nearest the wait), the entry gates' tied inputs move to the wait, spare
buffers carry the wait to the far entry gates, and spare diodes mend antennas. Only the nets whose pins changed are
routed again. Sign-off then extracts the result, and spare delay cells mend hold against that extraction
(`flow/eco_hold.tcl`). No cell is added, moved, resized or removed, fill included. The ECO sign-off configuration is
`signoff/cps_splitter_eco.toml`: the same locked limits, and a `[frozen]` table that keeps the base's placement and
base layers, so that sign-off itself shows a change of metal only. The tables below are still release 1.0's.

The ECO revision's figures come from run 12, the whole `signoff run --record` of `signoff/cps_splitter_eco.toml` and
the own checks inside the clean `make signoff` (record `runs/12_release.rst`). Its database is byte for byte that of
attempt 4 in the ECO stage's trial folder (R-eco4), whose attempts are recorded in `runs/11_eco.rst`.

| target | limit | result | run |
|---|---|---|---|
| setup, func, slow corner | slack >= 0 | WNS +0.084 ns, TNS 0; `shot_ready` +0.183 ns | 12 |
| hold, fast corner | slack >= 0 | +0.013 ns | 12 |
| fill-shot loop slack, slow corner, routed, with the counter and compare | >= 0 | +0.333 ns | 12 |
| cells added or moved | <= 300 | 162 added, 6 moved (168), 11 resized | 12 |
| pins, outline, power grid, clock tree | frozen | unchanged but for the 14 new sinks (`[frozen]`) | 12 |
| equivalence with the resynthesized ECO RTL | proved | pass | 12 |
| DRC markers, router violations, LVS, antenna | 0, 0, clean, clean | 0, 0, clean, clean | 12 |
| bench on the ECO copy, coverage, mutants | pass, >= 90%, >= 85% and 70% | 16 of 16; 100% and 98.35%; 29 of 30 and 17 of 20 | 12 |
| scan shift, nine chains with the new flops | every chain | pass (chains 3, 4, 5 at 749, 754, 752 flops) | 12 |
| four-state reset, clock tree, TopMetal2, utilization, views | pass | pass | 12 |
| workload trace on the routed ECO netlist | the frozen trace, cycle for cycle | 3704 lines reproduced (the workload never leaves fewer than 40 blocks free) | 12 |

## How it was closed

The routed base from `make flow-final` is repaired once more against sign-off's own extraction
(`flow/repair.tcl`, `make flow-repair`): the flow's estimates at global route read up to 0.5 ns apart from the extracted
wires. The repair sizes cells, adds hold buffers, buffers SRAM outputs with a far load and register clock pins with a
slow edge, and routes again only the nets that it touched. The flow repairs the stall and free-list registers against
0.5 ns more uncertainty, so that the loop keeps the margin that the ECO's counter and compare need. Runs 07 to 10 in
`runs/` give the steps and their figures.

For release 1.1 the flow also adds the spare cells and entry gates after the global placement, repairs the registers
that the ECO's wait reaches behind the entry gates against the same margin (the mergers' strobes and seals and the
issue units' queue tables against 1.0 ns), keeps delay cells out of the post-route repair's buffering and repairs hold
there against 0.08 ns. `runs/13_spares.rst` gives the trials of the spare plan and the misses that led to each change.

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 kit
in `$PDK_ROOT`. The Murphi models need Rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants and lock through `signoff`, the RTL workload trace check, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make flow-final` | synthesis to GDS, each stage redone when its inputs' content changes |
| `make flow-repair` | the post-route repair against sign-off's extraction, as the variant `repair` |
| `make eco-copy`, `make flow-eco` | the ECO revision's patched sources in `build/eco`, and its layout on the repaired base's spares, as the variant `eco` |
| `make flow-eco-trial` | the ECO on an unrouted base database (`ECO_TRIAL_ODB`, by default the tree's), globally routed and timed on the router's estimates |
| `make prove-eco` | the SBY proofs that mutant 100 of the ECO revision changes no output and that a block of each pass always stays free |
| `make signoff` | both revisions from a clean checkout to GDS, both `signoff run`s side by side (`SIGNOFF_FLAGS=--record` records them), and the project's own checks on each: scan shift, four-state reset, clock tree, TopMetal2, utilization, loop slack (for the base also at global route), netlist trace and views |
| `make release` | `signoff run --release` on both revisions, which sign-off takes only in a run of its own |
| `make checks REVISION=eco` | one revision's own checks alone |
| `make selftest` | each own check on the bad inputs that it must reject |
| `make views` | GDS, LEF, Liberty for each corner, netlists, SPEF and SDC of each revision in `build/views/base` and `build/views/eco` |
| `make model` | the two Murphi models of the queue protocol |
| `make reset-x` | the four-state reset simulation |

The documents are in `doc/`: the specification, the interface, the protocol models, verification, the design review and
the integration notes. `runs/` keeps the run table (`runs/runs.csv`), the record of each run that decided something
and sign-off's recorded figures (`runs/signoff.csv`).

## Known weaknesses

- The clean `make signoff` of run 12 lay in a folder without the locked limits beside it, so its two sign-off runs
  report the lock check not applicable. `signoff lock` passes in the repository, and the release runs R12 ran with the
  lock beside the same databases.
- The ECO's `[frozen]` table does not keep the base's placement whole: the ECO repair resized 11 cells of the base and
  legalization moved 6, which the goal of 300 cells added or moved counts.
- Mutants 22, 104, 100 and 102 survive sign-off's mutant run on the ECO revision, because none of them changes what
  its ports show. Mutant 100 is proved equivalent (`make prove-eco`). The other three rest on the ECO's rule that a
  block of each pass always stays free, so that block 63 is never allocated, which `make prove-eco` also proves.
- The SRAMs are black boxes to DRC and LVS, which use the kit's views.
- The IR drop is judged for an assumed chip grid (a TopMetal2 strap per rail every 151.2 um). A sparser chip grid
  needs it judged again (integration notes, Supply feed points).
- Hold at the fast corner keeps only 10 ps. The clock skew at the registers is 0.6 ns at the slow corner: the tree
  builder balances with a clock wire resistance five times the routed one, and one attempt to correct it cost the loop
  0.1 ns and was dropped (`runs/09_clock_tree.rst`).
- The netlist trace and scan runs add small output delays to the kit's flop models and check function only.
- The Murphi issue pipeline model works at a size where a character cannot have fill shots left after taking its last
  block, so it cannot show why the ECO needs a seventh free block.
