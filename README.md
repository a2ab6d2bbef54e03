# Ilmenite-DSC

Ilmenite-DSC is the plane-to-volume scan converter of a row-column-array 3D ultrasound SoC. It maps every voxel of a Cartesian volume into two families of beamformed fan slices, interpolates each family trilinearly from a window of eight two-port 256 x 32 SRAMs, blends the two by their coherence factors and streams the voxels to the volume renderer. It is one flat block, `dsc`, in IHP SG13G2, built with OpenROAD-flow-scripts, in two revisions: 128 MHz and 133.3 MHz.

![Release 2.0, 133.3 MHz revision](runs/r23/routed.png)

Release 2.0's 133.3 MHz revision from its release run R23: the two window sandwiches of four SRAMs in the north-east, the keep-out in the south-west, decap cells in the free rows and the spare-cell groups on a grid.

## Release 2.0

Release 2.0 implements release 1.1's RTL again from synthesis on release 1.0's outline, pins, macro places and power grid, with a clock tree of its own, spare and decap cells, timing-driven placement and a route stage that repeats, and reaches 133.3 MHz by the timing rounds on its routed base (Ilmenite-DSC specification, section Physical design of release 2.0). Release 2.0 is commit `b38bc9a`, and its release run R23 (`make signoff` from a clean checkout, 1 h 54 min) gave **SIGNOFF PASS on both revisions** at the release bars. Every own check passed but one: the clock tree misses its latency targets once routed (`make clock-spread-r2_0`, pending row `r2_0_clock_spread`), so `make signoff` ends with a failure status and that target is not met.

