# Ilmenite-DSC

Ilmenite-DSC is the diverging-wave plane-to-volume scan converter of a row-column-array 3D ultrasound SoC. It maps every voxel of a Cartesian volume into two families of beamformed fan slices (one per transmit orientation), interpolates each family trilinearly from a window of eight two-port 256 x 32 SRAMs, blends the two by their coherence factors and streams the voxels to the volume renderer. It is one flat block, `dsc`, in IHP SG13G2, built with OpenROAD-flow-scripts, and targets 128 MHz in the base revision and 133.3 MHz after a timing ECO.

![Routed block](runs/r05/routed.png)

The picture is the routed database of run R05 (commit `da83de2`): the two window sandwiches of four SRAMs each in the north-east, with the tap registers in the channels between them, and the keep-out in the south-west.

**Status: not signed off.** The RTL, its testbench, the reference model and the flow to GDS are in place, and CI holds them through global placement. The whole `signoff run signoff/dsc.toml` judged the routed database of R05 (RTL `da83de2`) with `SIGNOFF OPEN`: 26 checks passed, DRC and LVS among them, and slack, electrical and clocks are open, each listed in `signoff/pending` with its figure. That run left the kit's extra DRC rule groups out, as a release of a block of over 10,000 cells does; in an earlier run four of the six groups ended clean and two had not ended after 80 minutes. The figures below come from the runs and commits named in the table.

**RTL freeze: commit `1ad75c1`.** Its change registers the fill writer's bank write port, because R05's worst setup path ran from the read FIFO through the fill writer straight into the SRAM write ports across the die (-0.99 ns at 7.8125 ns). Later RTL changes need a reason from a report, a review or a failing test. The routed figures in the table are still those of R05, before that change; the database of the frozen RTL has not been judged yet.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, base | 7.8125 ns at the slow corner, 5% OCV | setup -0.99 ns routed and extracted by sign-off, 102 of 14,379 endpoints (-0.14 ns on the flow's global-route estimate) | R05, `da83de2` |
| Core clock, after ECO | 7.5 ns | the base reads -1.30 ns at 7.5 ns (243 endpoints); the ECO round is written but has not run | R05, `da83de2` |
| Fabric clock | 10 ns | met (worst fabric path +0.43 ns in the flow's extraction) | R05, `da83de2` |
| Hold | no negative slack at the slow and fast corners | -0.028 ns at the fast corner on one SRAM data input | R05, `da83de2` |
| Slew, capacitance | Liberty's limits | 79 slew and 9 capacitance misses at the slow corner | R05, `da83de2` |
| Clock-pin slew | 150 ps at the typical corner | 255 ps on 2 of 6,956 clock pins | R05, `da83de2` |
| Throughput, 32 x 32 x 32 workload | at most 1.3 cycles per voxel | 1.150 at 7.8125 ns, 1.156 at 7.5 ns, 1.039 at the envelope's edge | bench, `da83de2` |
| Size | about 31,000 cells | about 45,000 logic cells after ORFS synthesis at F = 6 | R02, R03 |
| Routing, antennas | no violation | 0 router violations, 0 antenna violations | R05, `da83de2` |
| DRC, LVS | the kit's decks, no waiver | DRC clean on the main, back-end and well decks (extra rule groups left out, as at a release; four of six had ended clean in an earlier run); LVS clean | R05, `da83de2` |
| Global routing | no overflow | 0 | R05, `da83de2` |
| Static IR drop | 3% per rail | 0.10% on VDD, 0.13% on VSS, fed where the chip's TopMetal2 straps cross the block's pins | R05, `da83de2` |
| Utilization at the floorplan | 53% | 53.5% | R02b, `cad4f1f` |
| Outline | 1.5:1, keep-out a fifth by a quarter at the south-west | 2203.2 x 1470.4 um, keep-out 440.6 x 367.6 um | R02b, `cad4f1f` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | checked by `make floorplan-check` | R02b, `cad4f1f` |
| Equivalence, gate-level simulation | netlist equal to RTL and synthesis | pass on the routed netlist | R05, `da83de2` |
| Crossings, structure, constraints | as the specification's limits | pass | R05, `da83de2` |
| Scan | eight chains, each in one domain | 906 or 907 flops on each core-clock chain, 608 on the fabric chain, flush test passes | R05, `da83de2` |
| Bench, coverage, mutants | sign-off bars | pass: bench 15 of 15, coverage bars met, mutants within the bars with the five survivors that the verification plan lists | R05, `da83de2` |

## What is closed and what is open

Closed:
- The specification (`doc/`) with the arithmetic defined bit by bit, the window ring rules, resets, crossings, scan and timing closure.
- The reference model (`model/`), bit-exact with the RTL on every case, and its throughput model.
- Murphi models of the window ring (`make model`, outside CI), which pass.
- The full RTL at F = 6 (`rtl/`), which passes the testbench in every run.
- The flow to GDS with scan chains and no router violations, and on the routed database of R05 sign-off's lock, design, size, structure, bench, coverage, mutants, crossings, placement, equivalence, parasitics, corners, grid, antenna, macros, constraints, exceptions, SDC, routing, power, RTL, gate-level simulation, LVS and IR checks.
- The project's own scripts: the scan flush through every chain (`make scan`, and `make scan-bad` on broken chains), the four-state netlist check, the floorplan check, and the ECO disturbance check, each shown to fail on a bad input.

Open:
- A routed database of the frozen RTL, and its sign-off.
- The kit's extra DRC rule groups, which sign-off leaves out for a block of this size as at a release.
- Setup -0.99 ns, hold -0.028 ns, 79 slew and 9 capacitance misses, and two clock pins over 150 ps, all on the routed database of R05 before any repair on extracted parasitics. The repair at the end of the routing session stopped on a router error in R05 (DRT-0073), was fixed. Its rerun (R06) then stopped on a crash of the global router during hold repair, which the head addresses but has not run.
- The 133.3 MHz ECO round (`eco/round1.tcl`, `signoff/dsc_eco.toml`) has not run, since the base is not closed.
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
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC into `build/views/`. |

Builds go to `build/`. `NUM_CORES` (default 8) sets the flow's thread count, and results repeat exactly only at a fixed count.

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
| `scripts/` | Floorplan, log and ECO disturbance checks |
| `signoff/` | Sign-off configuration, the specification's locked limits, open items |
| `runs/` | Run table and run records |
