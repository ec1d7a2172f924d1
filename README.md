# Concertina-CPS

Concertina-CPS is the character-projection shot splitter of an electron-beam writer's pattern data path chip. It takes
one stream of character shots from the proximity-dose block and produces the two pass streams of the deflection
sequencer, on grids staggered by half a subfield. Characters that cross a subfield boundary are sent clipped to their
home subfield, and their VSB fill shots wait in boundary queues until the sequencer reaches the neighbouring subfield.
The block is one flat level, `cps_splitter`, on IHP SG13G2 at 133 MHz, with eight kit SRAMs.

![the base of run 22: four SRAM rows, two logic bands and the hub](doc/images/layout.png)

**Release 1.4 is commit dcd45a3.** It mends antenna faults at the SRAMs' edges that sign-off does not see: the kit's
rule counts a driver or diode only from the metal layer that joins it to the gate, and in release 1.3's GDS two SRAM
address nets reached their far drivers only through a higher metal (237 and 226 against 200, design review row D12).
Each SRAM input, and each cell input that an SRAM output drives, now has a diffusion within 35 um: its driver, or a
diode placed before global routing (`flow/block_diodes.tcl`, 1,153 diodes in run 22). `scripts/antenna_strict.sh`, a
step of `make signoff`, runs the kit's antenna deck made strict on each revision's GDS with the SRAMs' layouts, and
finds no marker on either. The ECO stage's wait took weaker spares on the new base and missed `shot_ready` by
0.412 ns; the gates of the wait now take the stronger spares by exchange, and slow ECO cells on short setup paths drive
through a spare buffer (`flow/eco_spares.tcl`, `flow/eco_hold.tcl`). Run 22 built the base at commit 0f335e7 on stages
through the tree from a clean clone of 290f366, whose inputs are the same, and the ECO revision at dcd45a3 on a copy
of those stages (record `runs/22_block_diodes.rst`). Sign-off gives `SIGNOFF PASS` on the base and on the ECO revision, and every own check of both passes, the strict antenna check among them. `signoff run --release` gave `SIGNOFF PASS` on the base (run R22); it was not run on the ECO revision. Fast-corner hold is now +0.028 ns, which meets release 1.1's +0.026 ns; register skew (0.576 ns against 0.30 ns) and one register clock pin 152 um from its driver stay missed.

