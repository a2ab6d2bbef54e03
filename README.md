# Ilmenite-DSC

Ilmenite-DSC is the diverging-wave plane-to-volume scan converter of a row-column-array 3D ultrasound SoC. It maps every voxel of a Cartesian volume into two families of beamformed fan slices (one per transmit orientation), interpolates each family trilinearly from a window of eight two-port 256 x 32 SRAMs, blends the two by their coherence factors and streams the voxels to the volume renderer. It is one flat block, `dsc`, in IHP SG13G2, built with OpenROAD-flow-scripts, and targets 128 MHz in the base revision and 133.3 MHz after a timing ECO.

![Routed block](runs/r15/routed.png)

The picture is the routed database of the 133.3 MHz revision from the release run R15: the two window sandwiches of four SRAMs each in the north-east, with the tap and write registers in the channels between them, and the keep-out in the south-west.

**Release 1.0: signed off in the release run R15 (commit `4568b0d`).** Release 1.0 consists of two revisions of the block, built from the frozen RTL by `make signoff` from a clean checkout:

- the 128 MHz base (`signoff/dsc.toml`), the flow to GDS (`make final`);
- the 133.3 MHz revision (`signoff/dsc_eco.toml`), two timing-ECO rounds on the routed base (`make eco`) that resize five cells (six in R11 and R13, whose base was slower) and add one hold delay cell, keeping the base's pins, outline, function, macros, power grid, clock tree and clock wiring.

