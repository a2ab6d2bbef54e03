# Ilmenite-DSC

Ilmenite-DSC is the plane-to-volume scan converter of a row-column-array 3D ultrasound SoC. It maps every voxel of a Cartesian volume into two families of beamformed fan slices, interpolates each family trilinearly from a window of eight two-port 256 x 32 SRAMs, blends the two by their coherence factors and streams the voxels to the volume renderer. It is one flat block, `dsc`, in IHP SG13G2, built with OpenROAD-flow-scripts, in two revisions: 128 MHz and 133.3 MHz.

![Release 2.0.1, 133.3 MHz revision](runs/r26/routed.png)

Release 2.0.1's 133.3 MHz revision from its release run R26: the two window sandwiches of four SRAMs in the north-east, the keep-out in the south-west, decap cells in the free rows and the spare-cell groups on a grid.

## Status

Figures here come from the runs named, at the commits that the release table gives; this README is that of the commit that adds run records R26 and R27. CI (`.ci/run` with an empty home) passed on a fresh clone of `e4f20fa` in 1,188 s at 4 threads; the commits after it change the tree script behind an option that is off by default, and documents.

- **Release 2.0.1 is signed off.** Its release run R26 (`make signoff` in a fresh clone of `3c51ec7`, first in a working period) passed every own check, among them the `core_clk` latency targets that release 2.0 missed, and gave SIGNOFF PASS on both revisions at `--release`.
- **Release 2.1 is in preparation and not built to sign-off.** It mends two faults that every release up to 2.0.1 has (Ilmenite-DSC releases, section Release 2.1): the plane floor could fall from one plane to the next, which hung the block (the floor now keeps the largest probe word of the volume; the `ring_edges` bench run has the volume that hung), and the crossing paths were bounded to a core period, not the specification's 5 ns (both modes' SDCs now bound them to 5 ns). Its first build R27 missed the `core_clk` latency targets after the route stage's balance (1.718 to 2.319 ns at round 10), so no release run of it can start yet.

## Release 2.0 and 2.0.1

Release 2.0 implements release 1.1's RTL again from synthesis on release 1.0's outline, pins, macro places and power grid, with a clock tree of its own, spare and decap cells, timing-driven placement and a route stage that repeats, and reaches 133.3 MHz by the timing rounds on its routed base (Ilmenite-DSC specification, section Physical design of release 2.0). Its release run R23 gave **SIGNOFF PASS on both revisions**, but the routed clock tree missed its latency targets, so that own check failed. Release 2.0.1 balances the tree after routing: the route stage moves subtrees of `core_clk` between nets of their clock domain on each round's extraction until the registers' latencies fit a 0.24 ns window, then repairs hold. Its release run R26 met every target.

| Target | Limit | Release 2.0.1, release run R26 | Release 2.0, release run R23 |
| --- | --- | --- | --- |
| Setup, 128 MHz | 7.8125 ns, slow corner, 5% OCV; aim +0.10 ns | +0.327 ns | +0.466 ns |
| Setup, 133.3 MHz | 7.5 ns; aim +0.10 ns | +0.090 ns (2 cells resized) | +0.153 ns (no cell changed) |
| Hold, slow / typical / fast | no negative slack; aim +0.020 ns fast | +0.173 / +0.119 / +0.034 ns, both revisions and modes | +0.130 / +0.120 / +0.051 ns |
| Clock-pin slew | 150 ps, typical corner | 121.9 ps | 97.3 ps |
| `core_clk` register latency, slow corner | spread at most 0.30 ns, largest at most 2.0 ns | **met: 1.648 to 1.889 ns** (0.241 ns); skew 0.241 ns | **missed: 1.523 to 2.229 ns** (0.706 ns); skew 0.706 ns |
| Clock-tree cells, clock nets | counted | 1,206 on 1,261 | 1,187 on 1,242 (release 1.1: 2,042 on 2,097) |
| Power on the workload, typical | clock network's must fall against release 1.1 (44.3 of 103.4 mW) | 77.6 mW, clock 19.1 mW | 77.5 mW, clock 18.9 mW |
| Spare and decap cells | placed | 45 groups of 12 spare cells; 45,837 decaps, 1.53 nF | the same |
| Antennas | no net above 0.9 of the limit | 0 (largest 0.897) | 0 (largest 0.891) |
| Route stage | repeats | the recorded DEF checksum, as in three runs of R25 under other variations | one under every variation tried (R21, R23) |
| Fabric clock, slew, capacitance, fanout, crossings, structure, constraints, DRC, LVS, IR drop | the specification's limits; the kit's decks | met, clean, 0.09% drop | the same |
| Size, outline, pins, scan | about 45,000 logic cells; release 1.0's outline and pins; eight chains | 43,949 logic cells; release 1.0's outline and every pin (`make views-check-r2_0`); chains traced and flushed | the same |
| Bench, coverage, mutants | sign-off bars | bench 16 of 16, lines 99.6%, branches 99.1%, mutants 93.3% and 90% | the same |

