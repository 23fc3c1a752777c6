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

![Top level after routing (run t25)](doc/images/ixf_top_routed.png)

## Status

The tile is signed off: its whole sign-off run gives SIGNOFF PASS (run
s05, on commit fb0af31). The top is routed with no router violation (run t25) and its first
whole sign-off (s04) passes 24 checks, among them the bench, coverage,
mutants, DRC, LVS and drop, but fails on setup slack, electrical limits,
clock skew at the loader's port registers and antennas, so the block as
a whole is not signed off. The RTL is not frozen yet.

Closed:

- specification, interface and the table of both design reviews;
- reference model, RTL and self-checking testbench (ten runs; at the top
  99.8% of lines and 99.1% of branches, 96.7% of mutants);
- constraints by mode, and the sign-off configurations of both levels;
- the tile from synthesis to GDS, signed off;
- the top's floorplan, placement, clock tree and routing, with the
  floorplan and scan rule check and the synchronous-reset check passing.

Open (each stands in [signoff/pending](signoff/pending)):

- the top's setup slack, -0.622 ns into tile 3's operand capture (s04);
- slew on the tiles' `test_mode` net, one SRAM output's load, the
  loader's port skew and clock slew, and 94 antenna nets at the top;
- detailed routing of the spine has no margin (run t27 left 2,407
  violations where t25 left none), so CI runs the top only to placement;
- the top's placed slack before repair (-2.75 ns, +0.17 ns after the tree
  and repair), read by CI's gate;
- not written yet: flat timing across both levels, the tile budgets in all
  four places, static drop at the sensor's supply pins and across both
  levels, and the scan shift simulation.

Figures below name their run in [runs/](runs/README.rst).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss, 1.60 V, 100 C with 5% OCV, both clocks, both modes: tile | slack >= 0 | +0.126 ns, signed off | s05 |
| Hold at every corner: tile | slack >= 0 | +0.016 ns, signed off | s05 |
| Setup: top | slack >= 0 | -0.622 ns (44 endpoints) | s04 |
| Hold at every corner: top | slack >= 0 | +0.114 ns | s04 |
| One-row ALU instruction, issue to written result | <= 5 cycles | 4 cycles | bench, s04 and s05 |
| Throughput, sustained | 1 instruction per cycle | 1.000 | bench, s04 and s05 |
| Tile budgets in all four places | met | not measured | -- |
| Flat timing across both levels | met | not run | -- |
| Static drop per rail (tile 1.0%, top 2.0%) | within 3% | tile 0.010%, top 0.058%, each fed over all its pins | s05, s04 |
| Static drop at the sensor's supply pins | within 2% | not run | -- |
| Sensor interface timing at the macro pins | met | not judged on its own; the worst paths that s04 reports are not at the sensor | s04 |
| Sensor keep-out (no cell in the ring, no foreign met1 to met3 wire) | clean | clean (rule check, 21 rules) | t25 |
| Block area | under 7 mm2 | 5.00 mm2 (2,450 x 2,040 um) | t25 |
| Channels between tiles | at most 40 um | 39.56 um | t25 |
| Cells, four tiles and the top | about 105,000 | 92,460 at five rows | s04 |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's source checks (lock, design, bench,
mutants) at both levels, the project's own simulations, the layout flow at
full size as far as each level goes, `signoff run --early` on each placed
level, the floorplan and scan rule check, equivalence of each level's last
netlist with the RTL and the synchronous-reset check. It ends with a line
`ci: N passed, N failed`. On this machine a clean run takes about 31
minutes (20 steps, the top's sign-off function checks with their mutants
the longest at 11 minutes).

Other targets are listed by `make help`. The main ones:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | synthesized netlists in build/ixf_tile, build/ixf_top |
| `make tile-final` | the tile from floorplan to GDS, DEF and netlist |
| `make tile-views` | the tile's abstract and timing views |
| `make top-place`, `make top-grt` | the top placed, and routed globally |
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
