# Ilmenite-DSC

Ilmenite-DSC is the diverging-wave plane-to-volume scan converter of a row-column-array 3D ultrasound SoC. It maps every voxel of a Cartesian volume into two families of beamformed fan slices (one per transmit orientation), interpolates each family trilinearly from a window of eight two-port 256 x 32 SRAMs, blends the two by their coherence factors and streams the voxels to the volume renderer. It is one flat block, `dsc`, in IHP SG13G2, built with OpenROAD-flow-scripts, and targets 128 MHz in the base revision and 133.3 MHz after a timing ECO.

![Routed block](runs/r04/routed.png)

The picture is the routed database of run R04 (commit `3cf1624`): the two window sandwiches in the north-east corner, the keep-out in the south-west.

**Status: not signed off.** The RTL, its testbench, the reference model and the flow to GDS are in place, and CI holds them through global placement. The first routed database (R04) has no router violations and passes sign-off's placement, macro, grid, routing, antenna, corner and parasitics checks, but misses setup by 1.73 ns, and the other checks have not judged it yet. What is open is listed below and in `signoff/pending`. The figures come from the commits named in the table. The RTL at the head also splits the interpolator's lerps over two stages (commit `4c082cc`, after the routed run had started), so the -1.73 ns path of R04 is not yet measured again.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, base | 7.8125 ns at the slow corner, 5% OCV | setup -1.73 ns, routed and extracted by sign-off (-0.238 after the tree, -0.81 after global route) | R04, `3cf1624` |
| Core clock, after ECO | 7.5 ns | not started | |
| Fabric clock | 10 ns | -0.02 ns after placement and repair; the page path was then shortened | R02b, `cad4f1f` |
| Throughput, 32 x 32 x 32 workload | at most 1.3 cycles per voxel | 1.150 at 7.8125 ns, 1.156 at 7.5 ns | bench, `cad4f1f` |
| Size | about 31,000 cells | about 45,000 logic cells after ORFS synthesis at F = 6 | R02, R03 |
| Hold | no negative slack at the slow and fast corners | -0.020 ns at the fast corner on three command inputs, routed and extracted | R04, `3cf1624` |
| Slew, capacitance | Liberty's limits | 624 slew and 49 capacitance misses at the slow corner | R04, `3cf1624` |
| Routing, antennas | no violation | 0 router violations, 0 antenna violations | R04, `3cf1624` |
| Global routing | no overflow | 0 after easing the vertical layers | R03, `3cf1624` |
| Utilization at the floorplan | 53% | 53.5% | R02b, `cad4f1f` |
| Outline | 1.5:1, keep-out a fifth by a quarter at the south-west | 2203.2 x 1470.4 um, keep-out 440.6 x 367.6 um | R02b, `cad4f1f` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | checked by `make floorplan-check` | R02b, `cad4f1f` |
| Static IR drop | 3% per rail | not measured | |
| Port budgets, exceptions | as the specification's limits | sign-off early run passes (lock, sdc, constrained, exceptions) | R02b, `cad4f1f` |
| Bench, coverage, mutants | sign-off bars | pass: bench 15 of 15, coverage bars met, mutants within the bars with five survivors that change nothing at the ports | `0fc76b4` |

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`, `doc/interface.rst`) with the arithmetic defined bit by bit, the window ring rules, resets and crossings.
- The reference model (`model/`), bit-exact with the RTL on every case, and its throughput model.
- Murphi models of the window ring (`make model`, outside CI), which pass.
- The full RTL at F = 6 (`rtl/`), which passes the testbench in every run.
- The flow to GDS with scan chains and no router violations (R04), and the flow through global placement with the floorplan check and sign-off's early run in CI.

Open:
- Setup -1.73 ns on the routed database (R04), on the interpolator's lerp stage, now split in the RTL but not yet routed; slew and capacitance misses that need a repair after routing; an unregistered path to `vox_tdata`.
- The scan shift simulation through every chain is not written yet.
- The whole `signoff run` on a routed database: equivalence, gate-level simulation of the routed netlist, power, IR drop, DRC and LVS have not been run.
- The 133.3 MHz timing ECO and its sign-off configuration `dsc_eco`.
- The hand-off views (`make views`) from a signed-off database.
- The voxel format `{coherence, amplitude}` still has to be confirmed with the renderer's owner.
- The block is over the planned size (about 45,000 logic cells against 31,000) at the smallest accepted fraction width.

The block is flat, so the flat-timing check across a hierarchy does not apply.

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, sign-off's early run, the floorplan check and the four-state netlist check, each with a run on a bad input. `.ci/run` calls it. |
| `make bench` | The testbench alone (`tb/run_bench.sh`, about 18 s). |
| `make cases` | Regenerates the bench's case files from the reference model. |
| `make model` | The Murphi models of the window ring (about 9 minutes). |
| `make final` | The flow to GDS. |
| `make signoff` | Everything from a clean checkout: cases, the flow to GDS, the project's own checks and `signoff run signoff/dsc.toml`. |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC into `build/views/`. |

Builds go to `build/`. `NUM_CORES` (default 8) sets the flow's thread count, and results repeat exactly only at a fixed count.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `doc/` | Specification, interface, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model, case generator, throughput model, Murphi models |
| `tests/` | Case files, unit benches, the four-state netlist check |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS configuration and the floorplan, grid, pin, scan and repair scripts |
| `scripts/` | Floorplan and log checks |
| `signoff/` | Sign-off configuration, the specification's locked limits, open items |
| `runs/` | Run table and run records |
