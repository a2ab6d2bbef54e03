# Ilmenite-DSC

Ilmenite-DSC is the diverging-wave plane-to-volume scan converter of a row-column-array 3D ultrasound SoC. It maps every voxel of a Cartesian volume into two families of beamformed fan slices (one per transmit orientation), interpolates each family trilinearly from a window of eight two-port 256 x 32 SRAMs, blends the two by their coherence factors and streams the voxels to the volume renderer. It is one flat block, `dsc`, in IHP SG13G2, built with OpenROAD-flow-scripts, and targets 128 MHz in the base revision and 133.3 MHz after a timing ECO.

![Routed block](runs/r10/routed.png)

The picture is the routed database of the 133.3 MHz revision, run R10 (ECO scripts of commit `5eb8e5d` on R09): the two window sandwiches of four SRAMs each in the north-east, with the tap and write registers in the channels between them, and the keep-out in the south-west.

**Status: signed off at 128 MHz and at 133.3 MHz.** The whole `signoff run signoff/dsc.toml` judged the routed database of R09 (the frozen RTL, flow of commit `aa43829`) with `SIGNOFF PASS`: all 29 applicable checks pass in both modes at the slow, typical and fast corners, with setup at +0.040 ns and hold at +0.003 ns (fast corner), and with DRC, LVS, the router's check, IR drop and power. Two ECO rounds on that database (R10, scripts of commit `5eb8e5d`) raise the core clock to 133.3 MHz, and `signoff run signoff/dsc_eco.toml` passes on the result (`SIGNOFF PASS`, 30 checks, setup +0.058 ns at 7.5 ns, hold +0.043 ns) with the base's netlist function, pins, outline and clock tree unchanged. The hand-off views come from that database. The DRC runs without the kit's extra rule groups, as a release of a block of over 10,000 cells does. What stays open is listed below and in `signoff/pending`. The figures below come from the runs and commits named in the table.

