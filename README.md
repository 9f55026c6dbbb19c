# Waal-FEX

Waal-FEX is the electron feature extractor of a calorimeter trigger ASIC. It
receives four 64-bit layer links of a 6 x 8 tower window, aligns them by
crossing, keeps the last 32 crossings in eight SRAMs for readout on a level-1
accept, grows topological clusters around eight seed towers in four hardened
cluster engines, and sends up to four 32-bit electron objects per 100 ns
crossing. It is built in sky130 (sky130hd cells) at 80 MHz.

![Top level after routing](runs/waal_fex-final.png)

The routed top level: the eight SRAMs turned a quarter turn along the north
edge, the four engines along the south edge, the aligner at the west end of
the spine and the sorter and readout at the east end.

## Status

Both levels are laid out to GDS and have been through a whole sign-off run
each (run 05), and both are signed off (SIGNOFF PASS). The RTL is frozen at commit `a3aa45f`; after freeze an RTL change
needs a reason from a report, a review or a failing test. No sign-off item
is open, so `signoff/pending` is empty; what remains to be done is listed
below.

| target | limit | measured | run |
|---|---|---|---|
| crossing rate | one every 8 cycles | 8 cycles | testbench `+test=workload` |
| latency, last link word to last object | 22 cycles at most | 17 cycles at every DIVIDERS 2 to 6 | `make test-dividers` |
| engine cells | 34,000 at most | 15,449 synthesized, 18,369 placed | run 05 |
| top cells | 24,000 at most | 8,302 synthesized, 18,966 placed | run 05 |
| engine setup and hold | met at ss and ff | +0.194 ns, +0.068 ns (sign-off) | run 05 |
| top setup and hold | met at ss and ff | +0.129 ns, +0.061 ns (sign-off, engines by their views) | run 05 |
| flat setup and hold | met | +0.112 ns, +0.057 ns (`make flat-timing`) | run 05 |
| engine outline | roughly square, 54% starting utilization | 577.5 x 577.5 um, 54% | run 05 |
| top outline | between 2.0 and 2.3 to 1 | 3,684.0 x 1,636.98 um, 2.25 to 1 | run 05 |
| channels between engines | 40 um at most | 30 um | floorplan check |
| spine wiring | 70% of tracks at most | 44.5% of the horizontal tracks in signal wires | run 05 |
| static IR drop | 1.5% per rail at each level | engine 0.01%, top 1.26% | run 05 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| mutants caught | 26 of 30, 14 of 20 in control | engine 29 and 20 (27 and 19 by its own bench); top 27 and 20 | CI |
| scan shift | every chain | 25 of 25 chains, longest 848 flops | run 05 |
| sign-off | SIGNOFF PASS at every level | engine PASS; top PASS | run 05, and `make signoff` from a fresh clone |

Figures at the top that involve the SRAMs rest on their typical-only timing
view and are estimates. The top's own sign-off times the engines by their
Liberty views; flat timing times them from their netlists and parasitics.

Still to do: the ECO of the front-fraction numerator on the signed-off
engine database, with its own sign-off configuration; the flow's own
equivalence job for the top (the sign-off's equivalence and RTL checks of
the top pass); metal density fill, which sign-off does not check. Four
mutants survive with no test. None of them changes a port under inputs
that the interface allows, and three of them leave a part of the design
checked by reading only (Waal-FEX specification, Surviving mutants).

## Using it

The checks that run on every landing:

    make ci

This runs `.ci/run`'s steps: the testbench, coverage and mutants at both
levels with `signoff`, the engine through global placement with its
floorplan and constraint checks and an equivalence proof against its RTL,
scan shift and four-state reset on the placed engine with the bad cases they
must reject, and the early sign-off of both levels. Outside CI:

    make signoff

rebuilds both levels to GDS, runs `signoff` at each level, then the
project's own checks of what the command does not measure: the floorplan and
scan targets, the spine's track share, scan shift through every chain and
the four-state reset check on the final netlists, flat timing across the
levels, and the clock reports (insertion delay, skew and clock-path slew).
From a fresh clone it took 42 minutes at commit `a82efe4` (13 steps
passed, 0 failed), most of it the top's sign-off run, and reproduced the
figures of run 05 exactly. Other targets:

| target | what it does |
|---|---|
| `make bench` | every testbench run in Verilator and in the simulator |
| `make test-dividers` | the testbench at every legal `DIVIDERS` |
| `make engine-dividers` | the engine's synthesized cells at every legal `DIVIDERS`; the figures of each run are kept in one table (Waal-FEX specification, Cell counts) |
| `make cells-engine`, `make cells-top` | a level's placed cells by kind, from its final database or the stage that `CELL_STAGE` names; `make cells-stages-engine` and `make cells-stages-top` count every stage |
| `make engine-gds`, `make top-gds` | a level from synthesis to GDS, one database a stage under `build/` |
| `make engine-abstract` | the routed engine's LEF and timing views for the top |
| `make top-route-usage` | track use of the spine and the SRAM gaps after global route |
| `make floorplan-check-engine`, `make floorplan-check-top` | the floorplan, scan, constraint and grid targets of a placed level |
| `make scan-shift-engine`, `make scan-shift-top` | scan shift through every chain of a final netlist |
| `make reset-check-engine`, `make reset-check-top` | no control output unknown after reset, in four states |
| `make flat-timing` | flat timing of both levels in both modes at ss and ff, and the engine port budgets against it |
| `make clock-report-engine`, `make clock-report-top` | clock insertion delay, skew and slew of each level |
| `make runs-picture-LEVEL.STAGE` | a layout picture for `runs/` (needs ImageMagick) |
| `make top-abstract` | the routed top's LEF and timing views for the chip |
| `make handoff` | the hand-off views of the signed-off block in `build/handoff/signed` with a manifest (`HANDOFF_SET=eco` for the ECO'd block), as in the integration notes (Hand-off) |
| `make handoff-case` | the bad cases that the hand-off checks must reject |

A stage is rebuilt when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Tools

The project needs the machine's installed tools: the `signoff` command, which
is the project's sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
Verilator, Icarus Verilog, Yosys, OpenROAD (with `sta`) and KLayout. `scripts/install_deps.sh` checks for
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
