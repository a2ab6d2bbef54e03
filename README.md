# Ilmenite-DSC

Ilmenite-DSC is the diverging-wave plane-to-volume scan converter of a row-column-array 3D ultrasound SoC. It maps every voxel of a Cartesian volume into two families of beamformed fan slices (one per transmit orientation), interpolates each family trilinearly from a window of eight two-port 256 x 32 SRAMs, blends the two by their coherence factors and streams the voxels to the volume renderer. It is one flat block, `dsc`, in IHP SG13G2, built with OpenROAD-flow-scripts, and targets 128 MHz in the base revision and 133.3 MHz after a timing ECO.

![Routed block](runs/r08/routed.png)

The picture is the routed database of run R08 (commit `645d5d6`): the two window sandwiches of four SRAMs each in the north-east, with the tap and write registers in the channels between them, and the keep-out in the south-west.

**Status: not signed off.** The RTL, its testbench, the reference model and the flow to GDS are in place, and CI holds them through global placement. The whole `signoff run signoff/dsc.toml` judged the routed database of R08 (the frozen RTL, flow of commit `645d5d6`) with `SIGNOFF OPEN`: 26 checks passed, setup, slew, capacitance, clock-pin slew, LVS and IR among them, and three are open, each listed in `signoff/pending` with its figure: hold at every corner (-0.223 ns at the slow corner), the router's minimum-area and spacing check and four M2.b DRC markers. The last two come from the repair rounds after routing, whose in-session extraction dropped the router's patch wires; the head's flow extracts in a process of its own and repairs hold on the extraction, which has not run in a flow yet. The DRC runs without the kit's extra rule groups, as a release of a block of over 10,000 cells does. The figures below come from the runs and commits named in the table.

