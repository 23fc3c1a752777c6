# Waialeale-IXF

Waialeale-IXF is the instruction-extension fabric of an edge vision and
voice SoC, built in sky130 (sky130_fd_sc_hd) at 111.375 MHz. The SoC's RV32
core issues custom instructions to it at up to one per cycle. Each
instruction reads three 128-bit registers from a 16-entry register file
(four read and two write ports), runs through a configured datapath in
four identical tiles of five rows, and writes one 128-bit result back. The
datapath comes from one of sixteen contexts held in eight SRAMs and loaded
on demand. An AXI4-Lite port writes the contexts and reads the analog
team's thermal and process sensor, which sits inside the block.

The block has two levels: the tile `ixf_tile`, hardened once and placed
four times, and the top `ixf_top`. The specification is in
[doc/specification.rst](doc/specification.rst), what is seen at the ports
and registers in [doc/interface.rst](doc/interface.rst), and the review
findings in [doc/design_review.rst](doc/design_review.rst).

![Top level after routing (run t43)](doc/images/ixf_top_routed.png)

## Status

The RTL is frozen (commit f46af2a), with the outline of 2,450 by 2,040 um
computed in the floorplan chapter. The tile is signed off: its whole
sign-off run gives SIGNOFF PASS (run s06, on commit 6eccaca). The top is
routed with no router violation and has been through its ECO (run t43,
built from commit 04f448c); its whole sign-off with the present pending
list (s13) gives `SIGNOFF OPEN ixf_top (not signed off): 30 passed; open:
electrical`. Setup (+0.412 ns) and hold (+0.058 ns) are met at every
corner, and clocks, DRC, antennas, LVS, drop, bench, coverage and mutants
pass. Electrical is open (slew at 292 pins and load at one pin), so the
block as a whole is not signed off. Figures below come from
commit 04f448c for the top and 6eccaca for the tile, unless a row says
otherwise.

Closed:

- specification, interface and the table of both design reviews;
- reference model, RTL (frozen) and self-checking testbench (ten runs; at
  the top 99.8% of lines and 99.1% of branches, mutants to the bars);
- constraints by mode, and the sign-off configurations of both levels;
- the tile from synthesis to GDS, signed off;
- the top from synthesis to GDS: floorplan, scan chains, clock tree
  balanced against the tiles' insertion, `axi_clk` delayed to `clk`'s
  mean, the `test_mode` and `scan_en` trees repaired on the cells' final
  places, routing with no router violation, no antenna and no DRC
  violation, an ECO stage on the kit's slow-corner extraction, setup,
  hold and clocks met at sign-off;
- flat timing across both levels at ss and ff, the static drop at the
  sensor's supply pins and summed over the levels, the scan shift
  simulation through every chain at both levels, and the keep-out and
  utilization rules on the final layouts.

Open (each stands in [signoff/pending](signoff/pending)):

- slew over the limit at 292 pins at ss (s12): 116 at the returning
  chain's repeaters, whose wires the router takes down into the bus
  channels and band where met5 over the tile row runs out of tracks, and
  176 on tile pins and long nets of the loader and the spine, whose
  repeaters the ECO finds no rows for; one SRAM data output at 27.64 fF
  against 27.56 fF;
- eight of the 64 tile budget figures in the four places, all early
  arrivals, missed by up to 0.169 ns, which the tiles' own hold margins
  absorb (flat hold passes);
- the locked cell counts, which the pending list shows to misstate the
  requirements' estimates.

Also open: `axi_clk`'s registers sit 0.78 ns ahead of `clk`'s mean at ss,
0.37 ns at tt and 0.20 ns at ff (s12; 3.96 ns at ss on t38). Its delay
cells are aimed on placement's wires, where `clk`'s tree grows more on
routing, and the ECO's re-aim found them already the largest cell of
their width; an added cell in the ECO is the next step. Not run as
a whole: `make signoff` (its parts ran one by one for s06 and s12); the
scan shift simulation on gate delays and a capture cycle.

Two mutants survive the top's bench (the reset value of the loader's
configuration word index and tile 2's row-0 valid when it is not chained).
Each was applied to a copy of the RTL and run through every bench run,
which all passed: nothing at the ports depends on them, because an idle
row's register and the index before its first valid word are never seen.
They are listed here, not tested.

