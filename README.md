# Waal-FEX

Waal-FEX is the electron feature extractor of a calorimeter trigger ASIC. It
receives four 64-bit layer links of a 6 x 8 tower window, aligns them by
crossing, keeps the last 32 crossings in eight SRAMs for readout on a level-1
accept, grows topological clusters around eight seed towers in four hardened
cluster engines, and sends up to four 32-bit electron objects per 100 ns
crossing. It is built in sky130 (sky130hd cells) at 80 MHz.

![Top level after routing](runs/waal_fex-final.png)

The routed top level of run 16 (release 1.5): the eight SRAMs turned a quarter turn along the north
edge, the four engines along the south edge, the aligner at the west end of
the spine and the sorter and readout at the east end.

Waal-FEX L64 (`waal_fex_l64`) is a second product from the same source
for a longer level-1 latency: a latency buffer of 64 crossings on eight
2 KB SRAMs, the function that the base ships with both of its changes
made after sign-off, and the ECO'd engine reused as a hardened block
(Waal-FEX specification, Derivative: Waal-FEX L64).

## Status

Release 1.5 is commit `436c867`: release 1.4 with two faults of the top's
RTL mended in both products, the apply that came one cycle early when the
aligner relocked and the ring side's status copy that outlived a long core
reset (run record Top mends). The top and Waal-FEX L64 are laid out again
on the mended RTL (runs 16 and 18), and the ECO'd chip is rebuilt on the
new top (run 17); the engine and the ECO'd engine are unchanged, byte for
byte. The base's two top netlists moved with the mends, and their recorded
hashes are renewed (`make base-identity`). `SIGNOFF_ARGS=--release make
signoff` from a fresh clone at `436c867` ran uninterrupted in 134
minutes: 51 steps passed, 3 open and 0 failed. The engine, the top, the
ECO'd engine, the ECO'd chip and L64 give SIGNOFF PASS under the release
bars with 29, 31, 30, 32 and 31 checks, on final DEFs identical to those
of runs 16 to 18. The listed misses of the spare dry runs were then given
these layouts' figures (`ed75685`), and both dry runs and their cases
passed again on that run's build. The open steps are the base top's
clock network power, 6.013 mW against its 5.0 mW target, and the engine's
starting utilization, now measured on the cells that placement starts
from: 59.9% against its 54% target, which the engine's die area goal
leaves no room to meet, and L64's spare reach derived on run 18, 420 um
against the 470 um that its pool was placed with (`signoff/pending`). Every ECO script runs on the
new layouts, so none stands outside the build.

Release 1.4 is commit `22cc49a`: the base as released in 1.3 (its
synthesized netlists and final DEFs byte for byte) with Waal-FEX L64 beside
it (run 15). `SIGNOFF_ARGS=--release make signoff` from a fresh clone at
`22cc49a` ran uninterrupted in 161 minutes: 52 steps passed, 1 open and 0
failed. The engine, the top, the ECO'd engine, the ECO'd chip and L64 give
SIGNOFF PASS under the release bars with 29, 31, 30, 32 and 31 checks
(`lock` and `record` among them), and every L64 step passed, its clock
budgets, derived from its own floorplan, among them (table below). The open
step is the base top's clock network power, 5.827 mW against its 5.0 mW
target (`signoff/pending`). The base's four synthesized netlists are the
released ones byte for byte (`make base-identity`).

Release 1.3 is commit `6371b94`: release 1.2's engine, the top with its
spare pool placed by floorplan region at a reach derived from timing
(Waal-FEX specification, Spare cells; run record Top spares by floorplan
region) and its hold repair held to the margin (same record, Hold
buffers), and a second change made at the top in the metal layers only,
the plateau rule of the peak check, on the top's spares (Waal-FEX
specification, ECO: plateau rule of the peak check; run record Top
metal-only ECO). The ECO'd chip carries both changes. Release 1.3's run
is `SIGNOFF_ARGS=--release make signoff` from a fresh clone at `66a4534`,
which adds only the specification's limits for Waal-FEX L64 to
`6371b94` and changes no built result: 36 steps passed, 1 open and 0
failed, in 116 minutes, uninterrupted. The engine, the top, the ECO'd
engine and the ECO'd chip give SIGNOFF PASS under the release bars with
29, 31, 30 and 32 checks (`lock` and `record` among them). The open step
is the top's clock network power, 5.827 mW against its 5.0 mW target
(`signoff/pending`), still above release 1.1's 5.776 mW. An earlier
release run at `a210c34` had failed only the ECO'd chip's `record` check,
since `runs/signoff.csv` lacked its touched-cell figure.