The release run R15 (commit `4568b0d`, a fresh clone with an empty build folder beside the specification's lock folder, `make signoff NUM_CORES=8`, 5 h 24 min) signed off both revisions: `signoff run signoff/dsc.toml --release` gave `SIGNOFF PASS` (30 checks, setup +0.162 ns at 7.8125 ns, hold +0.121 / +0.055 / +0.003 ns at the slow, typical and fast corners), and `signoff run signoff/dsc_eco.toml --release` gave `SIGNOFF PASS` (31 checks, setup +0.102 ns at 7.5 ns, hold +0.173 / +0.108 / +0.042 ns; 10 cells changed and 171 nets routed again against its base, no clock wire changed). Every own check of the run passed (run record R15). The run before it, R13 (commit `eff117e`), signed off the 133.3 MHz revision, but its base missed setup by 0.1045 ns on one endpoint, because the base's route stage then allowed only two repair rounds; the stage now allows four (`flow/drt_repair.tcl`), and R15's base took the third.

`make views` writes the hand-off views of both revisions into `build/views/dsc` and `build/views/dsc_eco` (database, GDS, abstract LEF with the keep-out open, Liberty at the slow, typical and fast corners, netlist, SPEF, SDC of both modes, pin-order file and clock latencies), and the integration notes (`doc/integration.rst`) describe how the chip takes the block. Earlier runs of the same design signed off both revisions: R09 (base, flow of commit `aa43829`, `SIGNOFF PASS`, 29 checks, setup +0.040 ns, hold +0.003 ns) and R11 (ECO scripts of commit `77e69a6` on R09, `SIGNOFF PASS`, 30 checks, then 31 at `--release`). The route stage's repair rounds do not repeat exactly from run to run (R09, R12 and R13 drift apart at different steps), which is why a base can pass in one run and miss in the next.

**RTL freeze: commit `1ad75c1`.** Its change registers the fill writer's bank write port, because R05's worst setup path ran from the read FIFO through the fill writer straight into the SRAM write ports across the die (-0.99 ns at 7.8125 ns). Later RTL changes need a reason from a report, a review or a failing test. R07 to R14 are databases of the frozen RTL.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, base | 7.8125 ns at the slow corner, 5% OCV | met: +0.162 ns, routed and extracted by sign-off (R13's base had missed by 0.1045 ns on one endpoint with two repair rounds; R09 +0.040 ns) | R15, `4568b0d`; R13, `eff117e`; R09, `aa43829` |
| Core clock, after ECO | 7.5 ns | setup met: +0.102 ns at the slow corner after two ECO rounds (the base read -0.151 ns at 7.5 ns, TNS -0.220 ns); 10 cells changed (0.02%), 171 nets routed again, no clock wire changed | R15, `4568b0d` |
| Fabric clock | 10 ns | met (no setup miss at any corner) in both revisions | R15, `4568b0d` |
| Hold | no negative slack at every corner | base: +0.121 ns slow, +0.055 ns typical, +0.003 ns fast, in both modes; after the ECO: +0.173, +0.108, +0.042 ns | R15, `4568b0d` |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | 0 misses (worst slew 0.445 ns against 0.595 at the slow corner, an SRAM data input) | R15, `4568b0d` |
| Clock-pin slew | 150 ps at the typical corner | 117.6 ps in both revisions, 0 of 7,096 pins over | R15, `4568b0d` |
| Clock latency | reported for the chip's tree | `core_clk` 2.213 to 2.911 ns to registers at the slow corner in both revisions, `axi_clk` 0.607 to 0.635 ns (integration notes, section Clock latencies, give R09 and R11, which differ from R15 by 8 ps at most) | R15, `4568b0d` |
| Throughput, 32 x 32 x 32 workload | at most 1.3 cycles per voxel | 1.151 at 7.8125 ns, 1.157 at 7.5 ns, 1.039 at the envelope's edge | R15, `4568b0d` |
| Size | planned about 45,000 logic cells at F = 6 (first estimate 31,000, corrected from R01 in the specification, section Size) | 43,968 logic cells (sign-off's count of the synthesized netlist); 46,664 as the sum of units synthesized one by one (`make size-by-unit`) | R15, `4568b0d`; size by unit on `1ad75c1` |
| Routing, antennas | no violation | 0 router violations, 0 opens and shorts, antennas clean, both revisions | R15, `4568b0d` |
| DRC, LVS | the kit's decks, no waiver | DRC clean (main, back-end and well decks; extra rule groups left out, as at a release) and LVS clean, both revisions; with the extra rule groups, clean on R11 (`make drc-extra`) and on the base R14 (`make drc-extra-base`) | R15, `4568b0d`; R11, `77e69a6`; R14, `649c89d` |
| Global routing | no overflow | 0 | R15, `4568b0d` |
| Static IR drop | 3% per rail | 0.15% on VDD, 0.17% on VSS, fed where the chip's TopMetal2 straps cross the block's pins | R15, `4568b0d` |
| Power | reported | 103.4 mW on the workload at the typical corner | R15, `4568b0d` |
| Utilization at the floorplan | 53% | 54.0% (cells 0.864 mm2, macros 0.770 mm2, core less keep-out 3.023 mm2) | R15, `4568b0d` (floorplan equal to R09's) |
| Outline | 1.5:1, keep-out a fifth by a quarter at the south-west; die at most 3,320,000 um2 | 2203.2 x 1470.4 um (3,239,630 um2), keep-out 440.6 x 367.6 um, left open in the views' LEF | R15, `4568b0d` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | checked by `make floorplan-check` | R15, `4568b0d` |
| Equivalence, gate-level simulation | netlist equal to RTL and synthesis | pass on the routed netlists of both revisions | R15, `4568b0d` |
| Crossings, structure, constraints | as the specification's limits | pass | R15, `4568b0d` |
| Scan | eight chains, each in one domain | 926 or 927 flops on each core-clock chain, 608 on the fabric chain, flush test passes on both revisions | R15, `4568b0d` |
| Bench, coverage, mutants | sign-off bars | pass: bench 15 of 15, lines 99.6%, branches 98.9%, mutants 93.3% (all) and 90% (control) caught, with four survivors of the top-level bench, each caught by a unit testbench (`make survivors`) | R15, `4568b0d`; unit testbenches on `5904ef6` |

## What is closed and what is open

Closed:
- The specification (`doc/`) with the arithmetic defined bit by bit, the window ring rules, resets, crossings, scan and timing closure.
- The reference model (`model/`), bit-exact with the RTL on every case, and its throughput model.
- Murphi models of the window ring (`make model`, outside CI), which pass.
- The full RTL at F = 6 (`rtl/`), which passes the testbench in every run.
- The 128 MHz base: the RTL freeze (commit `1ad75c1`) through the flow to GDS with scan chains, the flow's wire capacitance fitted to the sign-off extraction (`scripts/fit_layer_rc.py`, `flow/layer_rc.tcl`), and repair rounds on the extracted block at the end of the routing session, each extraction in a process of its own. `signoff run signoff/dsc.toml --release` passed in the release run R15 (`SIGNOFF PASS`, 30 checks), as on R09 before (29 checks), but not on R13's base, whose route stage allowed two repair rounds.
- The project's own scripts, each shown to fail on a bad input: the scan flush through every chain (`make scan`, `make scan-bad`), the four-state netlist check, the floorplan check, the ECO disturbance check, the check that each ECO round keeps macros, supply wiring, clock tree and clock wires (`make eco-frozen-check`, `make eco-frozen-check-bad`), the routed-wire check (`make wires-check`) and the views check (`make views-check`, `make views-check-bad`). All of them and their bad-input cases passed in the release run R15, on both revisions.
- The 133.3 MHz revision, signed off at the release bars in the release run R15 (`SIGNOFF PASS`, 31 checks) and before that in R13 and as R11: ECO round 1 (`eco/round1.tcl`) repairs setup at 7.5 ns by resizing cells on the base's extraction (five in R15, six in R11 and R13), and round 2 (`eco/round2.tcl`) puts a delay cell in front of the one pin under 0.02 ns of hold. Both route only the nets whose pins changed, on the base's wires. `scripts/check_eco.py` counts 10 changed cells against the base in R15 (11 in R11 and R13), and no clock wire changed.
- The hand-off views of both revisions (`make views`), held by `make views-check`, and the integration notes (`doc/integration.rst`).
- The planned size, corrected in the specification (section Size) with a count by unit.

Open:
- The kit's extra DRC rule groups, which sign-off leaves out for a block of this size as at a release, were run on R11 (`make drc-extra`) and on the base R14 (`make drc-extra-base`): 862 rules, no marker on either. Without metal fill every layer but GatPoly is under the kit's minimum density (`make deck-probes`, integration notes), so fill is left to the chip. A stricter antenna deck that takes a diffusion's protection only at the layers whose partial net reaches it flags five nets at ratios of 200.0 to 238.0 against 200 on R11, three of them into SRAMs, where sign-off's antenna check finds none; OpenROAD's per-pin report (`make antenna-trace`) reads the same five nets at 0.89 to 0.997 of the limit, so the router leaves them with almost no margin.
- The voxel format `{coherence, amplitude}` still has to be confirmed with the renderer's owner.
- Four mutants survive sign-off's mutation check, which runs only the top-level bench. Unit testbenches of the ring and the reset synchronizer catch all four (`make survivors`), and the verification plan gives the reasons why the top-level bench cannot.
- The repair rounds at the end of the base's route stage did not repeat exactly at a fixed thread count in R09, R12 and R13. R09, R12 and R13 (the last two from clean builds) had equal databases up to global routing. R12 then drifted from R09 at the first repair round's legalization (0.1 um), and R13 in the router's first pass of that round's reroute (3,105 against 3,106 markers at 80%). They ended at setup +0.040, +0.179 and -0.105 ns and hold +0.003, +0.0003 and +0.003 ns (sign-off, fast corner for hold; run records R12 and R13). We have not found which steps are not repeatable. With four rounds, R14 (R09's databases to the clock tree) and R15 (a clean build) then had route-stage logs equal line for line, which followed R13's through round 2 and ended at +0.162 ns; that is two samples. `make ci` does not build the base to the route stage, so CI does not see this stage.
- The ECO rounds route only the changed nets, but the detailed router still takes up neighbouring signal wires that a new route or a moved pin meets: 162 nets in round 1 and 1 in round 2 of R11, none of them a clock net. Holding every other net as a special net left markers at two resized buffers whose pins lay under held wires, and releasing the nets in the markers did not converge (run record R11).
- The base's hold at the fast corner has 3 ps to spare or less in every run so far, R15 included, on the same scan input (`interp_a.side_q[3]`); the ECO rounds leave 41 or 42 ps.

The block is flat, so the flat-timing check across a hierarchy does not apply. The SDC sets no clock-path transition limit, so no project script checks clock slew. Sign-off's own clock check holds it to 150 ps at the typical corner.

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, sign-off's early run, the floorplan check and the four-state netlist check, each with a run on a bad input, and the unit testbenches of the four surviving mutants. `.ci/run` calls it. |
| `make survivors` | The unit testbenches of the ring and the reset synchronizer on the RTL and on the four mutants that survive the top-level bench, each of which they must catch (under a minute). |
| `make bench` | The testbench alone (`tb/run_bench.sh`, about 18 s). |
| `make cases` | Regenerates the bench's case files from the reference model. |
| `make model` | The Murphi models of the window ring (about 9 minutes). |
| `make final` | The flow to GDS, with the repair on extracted parasitics at the end of the routing stage. |
| `make eco` | The 133.3 MHz ECO rounds on the routed base (`eco/round1.tcl`, `eco/round2.tcl`, with `eco/procs.tcl`), each to its own GDS as flow variant `eco1`, `eco2`. `make eco-frozen-check` holds each round to the macros, supply wiring, clock tree and clock wires of its start. |
| `make scan` | The scan flush through every chain of the routed netlist (`make scan-eco` for the last ECO round, `make scan-bad` for its broken copies). |
| `make deck-probes` | The kit's density deck and a stricter copy of its antenna deck (a diffusion protects only the layers whose partial net reaches it) on a variant's GDS, outside sign-off, into `build/probes/VARIANT` (about 40 minutes at 2 threads). |
| `make drc-extra` | Sign-off's DRC of the last ECO round with the kit's extra rule groups as well (over two hours). |
| `make drc-extra-base` | The same on the base (`FLOW_VARIANT` names the base's variant). |
| `make antenna-trace` | OpenROAD's antenna check with a per-pin report on every net into the cells and macros that hold the gates flagged by `make deck-probes` on the same variant, ranked against the limit (under a minute). |
| `make size-by-unit` | Logic cells by unit, from the flow's synthesis settings with the top's instances kept as modules. |
| `make signoff` | The release run, from a clean checkout: cases, the flow to GDS, the ECO rounds, the project's own checks, the views of both revisions, `signoff run --record` and then `signoff run --release` on the base and the ECO configurations (a release run compares its figures with the record, so the record is written in a run of its own), the base's slack at 7.5 ns and the frozen check of each ECO round against its start. It takes about four and a half hours at 8 threads (the base to GDS about 2 h 15 min of it). |
| `make views` | The hand-off views of the base into `build/views/dsc` and of the last ECO round into `build/views/dsc_eco`: database, GDS, LEF with the keep-out open, Liberty at each corner (each written in a session of its own, `flow/views.tcl`), netlist, SPEF, both SDC files, pin-order file and clock latencies, then the latency table (`scripts/clock_latency.py`) and `make views-check` (ports, outline, pin order, keep-out, corner order, and the two revisions against each other; `make views-check-bad` fails on each of its bad copies). |

Builds go to `build/`. `NUM_CORES` (default 8) sets the flow's thread count, and results repeat exactly only at a fixed count. `FLOW_VARIANT` (default `base`) names the flow's results folder; R08 ran as variant `rc` beside R07, with the same steps as `base`, and R09 took R08's results up to the clock tree, whose inputs it shared. `signoff run signoff/dsc.toml -D variant=NAME` judges a variant, and `make signoff` passes the variant it built. `scripts/fit_layer_rc.py` regenerates the capacitance fit behind `flow/layer_rc.tcl` from a routed DEF and its SPEF.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `doc/` | Specification, interface, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model, case generator, throughput model, Murphi models |
| `tests/` | Case files, unit benches, the four-state netlist check, the scan flush |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS configuration and the floorplan, grid, pin, scan and repair scripts |
| `eco/` | The 133.3 MHz ECO rounds and their procedures |
| `scripts/` | Floorplan, ECO disturbance, frozen-layout, routed-wire and views checks, the keep-out step of the views, the clock latency table, the size by unit, the layer capacitance fit |
| `signoff/` | Sign-off configuration, the specification's locked limits, open items |
| `runs/` | Run table and run records |