**RTL freeze: commit `1ad75c1`.** Its change registers the fill writer's bank write port, because R05's worst setup path ran from the read FIFO through the fill writer straight into the SRAM write ports across the die (-0.99 ns at 7.8125 ns). Later RTL changes need a reason from a report, a review or a failing test. R07 to R09 are routed databases of the frozen RTL.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, base | 7.8125 ns at the slow corner, 5% OCV | setup met: +0.040 ns at the slow corner, routed and extracted by sign-off | R09, `aa43829` |
| Core clock, after ECO | 7.5 ns | setup met: +0.058 ns at the slow corner after two ECO rounds (the base read -0.273 ns on 11 endpoints); 83 cells changed (0.13%) | R10, `5eb8e5d` |
| Fabric clock | 10 ns | met (no setup miss at any corner) | R09, `aa43829` |
| Hold | no negative slack at every corner | base: +0.121 ns slow, +0.055 ns typical, +0.003 ns fast, in both modes; after the ECO: +0.177, +0.100, +0.043 ns | R09, `aa43829`; R10, `5eb8e5d` |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | 0 misses (worst slew 0.448 ns against 0.595 at the slow corner, an SRAM data input) | R09, `aa43829` |
| Clock-pin slew | 150 ps at the typical corner | 117.6 ps, 0 of 7,096 pins over | R09, `aa43829` |
| Throughput, 32 x 32 x 32 workload | at most 1.3 cycles per voxel | 1.151 at 7.8125 ns, 1.157 at 7.5 ns, 1.039 at the envelope's edge | bench, `1ad75c1` |
| Size | about 31,000 cells | about 45,000 logic cells after ORFS synthesis at F = 6 (sign-off's size check passes) | R02, R03 |
| Routing, antennas | no violation | 0 router violations, 0 opens and shorts, antennas clean | R09, `aa43829` |
| DRC, LVS | the kit's decks, no waiver | DRC clean (main, back-end and well decks; extra rule groups left out, as at a release); LVS clean | R09, `aa43829` |
| Global routing | no overflow | 0 | R09, `aa43829` |
| Static IR drop | 3% per rail | 0.15% on VDD, 0.17% on VSS, fed where the chip's TopMetal2 straps cross the block's pins | R09, `aa43829` |
| Power | reported | 103.4 mW on the workload at the typical corner | R09, `aa43829` |
| Utilization at the floorplan | 53% | 54.0% (cells 0.864 mm2, macros 0.770 mm2, core less keep-out 3.023 mm2) | R09, `aa43829` |
| Outline | 1.5:1, keep-out a fifth by a quarter at the south-west | 2203.2 x 1470.4 um, keep-out 440.6 x 367.6 um | R02b, `cad4f1f` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | checked by `make floorplan-check` | R09, `aa43829` |
| Equivalence, gate-level simulation | netlist equal to RTL and synthesis | pass on the routed netlist | R09, `aa43829` |
| Crossings, structure, constraints | as the specification's limits | pass | R09, `aa43829` |
| Scan | eight chains, each in one domain | 926 or 927 flops on each core-clock chain, 608 on the fabric chain, flush test passes | R09, `aa43829` |
| Bench, coverage, mutants | sign-off bars | pass: bench 15 of 15, lines 99.6%, branches 98.9%, mutants 93.3% (all) and 90% (control) caught, with the four survivors that the verification plan lists | R09, `1ad75c1` |

## What is closed and what is open

Closed:
- The specification (`doc/`) with the arithmetic defined bit by bit, the window ring rules, resets, crossings, scan and timing closure.
- The reference model (`model/`), bit-exact with the RTL on every case, and its throughput model.
- Murphi models of the window ring (`make model`, outside CI), which pass.
- The full RTL at F = 6 (`rtl/`), which passes the testbench in every run.
- The 128 MHz base: the RTL freeze (commit `1ad75c1`) through the flow to GDS with scan chains, the flow's wire capacitance fitted to the sign-off extraction (`scripts/fit_layer_rc.py`, `flow/layer_rc.tcl`), and repair rounds on the extracted block at the end of the routing session, each extraction in a process of its own. `signoff run signoff/dsc.toml` passes on R09 (`SIGNOFF PASS`, 29 checks).
- The project's own scripts, each shown to fail on a bad input: the scan flush through every chain (`make scan`, `make scan-bad`), the four-state netlist check, the floorplan check, the ECO disturbance check, the routed-wire check (`make wires-check`) and the views check (`make views-check`, `make views-check-bad`). On R09 the scan flush, the floorplan check, the routed-wire check and the feed points pass.
- The 133.3 MHz revision: ECO round 1 (`eco/round1.tcl`) repairs setup and hold at 7.5 ns on the kept placement and routes it again, and round 2 (`eco/round2.tcl`) mends the one hold endpoint that round 1 left with a delay cell. `signoff run signoff/dsc_eco.toml` passes on round 2, and `scripts/check_eco.py` counts 83 changed cells against the base.
- The hand-off views (`make views`): GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of round 2, held by `make views-check`.

Open:
- The kit's extra DRC rule groups, which sign-off leaves out for a block of this size as at a release. Density was not checked.
- The voxel format `{coherence, amplitude}` still has to be confirmed with the renderer's owner.
- The block is over the planned size (about 45,000 logic cells against 31,000) at the smallest accepted fraction width.
- Four mutants survive the bench (listed with their reasons in the verification plan).
- ECO round 1 routes every signal net again: in a new session the resizer stopped on RSZ-0074 when it estimated a changed net from the routed database (run record R10). A metal-only ECO that keeps the base's wires is not possible with this flow yet.
- The base's hold at the fast corner has 3 ps to spare; the ECO rounds leave 43 ps.

The block is flat, so the flat-timing check across a hierarchy does not apply. The SDC sets no clock-path transition limit, so no project script checks clock slew. Sign-off's own clock check holds it to 150 ps at the typical corner.

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, sign-off's early run, the floorplan check and the four-state netlist check, each with a run on a bad input. `.ci/run` calls it. |
| `make bench` | The testbench alone (`tb/run_bench.sh`, about 18 s). |
| `make cases` | Regenerates the bench's case files from the reference model. |
| `make model` | The Murphi models of the window ring (about 9 minutes). |
| `make final` | The flow to GDS, with the repair on extracted parasitics at the end of the routing stage. |
| `make eco` | The 133.3 MHz ECO rounds on the routed base (`eco/round1.tcl`, `eco/round2.tcl`), each to its own GDS as flow variant `eco1`, `eco2`. |
| `make scan` | The scan flush through every chain of the routed netlist (`make scan-bad` for its broken copies). |
| `make signoff` | Everything from a clean checkout: cases, the flow to GDS, the ECO rounds, the project's own checks, `signoff run` on the base and the ECO configurations, and the base's slack at 7.5 ns. |
| `make views` | GDS, LEF, Liberty at each corner (each written in a session of its own, `flow/views.tcl`), netlist, SPEF and both SDC files of the last ECO round into `build/views/`, then `make views-check` (ports, outline, corner order; `make views-check-bad` fails on a set whose fast view is the slow one). |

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
| `eco/` | The 133.3 MHz ECO rounds |
| `scripts/` | Floorplan and ECO disturbance checks, the layer capacitance fit |
| `signoff/` | Sign-off configuration, the specification's locked limits, open items |
| `runs/` | Run table and run records |
