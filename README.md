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

![Top level after placement](doc/images/ixf_top_placed.png)

## Status

STATUS_TEXT

## Targets

TARGETS_TABLE

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's source checks (lock, design, bench,
mutants) at both levels, the project's own simulations, the layout flow at
full size as far as each level goes, `signoff run --early` on each placed
level, the floorplan and scan rule check, equivalence of each level's last
netlist with the RTL and the synchronous-reset check. It ends with a line
`ci: N passed, N failed`.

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