**RTL freeze: commit `1ad75c1`.** Its change registers the fill writer's bank write port, because R05's worst setup path ran from the read FIFO through the fill writer straight into the SRAM write ports across the die (-0.99 ns at 7.8125 ns). Later RTL changes need a reason from a report, a review or a failing test. R07 and R08 are routed databases of the frozen RTL.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, base | 7.8125 ns at the slow corner, 5% OCV | setup met: +0.170 ns at the slow corner, routed and extracted by sign-off | R08, `645d5d6` |
| Core clock, after ECO | 7.5 ns | the base reads -0.142 ns at 7.5 ns on 6 of 14,659 endpoints (TNS -0.58 ns); the ECO round is written but has not run | R08, `645d5d6` |
| Fabric clock | 10 ns | met (no setup miss at any corner) | R08, `645d5d6` |
| Hold | no negative slack at every corner | -0.223 ns slow (84 endpoints), -0.146 ns typical (101), -0.128 ns fast (146) | R08, `645d5d6` |
| Slew, capacitance | Liberty's limits | 0 misses (worst slew 0.443 ns against 0.595 at the slow corner) | R08, `645d5d6` |
| Clock-pin slew | 150 ps at the typical corner | 101.6 ps, 0 of 7,096 pins over | R08, `645d5d6` |
| Throughput, 32 x 32 x 32 workload | at most 1.3 cycles per voxel | 1.151 at 7.8125 ns, 1.157 at 7.5 ns, 1.039 at the envelope's edge | bench, `1ad75c1` |
| Size | about 31,000 cells | about 45,000 logic cells after ORFS synthesis at F = 6 (sign-off's size check passes) | R02, R03 |
| Routing, antennas | no violation | antennas clean; the router's check finds 8,368 Metal2, 1,038 Metal3 and 392 Metal4 minimum-area and 10 Metal2 spacing violations (patch wires dropped by the in-session extraction) | R08, `645d5d6` |
| DRC, LVS | the kit's decks, no waiver | DRC: 4 M2.b markers, same cause (main, back-end and well decks; extra rule groups left out, as at a release); LVS clean | R08, `645d5d6` |
| Global routing | no overflow | 0 | R08, `645d5d6` |
| Static IR drop | 3% per rail | 0.15% on VDD, 0.17% on VSS, fed where the chip's TopMetal2 straps cross the block's pins | R08, `645d5d6` |
| Power | reported | 103.7 mW on the workload at the typical corner | R08, `645d5d6` |
| Utilization at the floorplan | 53% | 54.0% (cells 0.864 mm2, macros 0.770 mm2, core less keep-out 3.023 mm2) | R08, `645d5d6` |
| Outline | 1.5:1, keep-out a fifth by a quarter at the south-west | 2203.2 x 1470.4 um, keep-out 440.6 x 367.6 um | R02b, `cad4f1f` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | checked by `make floorplan-check` | R08, `645d5d6` |
| Equivalence, gate-level simulation | netlist equal to RTL and synthesis | pass on the routed netlist | R08, `645d5d6` |
| Crossings, structure, constraints | as the specification's limits | pass | R08, `645d5d6` |
| Scan | eight chains, each in one domain | 926 or 927 flops on each core-clock chain, 608 on the fabric chain, flush test passes | R08, `645d5d6` |
| Bench, coverage, mutants | sign-off bars | pass: bench 15 of 15, coverage bars met, mutants within the bars with the four survivors that the verification plan lists | R08, `1ad75c1` |

## What is closed and what is open

Closed:
- The specification (`doc/`) with the arithmetic defined bit by bit, the window ring rules, resets, crossings, scan and timing closure.
- The reference model (`model/`), bit-exact with the RTL on every case, and its throughput model.
- Murphi models of the window ring (`make model`, outside CI), which pass.
- The full RTL at F = 6 (`rtl/`), which passes the testbench in every run.
- The RTL freeze (commit `1ad75c1`), and the flow to GDS with scan chains, the flow's wire capacitance fitted to the sign-off extraction (`scripts/fit_layer_rc.py`, `flow/layer_rc.tcl`), and repair rounds on the extracted block at the end of the routing session. On the routed database of R08, sign-off's lock, design, size, structure, bench, coverage, mutants, crossings, placement, equivalence, parasitics, electrical, corners, clocks, grid, antenna, macros, constraints, exceptions, SDC, power, RTL, gate-level simulation, LVS and IR checks pass, setup included.
- The project's own scripts: the scan flush through every chain (`make scan`, and `make scan-bad` on broken chains), the four-state netlist check, the floorplan check, the ECO disturbance check and the routed-wire check (`make wires-check`), each shown to fail on a bad input.

Open:
- Hold on the routed database of R08: -0.223 ns at the slow corner (84 endpoints), -0.146 ns typical, -0.128 ns fast (146). The repair rounds repaired hold on global-route estimates, which saw 7 of these endpoints. A hold repair on the extracted block in a new session fixed all but one endpoint, but its routing stopped on DRT-1010, because the in-session extraction had rewritten R08's wires (61,030 via-less corner runs on 23,952 nets, no patch left; `make wires-check`, R05's database passes).
- The router's check of R08 (8,368 Metal2 minimum-area and 10 Metal2 spacing violations, with 1,038 on Metal3 and 392 on Metal4) and four M2.b DRC markers: the rounds extracted inside the routing session, and `extract_parasitics` drops the router's patch wires from the database it reads.
- The head's repair rounds (`flow/route_eco.tcl`) extract in a process of their own, repair hold on the extraction and split clock leaves in the first round only. These changes have not run in a flow yet; the next routed run is the one that judges them. A trial on R05's intact database showed that a new session can then repair and route only the changed nets (no DRT-1010, 0 violations after 11 minutes), and the ECO round (`eco/round1.tcl`) now routes only the changed nets on that ground; it has not run.
- The kit's extra DRC rule groups, which sign-off leaves out for a block of this size as at a release.
- The 133.3 MHz ECO round (`eco/round1.tcl`, `signoff/dsc_eco.toml`) has not run, since the base is not closed. R08 reads -0.142 ns at 7.5 ns on 6 endpoints.
- The hand-off views (`make views`) from a signed-off database.
- The voxel format `{coherence, amplitude}` still has to be confirmed with the renderer's owner.
- The block is over the planned size (about 45,000 logic cells against 31,000) at the smallest accepted fraction width.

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
| `make eco` | The 133.3 MHz ECO rounds on the routed base, each to its own GDS. |
| `make scan` | The scan flush through every chain of the routed netlist (`make scan-bad` for its broken copies). |
| `make signoff` | Everything from a clean checkout: cases, the flow to GDS, the ECO rounds, the project's own checks, `signoff run` on the base and the ECO configurations, and the base's slack at 7.5 ns. |
| `make views` | GDS, LEF, Liberty at each corner (each written in a session of its own, `flow/views.tcl`), netlist, SPEF and both SDC files of the last ECO round into `build/views/`, then `make views-check` (ports, outline, corner order; `make views-check-bad` fails on a set whose fast view is the slow one). |

Builds go to `build/`. `NUM_CORES` (default 8) sets the flow's thread count, and results repeat exactly only at a fixed count. `FLOW_VARIANT` (default `base`) names the flow's results folder; R08 ran as variant `rc` beside R07, with the same steps as `base`. `signoff run signoff/dsc.toml -D variant=NAME` judges a variant, and `make signoff` passes the variant it built. `scripts/fit_layer_rc.py` regenerates the capacitance fit behind `flow/layer_rc.tcl` from a routed DEF and its SPEF.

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
