# Ilmenite-DSC

Ilmenite-DSC is the plane-to-volume scan converter of a row-column-array 3D ultrasound SoC. It maps every voxel of a Cartesian volume into two families of beamformed fan slices, interpolates each family trilinearly from a window of eight two-port 256 x 32 SRAMs, blends the two by their coherence factors and streams the voxels to the volume renderer. It is one flat block, `dsc`, in IHP SG13G2, built with OpenROAD-flow-scripts, in two revisions: 128 MHz and 133.3 MHz.

![Release 2.0, 133.3 MHz revision](runs/r22/routed.png)

Release 2.0's 133.3 MHz revision from run R22: the two window sandwiches of four SRAMs in the north-east, the keep-out in the south-west, decap cells in the free rows and the spare-cell groups on a grid.

## Release 2.0

Release 2.0 implements release 1.1's RTL again from synthesis on release 1.0's outline, pins, macro places and power grid, with a clock tree of its own, spare and decap cells, timing-driven placement and a route stage that repeats, and reaches 133.3 MHz by the timing rounds on its routed base (Ilmenite-DSC specification, section Physical design of release 2.0). **Release 2.0 is not released yet.** Its first build, R22 (commits `2b32264` and `4c52899`), passed every sign-off check on both revisions but the clock-pin slew: two `core_clk` pins saw 155 ps at the typical corner, against 150. Commit `8508b9b` adds a last repair round that sizes such clock leaves up, and on R22's routed base it brought the worst pin to 97.3 ps in sign-off's clock check, but the changed flow has not been through a whole sign-off. The tree also misses its latency targets once routed (pending row `r2_0_clock_spread`). The release run, `make signoff` from a clean checkout, is still to be made.

| Target | Limit | Release 2.0 (R22) | Release 1.1 (R20) |
| --- | --- | --- | --- |
| Setup, 128 MHz revision | 7.8125 ns at the slow corner, 5% OCV; aim +0.10 ns | +0.480 ns | +0.278 ns |
| Setup, 133.3 MHz revision | 7.5 ns; aim +0.10 ns | +0.167 ns (the timing rounds changed no cell) | +0.023 ns |
| Hold | no negative slack; aim +0.020 ns at the fast corner | +0.144 / +0.087 / +0.053 ns (slow / typical / fast), both revisions and modes | +0.182 / +0.104 / +0.041 ns |
| Clock-pin slew | 150 ps at the typical corner | **missed in R22: 155.0 ps** on two pins; 97.3 ps with the new last round (sign-off's clock check only) | 115.6 ps |
| `core_clk` latency to the registers, slow corner | spread at most 0.30 ns, largest at most 2.0 ns | **missed: 1.523 to 2.326 ns** (spread 0.803 ns, skew 0.803 ns); 1.523 to 2.229 ns with the new last round | 2.263 to 2.927 ns; skew 0.703 ns |
| Clock-tree cells and clock nets | counted | 1,187 cells on 1,242 nets, 9 cells from port to register | 2,042 cells on 2,097 nets, 16 to 23 |
| Power on the workload, typical corner | the clock network's must fall | 77.5 mW, clock network 19.0 mW | 103.4 mW, clock network 44.3 mW |
| Spare and decap cells | placed | 45 groups of 12 spare cells with 4 ties; 45,837 decaps, 1.53 nF | none |
| Antennas | no net above 0.9 of the limit in OpenROAD's report | 0 of 58,018 nets (largest 0.891) | five nets at 0.89 to 0.997 |
| Route stage | repeats | one DEF checksum from one clock-tree database under every variation tried, through the three repair rounds that R22 needed (R21) | two paths over clean builds |
| Fabric clock, slew, capacitance, fanout, crossings, structure, constraints | the specification's limits | met on both revisions | met |
| DRC, LVS, routing, static IR drop (3%) | the kit's decks, no waiver | clean, 0.09% drop | clean, 0.17% |
| Size, outline, pins | about 45,000 logic cells; release 1.0's outline and pins | 43,949 logic cells; release 1.0's outline, keep-out and every pin, held by `make views-check-r2_0` | 43,949; the same |
| Scan | eight chains, each in one domain | 927 or 928 flops on the core-clock chains, 608 on the fabric chain, trace and flush pass; 45 spare flops left out | the same chains |
| Bench, coverage, mutants | sign-off bars | bench 16 of 16, lines 99.6%, branches 99.1%, mutants 93.3% and 90% (release 1.1's RTL) | the same |

## Releases

| Release | Commit | Release run | Verdict | To rebuild |
| --- | --- | --- | --- | --- |
| 2.0 | not released | trial R22 | SIGNOFF FAIL on the clock-pin slew only | `make signoff` here |
| 1.1 | `79d8dac` | R20 | SIGNOFF PASS on both revisions, every own check passed | `make signoff` at `79d8dac`, or `make signoff-r1_1` here |
| 1.0 | `4568b0d` | R15 | SIGNOFF PASS on both revisions | `make signoff` at `4568b0d`; `make final eco` here rebuilds its databases |

The history of each release, its figures over clean builds and its open items are in the document Ilmenite-DSC releases. Every run has its record in `runs/`, with a table of all runs.

## Open items

- Clock-pin slew: R22 failed it (155.0 ps at two pins). With the new last round for slow leaves the check passes on R22's routed base (97.3 ps), which the release run has to confirm.
- Clock latency (pending row `r2_0_clock_spread`): 0.284 ns of spread and 1.876 ns at most on the placement estimate, but 0.803 ns and 2.326 ns routed, since the nets into the window sandwiches came out with up to twice the load that the tree allowed (run record R22).
- Release 1.0's two route-stage paths could not be brought on demand: two runs under the same conditions took different paths (R21). Release 2.0's route stage gave one result under every variation tried.
- The release run of release 2.0 is still to be made. It compares its route stage with the checksum in `runs/r2_0_route.sha256`.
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
