# Concertina-CPS

Concertina-CPS is the character-projection shot splitter of an electron-beam writer's pattern data path chip. It takes
one stream of character shots from the proximity-dose block and produces the two pass streams of the deflection
sequencer, on grids staggered by half a subfield. Characters that cross a subfield boundary are sent clipped to their
home subfield, and their VSB fill shots wait in boundary queues until the sequencer reaches the neighbouring subfield.
The block is one flat level, `cps_splitter`, on IHP SG13G2 at 133 MHz, with eight kit SRAMs.

![placement](doc/images/placement.png)

**Status: not signed off.** The design is placed; the clock tree, routing and sign-off are under way (see the table
and `signoff/pending`).

## Targets and results

FIGURES_TABLE

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and the IHP SG13G2 kit in `$PDK_ROOT`. The Murphi models need Rumur
(Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench runs through `signoff`, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make flow-place` | synthesis to detailed placement |
| `make model` | the two Murphi models of the queue protocol |
| `make reset-x` | the four-state reset simulation |

The documents are in `doc/`: the specification, the interface, the protocol models, the design review and the
integration notes. `runs/` keeps the run table and the record of each run that decided something.