| Target | Limit | Release 2.0 (R23) | Release 1.1 (R20) |
| --- | --- | --- | --- |
| Setup, 128 MHz revision | 7.8125 ns at the slow corner, 5% OCV; aim +0.10 ns | +0.466 ns | +0.278 ns |
| Setup, 133.3 MHz revision | 7.5 ns; aim +0.10 ns | +0.153 ns (the timing rounds changed no cell) | +0.023 ns |
| Hold | no negative slack; aim +0.020 ns at the fast corner | +0.130 / +0.120 / +0.051 ns (slow / typical / fast), both revisions and modes | +0.182 / +0.104 / +0.041 ns |
| Clock-pin slew | 150 ps at the typical corner | 97.3 ps | 115.6 ps |
| `core_clk` latency to the registers, slow corner | spread at most 0.30 ns, largest at most 2.0 ns | **missed: 1.523 to 2.229 ns** (spread 0.706 ns); sign-off's skew 0.706 ns | 2.263 to 2.927 ns; skew 0.703 ns |
| Clock-tree cells and clock nets | counted | 1,187 cells on 1,242 nets, 9 cells from port to register | 2,042 cells on 2,097 nets, 16 to 23 |
| Power on the workload, typical corner | the clock network's must fall | 77.5 mW, clock network 18.9 mW | 103.4 mW, clock network 44.3 mW |
| Spare and decap cells | placed | 45 groups of 12 spare cells with 4 ties; 45,837 decaps, 1.53 nF | none |
| Antennas | no net above 0.9 of the limit in OpenROAD's report | 0 of 58,018 nets (largest 0.891) | five nets at 0.89 to 0.997 |
| Route stage | repeats | one DEF checksum under every variation tried (R21, R23), and the release run's equals the record | two paths over clean builds |
| Fabric clock, slew, capacitance, fanout, crossings, structure, constraints | the specification's limits | met on both revisions | met |
| DRC, LVS, routing, static IR drop (3%) | the kit's decks, no waiver | clean, 0.09% drop | clean, 0.17% |
| Size, outline, pins | about 45,000 logic cells; release 1.0's outline and pins | 43,949 logic cells; release 1.0's outline, keep-out and every pin, held by `make views-check-r2_0` | 43,949; the same |
| Scan | eight chains, each in one domain | 927 or 928 flops on the core-clock chains, 608 on the fabric chain, trace and flush pass; 45 spare flops left out | the same chains |
| Bench, coverage, mutants | sign-off bars | bench 16 of 16, lines 99.6%, branches 99.1%, mutants 93.3% and 90% (release 1.1's RTL) | the same |

## Releases

| Release | Commit | Release run | Verdict | To rebuild |
| --- | --- | --- | --- | --- |
| 2.0 | `b38bc9a` | R23 | SIGNOFF PASS on both revisions; own check `clock-spread-r2_0` failed (pending row) | `make signoff` at `b38bc9a` or here |
| 1.1 | `79d8dac` | R20 | SIGNOFF PASS on both revisions, every own check passed | `make signoff` at `79d8dac`, or `make signoff-r1_1` here |
| 1.0 | `4568b0d` | R15 | SIGNOFF PASS on both revisions | `make signoff` at `4568b0d`; `make final eco` here rebuilds its databases |

The history of each release, its figures over clean builds and its open items are in the document Ilmenite-DSC releases. Every run has its record in `runs/`, with a table of all runs.

## Open items

- Clock latency (pending row `r2_0_clock_spread`): `core_clk` reaches its registers at 1.523 to 2.229 ns at the slow corner, against targets of 0.30 ns of spread and 2.0 ns at most. The tree met them on its placement estimate (0.284 and 1.876 ns), but it is sized on a star estimate of its wires, and routed tree nets carry 0.28 to 6 times that estimate's wire capacitance, so 1,857 registers in every unit end more than 0.30 ns after the earliest (run records R22, R23). A trial tree that estimates its wires round the SRAMs (`CTREE_DETOURS=1`, R24) routed 6,312 registers within 0.35 ns, but is not finished.
- The route stage's setup round crashes in `repair_design` when a round has a slew or capacitance miss, and its margin diode for an SRAM pin goes to the SRAM's corner (trial R24). Release 2.0's builds reached neither case as a fault.
- Release 1.0's two route-stage paths could not be brought on demand (R21). Release 2.0's route stage gave one result under every variation tried.
- The ORFS final report's own IR figure (3.2% in R22) reads the platform's timing-fit layer resistances, not the kit's; with the kit's it reads 0.42%, and sign-off 0.09% (R23).
- The voxel order that the chip will program is still to be confirmed with the renderer's owner (pending row `voxel_format`).
- The block has no dynamic drop analysis, and its SRAMs cannot be tested from the chip (Ilmenite-DSC integration notes, section What the block does not have). Releases 1.0 and 1.1 keep their open items (releases document).

## Building and testing

The project needs `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3, ngspice for `scripts/decap_cap.sh`, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command, which `.ci/run` calls: sign-off's lock, design, bench, coverage and mutant checks on release 1.0 and release 2.0, release 2.0's flow through global placement with its checks, sign-off's early run, the floorplan and four-state checks with their bad inputs, and the unit testbenches of the surviving mutants. |
| `make signoff` | Release 2.0's release run from a clean checkout: the base to GDS, the timing rounds, the own checks and views, then `signoff run --record` and `--release` on `signoff/dsc_r2_0.toml` and `signoff/dsc_eco_r2_0.toml` side by side. |
| `make r2_0-final`, `make r2_0-eco` | Release 2.0's base to GDS (flow variant `r2_0`) and its timing rounds (`r2_0_eco1`, `r2_0_eco2`). |
| `make views-r2_0` | Release 2.0's hand-off views in `build/views/dsc_r2_0` and `build/views/dsc_eco_r2_0`, checked against release 1.0's pin file. |
| `make clock-spread-r2_0` | `core_clk`'s register latency at the slow corner against the targets, and the clock-tree cells and nets. |
| `make bench`, `make survivors`, `make cases`, `make model` | The testbench, the unit testbenches of the mutants that survive it, the bench's case files from the reference model, and the Murphi models of the window ring. |
| `scripts/route_repeat.sh` | The route stage again from one clock-tree database under a given environment size and address randomization (run R21). |

Builds go to `build/`. `NUM_CORES` (default 8) sets the flow's thread count, and results repeat exactly only at a fixed count. The commands of releases 1.0 and 1.1 are in the releases document.