**Release 1.3 is commit b1bd65e.** It mends the reset crossing between the clock domains: each end of the ring handshake
samples the other domain's reset through a synchronizer of its own and is cleared at its own edges, the toggles pass
three-stage synchronizers, and the main end takes the command from a copy in the ring domain that no reset clears
(design review rows D1 to D4, `make reset-crossing`). The loop slack figure takes the constraints' one list of the
registers that the pick and the allocation load (row D5). The core is held at the outline frozen with the RTL (row D7),
and the flow mends what runs 19 and 20 showed: buffer chains on side paths, `shot_ready` behind the intake's entry gate,
the loop at global route, three faults of the post-route repair and two of the ECO stage (rows D8 to D11 and run record
20). Run 21 built the base from a clean clone of commit 63fc242 with the locked limits and testbench, ran its post-route
repair and sign-off again at f1909e6, and built and signed off the ECO revision at b1bd65e on a copy of those stages;
each stage is redone only when its inputs' content changes, and no file that the base's stages read differs between
f1909e6 and b1bd65e (record `runs/20_frozen_outline.rst`). Sign-off gives `SIGNOFF PASS` on the base and on the ECO
revision. Every own check of both revisions passes, among them the loop slack (+0.737 ns routed and +0.552 ns at global
route for the base, +0.176 ns for the ECO) and the workload trace on both routed netlists. `signoff run --release` then
gave `SIGNOFF PASS` with the release bars on both, each in a run of its own (run R21). Three targets of the tree stay
missed: register skew (0.596 ns against 0.30 ns), hold at the fast corner (+0.020 ns against release 1.1's +0.026 ns)
and one register clock pin 152 um from its driver (against 150 um); see Known weaknesses. Of the files that `make
signoff` reads, later commits change only the recorded figures (`runs/signoff.csv`, written by run 21).

**Release 1.2 is commit ee8e6c2.** It rebuilds the main clock tree at its cause (run record 17,
`runs/17_clock_tree.rst`): the project's own tree of `clk` (`flow/clock_tree.tcl`) in place of the tree builder's,
the clock wire estimate matched to the extraction, the SRAM branch fed ahead of the hub, two intended offsets for the
loop and the ECO's wait, and 0.1 ns more loop margin from the tree stage on. Run 18, one clean `make signoff
SIGNOFF_FLAGS=--record` of commit ee8e6c2 beside the locked limits and testbench (record `runs/18_release.rst`), gives
`SIGNOFF PASS` on the base and on the ECO revision, with every own check of both passing; `make release` then gave
`SIGNOFF PASS` with the release bars on both (run R18). Sign-off's clock power fell from 21.10 to 8.45 mW and the
block's power from 62.33 to 49.50 mW, the routed loop slack rose from 0.612 to 0.766 ns, and the hold buffers fell
from 1,168 to 744. Three targets of the tree are missed and open: register skew (0.707 ns against 0.30 ns), hold at
the fast corner (+0.023 ns against release 1.1's +0.026 ns) and one register clock pin 156 um from its driver
(against 150 um); see Known weaknesses. Of the files that `make signoff` reads, later commits change only the
recorded figures (`runs/signoff.csv`, written by run 18) and add an optional per-register listing to
`scripts/clock_arrivals.tcl` (`ARRIVAL_ROWS`), which `make signoff` does not ask for. Both revisions' databases and
GDS, with their SHA-256, are in run 18's record; the GDS is now written with zero dates, and streaming the base's out
again from its database repeated its hash.

**Release 1.1 is commit dec1edc.** It puts spare cells and the ECO's entry gates into the base and makes the ECO
revision a change of metal only on them, so that both revisions share every base layer (`flow/spares.tcl`,
`flow/eco_spares.tcl`, `flow/eco_hold.tcl`). Run 16, one clean `make signoff SIGNOFF_FLAGS=--record` of commit dec1edc
beside the locked limits (record `runs/16_release.rst`), gives `SIGNOFF PASS` on the base and on the ECO revision, with
every own check of both passing, the routed loop slack of the base 0.612 ns against R10's 0.5 ns. The ECO revision's
`[frozen]` table holds placement and base layers, with no cell added, moved, resized or removed. `make release` then
gave `SIGNOFF PASS` with the release bars on both (run R16). Release 1.1 is rebuilt from its commit: a clean
rebuild in run record 17 repeated the SHA-256 of both revisions' final databases in its record (not of its GDS files,
which carry the time they were written). Run 14, the first release run of 1.1 (commit
09428e8), missed R10 and left the ECO open; runs 13 and 15 give the five spare plans that led here.

**Release 1.0** is commit d102fa6, whose files that `make signoff` reads are those of commit f08a86f. Run 12 built both
revisions from a clean clone of f08a86f with an empty build folder, by one `make signoff SIGNOFF_FLAGS=--record`, and
sign-off gave `SIGNOFF PASS` on the base and on the ECO revision, with every own check passing. `make release` then
gave `SIGNOFF PASS` with the release bars on both (run R12, record `runs/12_release.rst`). Release 1.0 is rebuilt from
its commit.

## Targets and results

The base's figures are from run 22, the `make signoff` of commit 0f335e7 (record `runs/22_block_diodes.rst`), and
the last column gives release 1.3's from run 21 for comparison. WNS and TNS are per mode at each corner; the fast
corner's setup and the slow corner's hold have more slack than shown here. The clock tree's own targets and the ECO
revision's table follow.

| target | limit | result, run 22 | run 21 |
|---|---|---|---|
| setup, func, slow corner | slack >= 0 at 7.52 ns | WNS +0.074 ns, TNS 0 | +0.076 ns |
| setup, shift, slow corner | slack >= 0 at 40 ns | WNS +16.13 ns, TNS 0 | +16.09 ns |
| hold, func and shift, fast corner | slack >= 0 | WNS +0.028 ns, TNS 0 | +0.020 ns |
| setup and hold, typical corner | slack >= 0 | +0.941 ns and +0.071 ns | +0.946 ns and +0.065 ns |
| placed slow-corner worst slack (flow estimate, with the loop and entry margins) | >= -0.38 ns | +0.10 ns (run 21's placement; no stage input before global route changed) | +0.10 ns |
| fill-shot loop slack, slow corner, routed: register to register into the loop registers | >= 0.5 ns | +0.768 ns (an input port into them: +0.362 ns, the port's budget) | +0.737 ns |
| fill-shot loop slack, slow corner, global route, the flow's wire estimate | >= 0.5 ns | +0.588 ns | +0.552 ns |
| peak rate | >= 1000 per mille | 1000 | 1000 |
| non-crossing latency of a shot that no stall holds | <= 8 cycles | 6 | 6 |
| static IR drop, fed at 264 VDD and 264 VSS points | <= 3% | 0.096% | 0.101% |
| starting utilization | 53% | 53.1% at the floorplan, 57.9% routed | 53.1%, 57.6% |
| core | the outline frozen with the RTL (53% at 2:1) | 2356.80 by 1179.36 um | 2356.80 by 1179.36 um |
| global-route overflow | 0 | 0 | 0 |
| router violations, DRC markers | 0 | 0, 0 | 0, 0 |
| LVS, antenna (sign-off's `check_antennas`), equivalence, gate-level simulation, crossings | clean | clean | clean |
| antenna on the GDS with the SRAMs' insides, the kit's deck made strict (`scripts/antenna_strict.sh`) | no marker | no marker | two SRAM address nets at 237 and 226 against 200 (design review row D12) |
| clock slew at the register pins, typical | <= 150 ps | 96.1 ps | 96.2 ps |
| line and branch coverage | >= 90% | 100%, 99.2% | 100%, 99.2% |
| mutants caught | >= 85%, >= 70% | 29 of 30 (mutant 20 survives, verification chapter), 20 of 20 | 29 of 30, 20 of 20 |
| scan shift, nine chains | every chain | pass | pass |
| reset crossing test on the RTL, each end still between its own edges | no change | pass (`make reset-crossing`) | pass |
| workload trace, RTL and routed netlist | cycle for cycle | 3704 lines reproduced | 3704 lines |
| TopMetal2 | nothing drawn, TM2.bR | 0 shapes | 0 shapes |
| cells | about 30,000 planned; corrected to the measured 38,057 at `CLIP_LANES` = 7 | 38,152 logic cells and 6,084 registers (sign-off's count), 57,159 placed, 1,153 of them diodes beside SRAM pins and SRAM-driven inputs | 38,152 and 6,084; 55,900 placed |
| spare cells | about 2 to 3% of the cell count | 894 (2.3% of the logic cells), 64 of them flops, with 285 tie cells and 17 entry gates | 894, 64 flops |
| cell area | | 850,730 um2 | 843,411 um2 |
| power on the workload, typical corner: total; clock, sequential, macro, combinational | | 49.36 mW; 8.25, 16.31, 23.18, 1.62 mW | 49.36 mW; 8.26, 16.31, 23.18, 1.60 mW |
| hold buffers | | 758 (668 register to register, 55 into SRAM inputs, 35 from input ports) | 739 (577, 130, 32) |
| `CLIP_LANES` | 4 to 7, 7 planned | 7, because below 7 lanes each outline of more rectangles than lanes holds the intake for a second clip cycle, so a stream of such shots is accepted only every other cycle, below the peak rate of one shot per cycle (sizes in `runs/01_first_synthesis.rst`) | 7 |
| die area | at most 2,920,000 um2 | 2,911,836 um2 | 2,911,836 um2 |

### The clock tree

Release 1.2's targets for the tree of `clk`, with run 22's tree, which the same scripts built on the same netlist.
Skew, leads, distances and insertion delay are the project's own scripts on the databases and extraction that sign-off
judged (`scripts/clock_record.sh`, a step of `make signoff`; the SRAM pins are not register pins), power is sign-off's
own figure.

| target | limit | run 22 | run 21 | |
|---|---|---|---|---|
| register skew, slow corner, every register pin of `clk` | <= 0.30 ns | 0.576 ns (1.619 to 2.195 ns; fast corner 0.326 ns) | 0.596 ns | missed |
| SRAM lead against the register mean, every SRAM clock pin, slow corner | 0.5 to 1 ns | 0.760 to 0.797 ns (fast corner 0.293 to 0.318 ns) | 0.720 to 0.767 ns | met |
| latest ECO counter flop against the mean of the registers behind the entry gates, slow | no later than run 16 | -0.245 ns (fast -0.075 ns) | -0.256 ns | met |
| register and SRAM clock pins more than 150 um from their driver | none for registers | 9: the 8 clock pins of the two-port SRAMs at 210 to 215 um, and `u_intake.i_y[0]` at 152 um | the same nine | open |
| `clock_power_mw` | <= 14.8 mW (30% below 21.1) | 8.25 mW | 8.26 mW | met |
| `power_mw` | < 62.3 mW | 49.36 mW | 49.36 mW | met |
| hold, fast corner, and hold buffers | >= +0.026 ns, < 1,168 | +0.028 ns; 758 | +0.020 ns; 739 | met |
| register insertion delay, slow corner (mean) | recorded | 1.892 ns | 1.888 ns | |
| delay cells ahead of the register root or in the tree | gone or justified | none in the register tree; one `buf_1` in the SRAM branch, which carries the lead; two `buf_1` ahead of one output clock gate, which move the gate's edge later for its enable (row D11) | the same | met |
| clock slew at the register pins, typical | <= 150 ps | 96.1 ps | 96.2 ps | met |
| fanout of every clock net | <= 8 | met (sign-off's electrical check) | met | met |

The two intended offsets serve the loop and the ECO's wait. The four outline capture gates hang one stage nearer the
hub, since they launch loop paths into the outline store's pin stall registers, and the 22 flops of the ECO's counter
block hang one stage nearer too, 0.245 ns before the registers behind the entry gates in run 22.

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
so a fix found after the base masks are cut would need a new full mask set (design review rows T1 to T5). The base
now carries spare cells and the ECO's entry gates (`flow/spares.tcl`), the sizes that the 1.0 ECO gave seven base cells
on the wait's paths, and flow margins for the wait: 0.6 ns on the loop and the registers that the wait reaches, and
1 ns more on every path through an entry gate (`constraints/cps_splitter.sdc`, mode flow only; design review row T5).
The post-route repair also mends what sign-off would still miss after those margins (`flow/repair.tcl`). The RTL is unchanged. The ECO revision changes none of the base's files:
its RTL and bench are the patches in `eco/`, and its layout is `flow/eco_spares.tcl` and `flow/eco_hold.tcl` on the
base's database.

Release 1.2 changes the base's flow after the freeze again, for one finding: the tree of `clk` that the tree builder
made in run 10 was never designed. Read on release 1.1 (run record 17), it had 0.655 ns of register skew at the slow
corner, 406 register and SRAM clock pins more than 150 um from their leaf driver (up to 761 um), 76 delay cells (ten
of them ahead of the register tree's root), 1,623 of its buffers `buf_16`, and it took 21.1 of the block's 62.3 mW,
because the tree builder balanced on a clock wire resistance five times the routed one and split gated nets into
leaves of four. The RTL and the netlist from synthesis are unchanged; the tree, the clock wire estimate, the SRAM
branch's feed and the loop's margin from the tree stage on are new (`flow/clock_tree.tcl`, `flow/parasitics.tcl`,
`flow/clock_sram.tcl`, `constraints/cps_splitter.sdc`).

The reset crossing mend changes the RTL after both freezes, for the failing cases of design review rows D1 to D4
and the test that shows them (`make reset-crossing`). It reproduces the frozen workload trace cycle for cycle on the RTL
and on both routed netlists, and both revisions were built again from synthesis (runs 19 to 21). The new synthesis renames
the cells that `flow/spares.tcl` had sized by name, so those sizes are gone (row D6), and the ECO stage builds the
resynthesized cones from the block's spares with other sizes and two- or three-gate forms where needed. The mend
changes what the handshake does under a reset, so `u_config_ring` is not proved equal to its frozen version.

Release 1.3 also changes the base's flow and constraints after the freeze, for the findings of runs 19 and 20 (design
review rows D7 to D11): the core is held at the outline frozen with the RTL instead of being sized from each netlist,
buffer chains on side paths are joined, `shot_ready` keeps the entry margin in the flow, the tree stage keeps more
loop margin, and the post-route repair sizes drivers still over their capacitance limit and moves the edge of a clock
gate whose enable still misses (`flow/config.mk`, `flow/floorplan.tcl`, `flow/buffer_chains.tcl`,
`flow/post_cts.tcl`, `flow/repair.tcl`, `constraints/cps_splitter.sdc`).

Release 1.4 changes the base's flow after the freeze again, for row D12: diodes beside the SRAMs' inputs and beside
the inputs that the SRAMs drive (`flow/block_diodes.tcl`, `flow/global_route_pre.tcl`, `flow/repair.tcl`). The
netlist from synthesis, the placement and the clock tree are those of release 1.3; the ECO stage changes how it takes
spares and mends setup, not what it builds.

## ECO revision

A crossing character waits in front of its first fill shot while fewer than seven blocks of its pass are free. The
specification asks for six, the worst case of new blocks for one character, and a seventh is needed because the
issue unit files nothing while its free list is empty (design review row S5, bench run `test=eco_seven_free`). Each
issue unit gains a seven-bit count of blocks in use, and the wait enters only as gates after existing registers'
outputs (the stall copies, the intake's ready, and the issue units' `fresh` and `free_any`).

In release 1.1, `make flow-eco` synthesizes the patched RTL with the flow's own script and builds the counters' and
the wait's cones from the base's spare cells (`flow/eco_spares.tcl`). The 14 counter bits take the spare scan flops of the
counters' block, which are already on the register tree and in the scan chains, each cone gate takes the nearest free spare of its type (or
a stronger one of its function for the gates nearest the wait), the entry gates' tied inputs move to the wait, spare
buffers carry the wait to the far entry gates and take an entry gate's loads over 250 um away, and spare diodes mend
antennas. Only the nets whose pins changed are
routed again. Sign-off then extracts the result, and spare delay cells mend hold against that extraction
(`flow/eco_hold.tcl`). No cell is added, moved, resized or removed, fill included. The ECO sign-off configuration is
`signoff/cps_splitter_eco.toml`: the same locked limits, and a `[frozen]` table that keeps the base's placement and
base layers, so that sign-off itself shows a change of metal only.

The ECO revision's figures come from run 22, the whole `signoff run --record` of `signoff/cps_splitter_eco.toml` at
commit dcd45a3 with the loop slack and strict antenna steps of `make checks REVISION=eco` (record
`runs/22_block_diodes.rst`), with run 21's (release 1.3) beside them. Release 1.0's ECO, which added, moved and resized cells, is in `runs/12_release.rst`.

| target | limit | run 22 | run 21 |
|---|---|---|---|
| setup, func, slow corner | slack >= 0 | WNS +0.024 ns, TNS 0 | +0.014 ns |
| `shot_ready` output budget, func, slow corner | slack >= 0 | +0.162 ns | +0.014 ns |
| hold, fast corner | slack >= 0 | +0.028 ns | +0.025 ns |
| fill-shot loop slack, slow corner, routed, with the counter and compare | >= 0 | +0.213 ns | +0.176 ns |
| cells added, moved, resized, removed | 0 (a change of metal only); added or moved <= 300 | 0, 0, 0, 0; 277 nets routed again | 0, 0, 0, 0; 301 nets |
| placement, base layers, pins, outline, clock tree | frozen | unchanged (`[frozen]`) | unchanged |
| spares used | | 147 of 894 (144 by the ECO stage, three buffers by its setup mend) | 157 of 894 |
| equivalence with the resynthesized ECO RTL | proved | pass | pass |
| DRC markers, router violations, LVS, antenna (`check_antennas`) | 0, 0, clean, clean | 0, 0, clean, clean | same |
| antenna on the GDS, the kit's deck made strict | no marker | no marker | not run |
| bench on the ECO copy, coverage, mutants | pass, >= 90%, >= 85% and 70% | pass; 100% and 99.2%; 28 of 30 and 17 of 20 | pass; 100% and 99.2%; 28 of 30 and 17 of 20 |
| scan shift, four-state reset, clock tree, TopMetal2, utilization, views | pass | pass | pass |
| workload trace on the routed ECO netlist | the frozen trace, cycle for cycle | 3704 lines reproduced | 3704 lines reproduced |
| die area | at most 2,920,000 um2 | 2,911,836 um2 | 2,911,836 um2 |

Two changes closed what run 14 had left open (`runs/15_compact_block.rst`). The counters and the compare stand in one
block of spares fixed on legal sites before the detailed placement, so that the wait reaches the entry gates about
2 ns after the counters' clock instead of 3.3 ns. And the base keeps room behind the entry gates: the flow repairs
every path through them against a period 1 ns shorter, since the wait arrives there 1.5 to 2 ns after the register
that each gate reads and a change of metal cannot speed up the logic behind it.

## How it was closed

The routed base from `make flow-final` is repaired once more against sign-off's own extraction
(`flow/repair.tcl`, `make flow-repair`): the flow's estimates at global route read up to 0.5 ns apart from the extracted
wires. The repair sizes cells, adds hold buffers, buffers SRAM outputs with a far load and register clock pins with a
slow edge, and routes again only the nets that it touched. The flow repairs the stall and free-list registers against
0.5 ns more uncertainty, so that the loop keeps the margin that the ECO's counter and compare need. Runs 07 to 10 in
`runs/` give the steps and their figures.

For release 1.1 the flow also adds the spare cells and entry gates after the global placement, the counters and
compare as one fixed block, and repairs the loop's registers and the registers that the wait reaches against 0.6 ns of
margin and every path through an entry gate against 1 ns more (`constraints/cps_splitter.sdc`, mode flow). The
post-route repair then drops those margins and repairs what sign-off itself would miss: it bypasses a buffer whose only
load is the next buffer of a short path, sizes up cells on paths still short, turns a `buf_1` on a load over 320 um
into a `buf_2`, keeps delay cells out of its buffering and repairs hold against 0.08 ns. `runs/13_spares.rst` and
`runs/15_compact_block.rst` give the trials of the spare plans and the misses that led to each change.

For release 1.2 the main tree of `clk` is the project's own (`flow/clock_tree.tcl`, run before the tree builder,
which then builds `clk_ring` alone). Register pins are grouped by recursive bisection of their placement into leaves
of at most eight pins within 110 um of the group's centre; every register gets the same number of stages below the
hub, a clock gate counting as one stage and driving one buffer beside it; each driver stands at its loads' centre
and takes `buf_4`, `buf_8` or `buf_16` for its load. The clock wire estimate is 0.47 ohm/um, the resistance of the
layers the clock is routed on; the SRAM branch is fed ahead of the hub and the flow keeps its lead between 0.5 and
0.95 ns; the outline capture gates and the ECO's counter flops hang one stage nearer the hub; and the loop keeps
0.7 ns of flow margin from the tree stage on. `runs/17_clock_tree.rst` gives the reading of release 1.1's tree and
the trials.

For release 1.3 the loop margin covers every register that the pick and the allocation load, listed once in the
constraints (`loop_register_pattern`, 2,102 registers). The tree stage repairs them against 0.3 ns more than that
margin, since in run 20 it met the margin exactly on the placement estimate and global route then read the loop at
0.331 ns; run 21 keeps +0.552 ns there. The repairs at the tree stage and at global route string single-load
buffers in series on side paths (34 `buf_1` behind an entry gate at the tree stage of run 21), and such chains are
joined after each of those repairs. `shot_ready` keeps the entry margin in the flow, since it leaves through the
intake's entry gate. The post-route repair also gives a driver still over its capacitance limit its next size, and
puts two buffers ahead of the clock pin of a clock gate whose enable still misses (in run 21 the output gate of pass B,
enabled from `pass_b_ready`), since such a gate takes its edge about 1.1 ns ahead of the registers' mean. The ECO stage
keeps the counter flops in the counters' block and gives an entry gate's far loads a spare buffer
(`runs/20_frozen_outline.rst`).

For release 1.4 each SRAM input, and each cell input that an SRAM output drives, has a diffusion on its net within
35 um before global routing: its driver where that stands near (most tied inputs' tie cells), or a new
`sg13g2_antennanp` started outside the SRAM's halo at the pin and legalized with every other cell held. The SRAM's
own wire behind the pin takes up to 41% of the antenna limit, and `check_antennas` reads neither that nor the layer at
which a far driver joins, so `repair_antennas` cannot be relied on there. The post-route repair adds a diode where its
own changes leave a pin without one, and the ECO stages fail on such a pin. On the new base the ECO's wait had taken
weaker spares than it asked for; its gates now take the stronger spares of the block by exchange once the cones are
placed, and against the extraction that the hold step already reads, an ECO cell on a short setup path whose own load
makes its edge slow hands its loads to a spare buffer beside it (`runs/22_block_diodes.rst`).

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 kit
in `$PDK_ROOT`. The Murphi models need Rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants and lock through `signoff`, the RTL workload trace check, the reset crossing test, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make reset-crossing` | the event-driven test that neither end of the ring handshake changes between its own edges when the other domain's reset is asserted |
| `make flow-final` | synthesis to GDS, each stage redone when its inputs' content changes |
| `make flow-repair` | the post-route repair against sign-off's extraction, as the variant `repair` |
| `make eco-copy`, `make flow-eco` | the ECO revision's patched sources in `build/eco`, and its layout on the repaired base's spares, as the variant `eco` |
| `make flow-eco-trial` | the ECO on an unrouted base database (`ECO_TRIAL_ODB`, by default the tree's), globally routed and timed on the router's estimates |
| `make prove-eco` | the SBY proofs that mutant 100 of the ECO revision changes no output and that a block of each pass always stays free (smtbmc z3 and abc pdr with aigsmt z3; the witness `top_case` by abc bmc3 with its trace replayed on z3) |
| `make signoff` | both revisions from a clean checkout to GDS, both `signoff run`s side by side (`SIGNOFF_FLAGS=--record` records them) with the strict antenna check of each GDS beside them, and the project's own checks on each: scan shift, four-state reset, clock tree and its record, TopMetal2, utilization, loop slack (for the base also at global route), netlist trace and views |
| `make release` | `signoff run --release` on both revisions, which sign-off takes only in a run of its own |
| `make checks REVISION=eco` | one revision's own checks alone, the strict antenna check first |
| `scripts/antenna_strict.sh GDS TOP OUT` | the kit's KLayout antenna deck, made strict at run time (a diffusion protects a gate only from the layer that joins it), on a GDS; about 17 minutes on the block |
| `scripts/clock_record.sh ODB SIGNOFF_OUT OUT` | the clock tree's record of a signed-off database: census, arrivals by subtree, SRAM leads, the ECO's counter flops and sign-off's clock power by role (a step of `make signoff`) |
| `make selftest` | each own check on the bad inputs that it must reject |
| `make views` | GDS, LEF, Liberty for each corner, netlists, SPEF and SDC of each revision in `build/views/base` and `build/views/eco` |
| `make model` | the two Murphi models of the queue protocol |
| `make reset-x` | the four-state reset simulation |

The documents are in `doc/`: the specification, the interface, the protocol models, verification, the design review and
the integration notes. `runs/` keeps the run table (`runs/runs.csv`), the record of each run that decided something
and sign-off's recorded figures (`runs/signoff.csv`).

## Known weaknesses

- The metal-only ECO's room is set by the base: in run 22 its worst wait path keeps +0.213 ns of loop slack routed over
  the full list of loop registers (run 21: +0.176 ns), the wait reaches `shot_ready` with +0.162 ns to spare, and a
  counter's next state keeps +0.024 ns. On run 22's base the ECO stage of release 1.3 missed `shot_ready` by 0.412 ns,
  and two other forms of its spare choice missed by 0.170 and 0.393 ns, so the ECO's closure on a new base rests on the
  exchange of stronger spares and on the setup mend of the hold step (three spare buffers), not on margin. In run 20 a buffer chain
  and that entry gate on a long wire left the ECO 0.56 and 1.29 ns short, which the flow and the ECO stage now prevent
  (design review rows D8 and D9, run record 20), but a larger ECO on the same spares would need the base to keep more
  room behind the entry gates.
- The base's loop slack is +0.768 ns routed and +0.588 ns at global route over the full list (run 22), against R10's
  0.5 ns; the worst path into the loop registers from an input port (`pass_a_ready` into `u_merger_a.committed[3]`)
  keeps +0.362 ns, inside that port's budget, and is not counted as loop.
- The base's timing closure leans on a scripted last step: the post-route repair bypasses series buffers and sizes cells
  on paths that `repair_timing` leaves short (it made no move on a clock gate's enable from `pass_a_ready`, RSZ-0075).
  In run 22 it joined one chain of 26 buffers, bypassed one buffer, sized one cell on a short path, put two buffers
  ahead of one clock gate (`u_merger_b.u_out_gate`, -0.022 to +0.158 ns on its enable), sized no driver for
  capacitance, turned 325 `buf_1` on far loads into `buf_2` and added 36 diodes beside SRAM pins (run 21: 329 `buf_1`
  into `buf_2`). It holds SRAM outputs to 50 fF, and one, `u_outline_store.u_bank_3.u_macro/A_DOUT[16]`, stays over
  that (FLW-0923, whose lookup of the pin by name fails on its brackets); sign-off's electrical check at the kit's
  64 fF passes.
- The diodes at the SRAMs follow a placement rule, a diffusion within 35 um of each pin, and the flow checks only that
  rule. Whether a gate is protected depends on the layer at which the diffusion joins it, which only the strict
  antenna check on the GDS judges (`scripts/antenna_strict.sh`, no marker on either revision of run 22). That check is
  the project's, on the kit's deck, and takes about 17 minutes a revision; sign-off's own antenna check runs
  `check_antennas`, which passed release 1.3's two faulty nets.
- The ECO trial at the tree stage (`make flow-eco-trial`) read plan D's worst ECO path 0.4 ns worse than sign-off's
  extraction of the routed ECO, and run 13's trial at global route read one 0.9 ns better: trials rank plans, they do
  not predict the routed slack.
- The ECO stage can use only the spares that the base holds. Cells of the ECO keep their spare names
  (`spare_counters_015_sdfrbpq_1` holds a counter bit), which equivalence matches to the RTL by function. The
  resynthesized ECO cones ask for functions of which the block holds too few spares (xnor2, nand4 and nand3b) and for
  more inverters than the counters' block holds, so the ECO stage builds those from two or three spare gates and takes
  other sizes of a function, or a nand2 with joined inputs for an inverter, before it leaves the block
  (`flow/eco_spares.tcl`; in run 21 six gates built from two or three spare gates, FLW-0958, and 27 stand-ins of another
  size or a nand2, FLW-0959; run 22 builds the same six). A larger change would outrun the block.
- Sign-off's IR feed points (`[power]` in both configurations) are written by `scripts/feed_points.py` from a final DEF
  and committed. A change that resizes the core moves the east stripes, and the feed points must be written again. The
  core is now held at the frozen outline, and the committed points equal those written from run 20's final DEF.
- Base mutant 20 (the capture enable of `u_config_ring.command_frame` inverted) survives sign-off's mutant run. The ring
  end's copy of the command is held from its request until the next `ring_load`, so the register holds the same command
  whenever it is read; the argument is from the RTL and is not proved (verification chapter).
- The reset crossing test runs without delays: it shows a register that a reset reaches between that register's own
  edges, but not metastability, and the order in which two synchronizers resolve rests on their stage counts.
- Mutants 20, 23, 100, 102 and 104 survive sign-off's mutant run on the ECO revision of runs 21 and 22, because none
  of them changes what its ports show (23 is run 18's mutant 22 under a new number, and 20 is the base's survivor). Mutant 100
  is proved equivalent (`make prove-eco`). Mutants 23, 102 and 104 rest on the ECO's rule that a block of each pass
  always stays free, so that block 63 is never allocated, which `make prove-eco` proves on z3 (verification chapter).
- The SRAMs are black boxes to DRC and LVS, which use the kit's views.
- The IR drop is judged for an assumed chip grid (a TopMetal2 strap per rail every 151.2 um). A sparser chip grid needs
  it judged again (integration notes, Supply feed points).
- Release 1.2's tree misses targets, which stay open (run records 17 to 22):
  - Register skew is 0.576 ns at the slow corner in run 22 against 0.30 ns (run 21: 0.596 ns; run 18: 0.707 ns,
    0.606 ns without the two intended offsets, and the ungated registers alone spread 0.52 ns). The tree is balanced by stage count on the
    placement estimate, where it read 0.355 ns before the offsets; routing spreads the upper tree's long nets, whose
    wires detour round the macro rows. Two attempts were made (the balanced tree, trial A, and a sizing trim, trial B,
    dropped for its power and the loop); a trim against arrivals read at global route or on the extraction is the next,
    not yet tried.
  - Hold at the fast corner was +0.023 ns in run 18 and +0.020 ns in run 21 against release 1.1's +0.026 ns; run 22
    reads +0.028 ns with 758 hold buffers, but the post-route repair works to a hold margin, not to a figure, so the
    target is met by that run and not held by the flow.
  - Clock pins far from their leaf driver: in run 18 one register pin at 156 um against 150 um; in runs 21 and 22
    nine clock pins lie more than 150 um from their driver: the eight clock pins of the two-port SRAMs at 210 to
    215 um, and one register, `u_intake.i_y[0]`, at 152 um (the census of the clock record names them). One attempt.
- The SRAM clock lead is 0.76 to 0.80 ns at the slow corner but only 0.29 to 0.32 ns at the fast corner, and the
  tightest SRAM input hold slack in the clock record is 0.088 ns (run 22, `u_queue_b.u_low`, slow corner).
- The intended offset of the outline capture gates is one whole stage, so in run 22 two of the four capture subtrees
  arrive 0.18 ns before the register mean, one 0.13 ns and one within 0.03 ns of it.
- The netlist trace and scan runs add small output delays to the kit's flop models and check function only.
- The Murphi issue pipeline model works at a size where a character cannot have fill shots left after taking its last
  block, so it cannot show why the ECO needs a seventh free block.
