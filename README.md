# Waal-FEX

Waal-FEX is the electron feature extractor of a calorimeter trigger ASIC. It
receives four 64-bit layer links of a 6 x 8 tower window, aligns them by
crossing, keeps the last 32 crossings in eight SRAMs for readout on a level-1
accept, grows topological clusters around eight seed towers in four hardened
cluster engines, and sends up to four 32-bit electron objects per 100 ns
crossing. It is built in sky130 (sky130hd cells) at 80 MHz.

![Top level after placement](runs/waal_fex-place.png)

The top level after placement: the eight SRAMs turned a quarter turn along
the north edge, the four engines along the south edge, the aligner at the
west end of the spine and the sorter and readout at the east end.

## Status

Both levels are synthesized, placed on their designed floorplans, given
clock trees and globally routed. Nothing is detail-routed yet, so there is
no GDS and no full sign-off run; the design is **not signed off**. The RTL is
complete and not yet frozen. Open items, with their figures, stand in
`signoff/pending`.

| target | limit | measured | run, commit |
|---|---|---|---|
| crossing rate | one every 8 cycles | 8 cycles | testbench `+test=workload`, `a3aa45f` |
| latency, last link word to last object | 22 cycles at most | 17 cycles at every DIVIDERS 2 to 6 | `make test-dividers`, `a3aa45f` |
| engine cells | about 17,000 | 15,882 synthesized, 17,235 placed (DIVIDERS 2) | run 04 |
| top cells | about 12,000 of its own | 14,502 placed, 32 scan retiming flops included | run 04 |
| engine setup at placement, ss | within 5% of 12.5 ns (−0.63 ns) | −0.182 ns (−0.096 after global route) | run 04 |
| top setup at placement, ss | within 5% of 12.5 ns | +0.658 ns (+0.137 after global route) | run 04 |
| hold at ff | met | engine +0.088 ns, top +0.069 ns at placement | run 04 |
| engine outline | roughly square, 54% starting utilization | 579.2 x 579.2 um, 54% | run 04 |
| top outline | about 2 to 1, between 2.0 and 2.3 | 3,630 x 1,619.0 um, 2.24 to 1 | run 04 |
| channels between engines | 40 um at most | 30 um | floorplan check |
| spine wiring | 70% of tracks at most | 39% of the met1 to met5 horizontal tracks in signal wires; with the router's reserve 100.9%, 224 horizontal edges overflowing | run 04 |
| static IR drop | 1.5% per rail at each level | not analysed yet | |
| mutants caught | 85% of 30, 70% of 20 in control | engine 29 of 30 and 20 of 20 (27 and 19 by the top's bench alone); top 27 of 30 and 20 of 20 | CI |
| sign-off | SIGNOFF PASS at every level | not run | |

Figures at the top that involve the SRAMs rest on their typical-only timing
view and are estimates, as are the top's figures through the engines, which
come from the placed engine's abstract.

Closed so far: the specification, interface and register map (the
interface's Register ring section), the reference model, the RTL of both
levels, the testbench with its mutants at both levels, constraints for both
modes at both levels, and both levels placed on their designed floorplans
within 5% of the period at ss. Open: the global-route overflow along the
spine, detailed routing and GDS, the engines' routed views, flat timing,
static IR drop, coverage, the scan shift and four-state simulations, RTL
freeze and the full sign-off of both levels.

## Using it

The checks that run on every landing:

    make ci

This runs `.ci/run`'s steps: the testbench and mutants at both levels with
`signoff`, the engine through global placement with its floorplan and
constraint checks and an equivalence proof against its RTL, and the early
sign-off of both levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | every testbench run in Verilator and in the simulator |
| `make test-dividers` | the testbench at every legal `DIVIDERS` |
| `make engine-dividers` | the engine's synthesized cells at every legal `DIVIDERS` |
| `make engine-groute`, `make top-groute` | a level from synthesis to global route, one database a stage under `build/` |
| `make top-route-usage` | track use of the spine and the SRAM gaps after global route |
| `make floorplan-check-engine`, `make floorplan-check-top` | the floorplan, scan, constraint and grid targets of a placed level |
| `make runs-picture-LEVEL.STAGE` | a layout picture for `runs/` (needs ImageMagick) |

A stage is rebuilt when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Tools

The project needs the machine's installed tools: the `signoff` command, which
is the project's sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
Verilator, Yosys, OpenROAD and KLayout. `scripts/install_deps.sh` checks for
them and installs the Debian packages the checks use.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `common/` (ring, configuration transfer, synchronizers, clock gate and SRAM wrappers), `engine/` (`cluster_engine`), `top/` (`waal_fex`) |
| `tb/`, `model/`, `tests/cases/` | testbenches, the reference model and the generated stimulus and expected results |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `tools/`, `scripts/` | the layout flow library and each level's setup, floorplan, clock and ECO scripts; tool layer; checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface (ports, formats, register map), integration notes, design review |
| `runs/` | the run table, run records and layout pictures |