Figures below name their run in [runs/](runs/README.rst).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss, 1.60 V, 100 C with 5% OCV, both clocks, both modes: tile | slack >= 0 | +0.126 ns, signed off | s06 |
| Hold at every corner: tile | slack >= 0 | +0.016 ns, signed off | s06 |
| Setup: top | slack >= 0 | +0.412 ns | s12 |
| Hold at every corner: top | slack >= 0 | +0.058 ns | s12 |
| Flat timing across both levels, ss and ff | met | setup +0.289 ns, hold +0.058 ns | s12, s06 |
| Tile budgets in all four places | met | 56 of 64 figures met, all late ones; worst -0.169 ns (early config_data at tiles 1 and 2) | s12, s06 |
| One-row ALU instruction, issue to written result | <= 5 cycles | 4 cycles | bench, s06 and s12 |
| Throughput, sustained | 1 instruction per cycle | 1.000 | bench, s06 and s12 |
| Static drop per rail, summed over the levels | within 3% | 0.618% (top 0.611% at a tile, tile 0.008%) | s12, s06 |
| Static drop in the top (its share) | within 2% | 1.280% VDD, 1.243% VSS, fed at the die edge | s12 |
| Static drop at the sensor's supply pins | within 2% | 0.693% VDD, 0.696% VSS | s12 |
| Sensor interface timing at the macro pins | met | met within the top's setup and hold (+0.412 ns, +0.058 ns) | s12 |
| Sensor keep-out (no cell in the ring, no foreign met1 to met3 wire) | clean | clean on the final layout | t43 |
| Design rules (slew, load) | none over | 292 pins over slew, 1 over load | s12 |
| Block area | under 7 mm2 | 5.00 mm2 (2,450 x 2,040 um, 1.20:1) | t43 |
| Channels between tiles | at most 40 um | 39.56 um | t43 |
| Cells, four tiles and the top | about 105,000 | 93,297 at five rows | s12 |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's source checks (lock, design, bench,
coverage, mutants) at both levels, the project's own simulations, both
levels at full size through detailed routing to GDS (the top with its
ECO), `signoff run --early` on each placed level and the sign-off's
placement, grid, routing, constraint and macro groups on each final
layout, the floorplan and scan rule check, the keep-out and utilization
rules on the final layouts, the scan shift simulation at both levels,
equivalence of each level's final netlist with the RTL, the
synchronous-reset check and every own check's bad case. The flow's gate
fails on a router violation or negative slack that signoff/pending does
not list. It ends with a line `ci: N passed, N failed`. On this machine a
clean run takes about 65 minutes (31 steps). The last clean run of
`.ci/run` (a fresh clone, an empty HOME) passed every step on commit
04f448c (`ci: 31 passed, 0 failed`, 3,906 s) and repeated t43's ECO
exactly (setup +0.329 ns, hold +0.043 ns, 475 pins at or over a limit on
the ECO's extraction); the one before passed on commit 4303049 (3,638 s)
and repeated t41. The commits after 04f448c change records, chapters,
this page and the pending list only.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off on the tile and then the top, and runs the own checks that
read their results (flat timing, tile budgets, drop at the sensor), in
about 2 hours on this machine. It is not part of CI.

Other targets are listed by `make help`. The main ones:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | synthesized netlists in build/ixf_tile, build/ixf_top |
| `make tile-final` | the tile from floorplan to GDS, DEF and netlist |
| `make tile-views` | the tile's abstract and timing views |
| `make top-place`, `make top-grt` | the top placed, and routed globally |
| `make top-route`, `make top-eco`, `make top-final` | the top routed, after its ECO, and to GDS |
| `make signoff` | both levels to GDS, their sign-off and the own checks |
| `make sim`, `make reset-sim` | every bench run, and the four-state reset run |
| `make equiv` | each level's netlist proved equal to its RTL |

`build/` holds every result and is never committed. Each layout stage is
redone only when the hash of its inputs changes.

## Tools

The sign-off command `signoff` judges the design, with its configurations
in [signoff/](signoff/) and the open items in
[signoff/pending](signoff/pending). Synthesis, layout, simulation and
equivalence are run by the tools that [tools/README.rst](tools/README.rst)
names, with their versions and the step each one runs. The layout scripts
in flow/ and the constraints in constraints/ use OpenROAD's commands and
the OpenROAD flow scripts' variables. Pictures, the GDS merge and the
sign-off's own checks use open tools (OpenROAD, KLayout, Magic, Netgen,
Verilator). The PDK is sky130A with its SRAM macros, from `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | the design, one module per file |
| model/ | the reference model |
| tb/ | the self-checking testbench and the simulation models of the SRAM, the sensor and the clock gate |
| constraints/ | SDC for each level and mode |
| flow/ | floorplan, power grid, scan, clock tree and routing scripts |
| tools/ | synthesis script and the make rules that run the tools |
| views/ | the sensor's LEF and Liberty |
| signoff/, designs/ | sign-off configurations, locked limits, design files |
| checks/ | the project's own checks |
| doc/ | specification, interface, floorplan, budgets, review |
| runs/ | the run table and a record of each deciding run |
| tests/ | unit tests, test inputs (tests/cases) |
