# Concertina-CPS

Concertina-CPS is the character-projection shot splitter of an electron-beam writer's pattern data path chip. It takes
one stream of character shots from the proximity-dose block and produces the two pass streams of the deflection
sequencer, on grids staggered by half a subfield. Characters that cross a subfield boundary are sent clipped to their
home subfield, and their VSB fill shots wait in boundary queues until the sequencer reaches the neighbouring subfield.
The block is one flat level, `cps_splitter`, on IHP SG13G2 at 133 MHz, with eight kit SRAMs.

![placement of run 06: four SRAM rows, two logic bands and the hub](doc/images/layout.png)

**Not signed off.** The design is routed to GDS with clean router, LVS, antenna and power grid checks, but setup misses by
0.53 ns at the slow corner, hold by 0.05 ns at the fast corner, a few nets break slew and capacitance limits, and the
fill-shot loop lacks the 0.5 ns margin that the ECO needs. Each miss stands in `signoff/pending`.

## Targets and results

Run 06 is the flow at commit cbebae5 on the RTL of commit 1ebb720 with `signoff run` whole on its routed database;
its record is `runs/06_routed_signoff.rst`. Bench figures are from `signoff run --only lock,design,bench,mutants` at
commit 8eab5aa.

| target | limit | result | run |
|---|---|---|---|
| clock `clk`, slow corner setup | 7.52 ns, slack >= 0 | -0.531 ns, 200 endpoints | 06 |
| hold, fast corner | slack >= 0 | -0.051 ns, 3 endpoints | 06 |
| placed slow-corner WNS (flow estimate) | >= -0.38 ns | 0.00 ns | 06 |
| fill-shot loop slack, slow corner | >= 0.5 ns | -0.146 ns routed, +0.053 ns at the clock tree | 06 |
| peak rate | >= 1000 per mille | 1000 | bench, 8eab5aa |
| non-crossing latency | <= 8 cycles | 6 | bench, 8eab5aa |
| static IR drop per rail | <= 3% | 0.11% VDD, 0.10% VSS (fed over all TopMetal1 pins) | 06 |
| starting utilization | 53% | 52.9% at the floorplan, 59.3% routed; core 2334.2 by 1168.0 um | 06 |
| global-route overflow | 0 | 0 | 06 |
| router violations, DRC markers | 0 | 0, 0 | 06 |
| LVS, antenna | clean | clean | 06 |
| line and branch coverage | >= 90% | 100%, 98.3% | 06 |
| mutants caught | >= 26 of 30, >= 14 of 20 | 29 of 30, 19 of 20 | 06 |
| cells | about 30,000 | 35,616 logic cells (sign-off's count), 6,036 flops | 06 |
| power on the workload | | 50.4 mW | 06 |
| `CLIP_LANES` | 4 to 7, 7 planned | 7 | 01 |

The design has one level, so flat timing across a hierarchy does not apply.

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The Murphi models need
Rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and lock through `signoff`, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make flow-final` | synthesis to GDS, each stage redone when its inputs' content changes |
| `make model` | the two Murphi models of the queue protocol |
| `make reset-x` | the four-state reset simulation |

`signoff run signoff/cps_splitter.toml` judges the routed design. The documents are in `doc/`: the specification, the
interface, the protocol models, verification, the design review and the integration notes. `runs/` keeps the run table
(`runs/runs.csv`) and the record of each run that decided something.

Not yet done: the RTL freeze with its frozen workload trace, the scan shift simulation through every chain, the clock
tree measurement script, the TopMetal2 spacing check, the hand-off views in the Makefile and the ECO.