Release 1.2 is commit `3d4b772`: release 1.1 with spare cells at both
levels (Waal-FEX specification, Floorplan, Spare cells; run record Spare
cells) and the presampler ECO made again in the metal layers only, on the
engine's spares (run record Metal-only presampler ECO).
`SIGNOFF_ARGS=--release make signoff` from a fresh clone at `3d4b772`
passed in 97 minutes: 33 steps passed, 1 open and 0 failed. All four
sign-off configurations give SIGNOFF PASS under the release bars, with 29,
31, 30 and 32 checks passed (engine, top, ECO'd engine, ECO'd chip; `lock`
and `record` among them, since the clone's parent holds the specification's
lock). The open step is the top's clock network power, 5.838 mW against
its 5.0 mW target (`signoff/pending`); clock network power is also above
release 1.1's at both levels (table below). The metal-only ECO is the ECO
of record; the all-layer ECO of releases 1.0 and 1.1 stays buildable at
their commits.

Release 1.1 is commit `658bf2d`: the frozen RTL (commit `a3aa45f`, with the
ECO's patch in `eco/`) with clock trees designed from the floorplan at both
levels (Waal-FEX specification, Clocking; run record Designed clock
trees). `SIGNOFF_ARGS=--release make signoff` from a fresh clone at
`658bf2d` passed: all four sign-off configurations give SIGNOFF PASS under
the release bars (28, 30, 29 and 31 checks, in a clone whose parent held no
lock, so `lock` was not applicable), 30 steps passed, 1 open and 0 failed,
in 75 minutes. The
open step is the top's clock network power, 5.776 mW against its 5.0 mW
target, which stands in `signoff/pending` after three attempts.

Release 1.0 is commit `da297b5`, signed off with the tree builder's own
clock trees (run 06, and run 07 after the presampler ECO), where
`SIGNOFF_ARGS=--release make signoff` passed from a fresh clone (27 steps,
94 minutes).

Placed cells are the function's cells; the spares are counted apart.
Release 1.1's figures stand in the README at its commit `658bf2d`.

| target | limit | release 1.5 (run 16) | ECO'd chip on run 16 (run 17) | Waal-FEX L64 (run 18) |
|---|---|---|---|---|
| crossing rate | one every 8 cycles | 8 cycles | 8 cycles | 8 cycles |
| latency, last link word to last object | 22 cycles at most | 17 cycles | 17 cycles | 17 cycles |
| engine cells | 34,000 at most | 15,449 synthesized, 17,802 placed, 400 spares | 15,636 synthesized, the same cells, 75 spares used | the ECO'd engine as signed off |
| top cells | 24,000 at most | 8,451 synthesized, 17,036 placed, 4,495 spares | 8,455 synthesized, the same cells, 153 spares used | 8,640 synthesized, 17,292 placed, 6,302 spares |
| engine setup and hold (sign-off) | +0.10 and +0.03 ns from release 1.2 | +0.245 ns, +0.071 ns | +0.242 ns, +0.072 ns | +0.242 ns, +0.072 ns (the ECO'd engine) |
| top setup and hold (sign-off, engines by their views) | +0.10 and +0.03 ns | +0.322 ns, +0.054 ns | +0.318 ns, +0.055 ns | +0.216 ns, +0.071 ns |
| flat setup and hold (`make flat-timing`, `make flat-timing-l64`) | +0.10 and +0.03 ns | +0.322 ns, +0.054 ns | +0.318 ns, +0.055 ns | +0.216 ns, +0.071 ns |
| engine port budgets, flat | every group within its budget | met, column bus 5.28 of 6.0 ns, candidates 6.44 of 8.0 ns | met | met, column bus 5.57 of 6.0 ns, candidates 6.24 of 8.0 ns |
| clock insertion at ss: engine (sign-off), top's registers (late mean) | 2.3 and 4.5 ns (L64: 4.7 ns) | 2.219 ns, 4.175 ns | the same | the ECO'd engine's, 4.428 ns |
| clock tree buffers, engine and top; top hold buffers | 300, 500 and 1,200 (L64: 540 and 300) | 285, 492 and 144 | the same | the ECO'd engine's, 497 and 245 |
| clock network power, engine and top | 1.0 and 5.0 mW (L64: 6.2 mW) | 0.8898 and 6.013 mW (both missed, open) | | 5.854 mW (top) |
| power, engine and top (sign-off; top with the SRAMs at 6 mW in brackets) | within 1% of the release before | 4.529 and 111.04 mW (86.41) | 4.550 and 111.23 mW (86.60) | top 121.98 mW (86.48) |
| ECO instances touched (`make engine-eco-touched`, `make top-eco-touched`) | 2% of the level's placed cells at most | | engine 103 of 365, top 161 of 431, no cell added, removed, resized or moved | none: both changes are in L64's RTL |
| spare pool (`make spares-engine`, `make spares-top`, `make spares-l64`) | the plan's counts; distance 280 um and each top's derived reach | 400 and 4,495 spares, 271 and 610 um (reach 650 um) | 325 free in each engine, 4,342 at the top | 6,302 spares, 390 um (the flow's reach 470 um; 420 um derived on run 18, open) |
| dry runs of the change cases | every part within reach, or listed | engine: three forms fit, one listed; top: the plateau rule's parts fit, the plateau rule, tie order and readout field listed for wires, the status counter for its cluster's buffers and the peak rule for its clusters | | the readout margin, kept out of the sizing, and the status counter fit; the other three sizing cases listed for wires |
| engine outline | roughly square, 54% starting utilization | 577.5 x 577.5 um, 59.9% (missed, open) | unchanged (`frozen`) | the ECO'd engine's |
| top outline | between 2.0 and 2.3 to 1 | 3,684.0 x 1,636.98 um, 2.25 to 1 | unchanged (`frozen`) | 3,836.3 x 1,840.3 um, 2.08 to 1 |
| die area goals | 334,000 and 6,040,000 um2 (L64: 7,200,000 um2) | 333,512 and 6,030,634 um2 | the same | 7,059,980 um2 |
| channels between engines | 40 um at most | 30 um | 30 um | 29.7 to 30.6 um |
| static IR drop | 1.5% per rail at each level | engine 0.01%, top 1.26% | top 1.26% | 0.99% |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% | 100% and 100% (99.6% of branches by its own runs) |
| mutants caught | 26 of 30, 14 of 20 in control | engine 29 and 20; top 27 and 20 | engine 29 and 20, top 27 and 20 | 27 and 18 |

Sign-off's power counts each SRAM at 9.08 mW, its typical view's 3.08 mW
at the workload with the specification's 6 mW added, so the top's power
and its static drop are pessimistic by 24.6 mW; the bracketed figures take
the SRAMs at 6 mW in all. With the SRAM's delays and checks scaled to ss
and ff by the kit's own flop and buffer ratios (`make sram-sensitivity`),
release 1.5's SRAM paths keep at least +2.90 ns of setup and +0.171 ns of
hold (integration notes, SRAM timing is an estimate); this is an estimate,
not sign-off.

Figures at the top that involve the SRAMs rest on their typical-only timing
view and are estimates. The top's own sign-off times the engines by their
Liberty views; flat timing times them from their netlists and parasitics.
The run records in `runs/` give the paths and causes.

Open, in every release: the block carries no metal fill, and
sign-off does not check density, so the chip must fill over the block
(integration notes, Hand-off). Four mutants survive with no test; none of
them changes a port under inputs that the interface allows, and three leave
a part of the design checked by reading only (Waal-FEX specification,
Surviving mutants). The flow's own equivalence job covers the engine in CI;
the top's equivalence rests on sign-off's checks.

## Using it

The checks that run on every landing:

    make ci

This runs `.ci/run`'s steps: the testbench, coverage and mutants at both
levels with `signoff`, the engine through global placement with its
constraint checks and an equivalence proof against its RTL, its floorplan
check (open while `signoff/pending` lists the engine's starting
utilization, as in `make signoff`),
scan shift and four-state reset on the placed engine with the bad cases they
must reject, the spare pool placed on the placed engine by the final
stage's own procedure with the bad cases that its check must reject, the
dry run of the engine's change cases on that pool with its bad case, the
early sign-off of both levels, and for the ECO's
patched copy the testbench, coverage and mutants at both levels with the
check that its new cases fail on the frozen RTL and that `eco/series`
orders the patches. It then synthesizes the released base from the
present source against the recorded hashes (with the changed netlist that
the check must reject), synthesizes Waal-FEX L64, and runs L64's
testbench on wrong builds, where its new runs must fail, and its own runs
on the base top, the relock across an apply among them (the base's own
testbench is the specification's and stays as given). The frozen-RTL
runs and L64's runs go beside the other steps. L64's bench, coverage and
mutants moved from CI into `make signoff`, where L64's whole sign-off
runs them (with them, CI took 20 min 51 s alone at commit `eb97a9c`).
From a fresh clone with an empty HOME and nothing else running it took
16 min 22 s at commit `20f85ca` (17 steps passed). Outside CI:

    make signoff

rebuilds both levels to GDS, runs `signoff` at each level, then the
project's own checks of what the command does not measure: the floorplan and
scan targets, the spine's track share, scan shift through every chain and
the four-state reset check on the final netlists, flat timing across the
levels with the engine budget table, the clock reports (insertion delay,
skew and clock-path slew), the clock network power and the tree and hold
buffer counts against the targets of `mk/targets.mk`, the spare pools
against the plan, the top's spare reach and the dry run of its change
cases, the SRAM sensitivity estimate, and the hand-off.
A failing step of its own that `signoff/pending` lists under the step's
name counts as open, not failed. It then applies the presampler ECO to the
signed-off engine database and the plateau ECO to the signed-off top,
both in the metal layers only, reassembles the chip, and runs the ECOs'
touched-instance and LEF checks, both ECO sign-off configurations and the
same scripts on the ECO'd chip. Last it lays out Waal-FEX L64 around the
ECO'd engine, signs it off and runs the same scripts with L64's settings
and clock budgets. `SIGNOFF_ARGS=--release make signoff` holds
every sign-off run to the release bars. Other targets:

| target | what it does |
|---|---|
| `make bench` | every testbench run in Verilator and in the simulator |
| `make test-dividers` | the testbench at every legal `DIVIDERS` |
| `make engine-dividers` | the engine's synthesized cells at every legal `DIVIDERS`; the figures of each run are kept in one table (Waal-FEX specification, Cell counts) |
| `make cells-engine`, `make cells-top` | a level's placed cells by kind, from its final database or the stage that `CELL_STAGE` names, failing above the tree and hold buffer limits of `mk/targets.mk`; `make cells-stages-engine` and `make cells-stages-top` count every stage |
| `make spares-engine`, `make spares-top` | a level's spare cells, from its final database or the stage that `SPARE_STAGE` names: the counts against the plan, the tie cells, the used spares and, for each type, the largest distance from a placed cell to a free spare, failing above the limits of `mk/targets.mk`; `make spares-eco-engine` checks the ECO'd engine |
| `make spares-case` | the spare check on the pool placed on the placed engine, which must pass, and the bad cases that it must reject |
| `make engine-gds`, `make top-gds` | a level from synthesis to GDS, one database a stage under `build/` |
| `make engine-abstract` | the routed engine's LEF and timing views for the top |
| `make top-route-usage` | track use of the spine and the SRAM gaps after global route |
| `make floorplan-check-engine`, `make floorplan-check-top` | the floorplan, scan, constraint and grid targets of a placed level; the engine's starting utilization is measured on the cells that placement starts from |
| `make constraint-check-engine`, `make constraint-check-top` | the constraint and grid targets of a placed level alone, in both modes |
| `make scan-shift-engine`, `make scan-shift-top` | scan shift through every chain of a final netlist |
| `make reset-check-engine`, `make reset-check-top` | no control output unknown after reset, in four states |
| `make flat-timing` | flat timing of both levels in both modes at ss and ff, and the engine port budgets against it |
| `make clock-report-engine`, `make clock-report-top` | clock insertion delay, skew and slew of each level, failing above the clock arrival limits of `mk/targets.mk` at ss |
| `make clock-trace-engine`, `make clock-trace-top` | each level's `clk` tree traced cell by cell from the pin to every group of sinks at ss, with each level's delay and the buffers that only pad delay (`TRACE_BUILD` names another build folder) |
| `make clock-picture-engine`, `make clock-picture-top` | the picture of a level's routed clock wires in `runs/`, from its final layout |
| `make clock-power-engine`, `make clock-power-top` | the power of a level's clock network (buffers, inverters and clock gates traced from its clock ports) from sign-off's instance power table, against its limit in `mk/targets.mk` |
| `make runs-picture-LEVEL.STAGE` | a layout picture for `runs/` (needs ImageMagick) |
| `make top-abstract` | the routed top's LEF and timing views for the chip |
| `make handoff` | the hand-off views of the signed-off block in `build/handoff/signed` with a manifest (`HANDOFF_SET=eco` for the ECO'd block, `HANDOFF_SET=l64` for Waal-FEX L64 with the ECO'd engine), as in the integration notes (Hand-off) |
| `make handoff-case` | the bad cases that the hand-off checks must reject |
| `make eco-source`, `make eco-bench` | the sources with the patches of `eco/` applied in `build/eco/source`, and every testbench run of that copy at both levels |
| `make eco-bench-frozen` | the copy's testbenches on the frozen RTL, where its new cases must fail |
| `make engine-eco`, `make engine-eco-gds` | the ECO as a scripted stage on the signed-off engine database, in the metal layers only, on its spare cells |
| `make engine-eco-touched`, `make engine-eco-lef` | the instances that the ECO touched (2% at most), and its LEF against the signed-off one |
| `make eco-chip` | the ECO'd engine's views, the top's ECO on them and the ECO'd chip's GDS and views, as the ECO's sign-off configurations read them |
| `make top-eco`, `make top-eco-synth` | the plateau ECO as a scripted stage on the signed-off top, in the metal layers only, on its spare cells, and the synthesis of its logic with the top's spare masters |
| `make top-eco-touched` | the instances that the top's ECO touched (2% at most) |
| `make spares-reach`, `make spares-reach-case` | the top's spare reach derived from timing at ss on the routed top's own wires, failing where the flow or `mk/targets.mk` keeps more; its bad case |
| `make spares-dry-run-engine`, `make spares-dry-run-top` | each level's change cases mapped onto its placed pool by the ECO's own assignment, without routing, failing on a part with no cluster within reach or a wire beyond its driver's reach; `make spares-dry-run-case` and `make spares-dry-run-top-case` are their bad cases |
| `make spares-l64`, `make spares-reach-l64`, `make spares-dry-run-l64` | the same for Waal-FEX L64's pool on its final layout, with its own reach and cases, the readout margin among them as a change left out of the sizing; `make spares-l64-case`, `make spares-reach-l64-case` and `make spares-dry-run-l64-case` are their bad cases |
| `make sram-sensitivity`, `make sram-sensitivity-case` | the SRAM paths of the routed top at ss and ff with the SRAM's typical view scaled by the kit's own corner ratios (an estimate, integration notes), and its bad cases |
| `make eco-register`, `make eco-register-signoff`, `make eco-register-scan-shift` | the trial of a new register mapped onto a spare flop (design review DR-31) on a copy of the signed-off engine, not the ECO of record, with its sign-off and scan shift checks |
| `make eco-series-case` | a patch in `eco/` that `eco/series` leaves out must stop the copy |
| `make flat-timing-l64`, `make clock-report-l64`, `make clock-power-l64`, `make cells-l64`, `make scan-shift-l64`, `make reset-check-l64`, `make sram-sensitivity-l64`, `make clock-picture-l64` | the top's checks of the same names on Waal-FEX L64, with its core path `u_core.`, the 2 KB SRAM, the ECO'd engine's netlist, extraction and views, and L64's clock budgets of `mk/targets.mk`; outputs under `build/waal_fex_l64/` |
| `make floorplan-check-l64`, `make route-usage-l64` | the floorplan, scan, constraint and grid targets of the placed L64, and the track use of its spine and SRAM gaps after global route |
| `make base-identity`, `make base-identity-case` | the base's four netlists (frozen and ECO'd top and engine) synthesized from the present source against the released hashes in `signoff/base_netlists.sha256`, and the changed netlist that the check must reject |
| `make l64-synth`, `make l64-final`, `make l64-gds`, `make l64-abstract` | Waal-FEX L64 from the ECO copy at depth 64, stage by stage under `build/waal_fex_l64/`, around the ECO'd engine's views |
| `make l64-bench` | L64's testbench runs on the copy at depth 64 and its own runs on the base top at depth 32, in Verilator and in the simulator; `make l64-bench-on-base`, `make l64-bench-frozen`, `make l64-bench-counter-fault` and `make l64-bench-status-fault` show its runs failing on wrong builds; `make l64-bench-base` runs its own runs on the base top alone |
| `make l64-case` | flat timing of L64 read without its core path and a bad L64 floorplan, which the checks must reject |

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