## Releases

| Release | Commit | Release run | Verdict | To rebuild |
| --- | --- | --- | --- | --- |
| 2.1 | in preparation | not made | build R27 at `6e76925`: `core_clk` latency targets missed; not signed off | `make signoff` here (fails the route checksum until a 2.1 build is recorded) |
| 2.0.1 | `3c51ec7` | R26 | SIGNOFF PASS on both revisions, every own check passed | `make signoff` at `3c51ec7` |
| 2.0 | `b38bc9a` | R23 | SIGNOFF PASS on both revisions; own check `clock-spread-r2_0` failed | `make signoff` at `b38bc9a` |
| 1.1 | `79d8dac` | R20 | SIGNOFF PASS on both revisions, every own check passed | `make signoff` at `79d8dac`, or `make signoff-r1_1` at `3c51ec7` |
| 1.0 | `4568b0d` | R15 | SIGNOFF PASS on both revisions | `make signoff` at `4568b0d`; `make final eco` at `3c51ec7` rebuilds its databases |

Every released database (1.0 to 2.0.1) carries the hang at a falling plane floor and the crossing bound of one core period. The RTL under `rtl/` is release 2.1's. The make targets, sign-off configurations and functional-round scripts of releases 1.0 and 1.1 (`eco/functional.tcl`, `eco/vox_format.patch` and their checks) stay in the tree or in its history, outside the build and CI, and run at `3c51ec7`. The history of each release and its open items are in the document Ilmenite-DSC releases, and every run has its record in `runs/`.

## Open items

- Release 2.1 has no build that meets the `core_clk` latency targets (pending row `r2_0_clock_spread`): on its placement the tree's east corner subtrees hang on long unrepeated wires, and the route stage's balance went from 0.262 ns of spread at round 5 to 0.602 ns at round 10 (R27). A tree that spreads its chains of single buffers along their wires (trial F in R27, now the option `CTREE_CHAIN_SPREAD=1`, off by default) reads 1.476 to 1.959 ns after the tree but 1.554 to 2.226 ns once routed (R27), so it is not enough alone. Its release run follows a build that meets every target.
- `runs/r2_0_route.sha256` holds release 2.0.1's routed checksum, so `make route-repeat-check` fails on release 2.1 builds until one is recorded.
- The 133.3 MHz revision of release 2.0.1 met 7.5 ns with +0.090 ns, 10 ps short of the +0.10 ns aim.
- The balance's moves came out about half again larger than estimated in the trials (R25), and in R27 one round made the latest register 0.27 ns later, which no later round took back.
- Release 1.0's two route-stage paths could not be brought on demand (R21).
- The ORFS final report's own IR figure reads the platform's timing-fit layer resistances (3.3% in R25); with the kit's it reads 0.42%, and sign-off 0.09% (R23).
- Stopped clocks outside a reset are allowed by the interface but not run by the bench (Ilmenite-DSC verification, section Bench runs).
- The voxel order is still to be confirmed with the renderer's owner (pending row `voxel_format`).
- No dynamic drop analysis, and the SRAMs cannot be tested from the chip (Ilmenite-DSC integration notes, section What the block does not have). Releases 1.0 and 1.1 keep their open items (releases document).

## Building and testing

The project needs `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3, ngspice for `scripts/decap_cap.sh`, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command, which `.ci/run` calls: sign-off's lock, design, bench, coverage and mutant checks on the RTL under `rtl/`, the flow through global placement with its checks, sign-off's early run, the floorplan and four-state checks with their bad inputs, and the unit testbenches of the surviving mutants. |
| `make signoff` | Release 2.1's release run from a clean checkout: the base to GDS, the timing rounds, the own checks and views, then `signoff run --record` and `--release` on `signoff/dsc_r2_0.toml` and `signoff/dsc_eco_r2_0.toml` side by side. |
| `make r2_0-final`, `make r2_0-eco` | Release 2.1's base to GDS (flow variant `r2_0`) and its timing rounds (`r2_0_eco1`, `r2_0_eco2`). |
| `make views-r2_0` | Release 2.1's hand-off views in `build/views/dsc_r2_0` and `build/views/dsc_eco_r2_0`, checked against release 1.0's pin file. |
| `make clock-spread-r2_0` | `core_clk`'s register latency at the slow corner against the targets, and the clock-tree cells and nets. |
| `make bench`, `make survivors`, `make cases`, `make model` | The testbench's runs that `design.json` lists, the unit testbenches of the mutants that survive it, the bench's case files from the reference model, and the Murphi models of the window ring. |
| `scripts/route_repeat.sh` | The route stage again from one clock-tree database under a given environment size and address randomization (run R21). |

Builds go to `build/`. `NUM_CORES` (default 8) sets the flow's thread count, and results repeat exactly only at a fixed count. The commands of releases 1.0 and 1.1, and the functional round's scripts in `eco/`, run at commit `3c51ec7` (releases document).
