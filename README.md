# Ilmenite-DSC

Ilmenite-DSC is the plane-to-volume scan converter of a row-column-array 3D ultrasound SoC. It maps every voxel of a Cartesian volume into two families of beamformed fan slices, interpolates each family trilinearly from a window of eight two-port 256 x 32 SRAMs, blends the two by their coherence factors and streams the voxels to the volume renderer. It is one flat block, `dsc`, in IHP SG13G2, built with OpenROAD-flow-scripts, in two revisions: 128 MHz and 133.3 MHz.

![Release 2.1.1, 133.3 MHz revision](runs/r30/routed.png)

Release 2.1.1's 133.3 MHz revision from its release run R30: the two window sandwiches of four SRAMs in the north-east, the keep-out in the south-west, decap cells in the free rows and the spare-cell groups on a grid.

## Status

Figures here come from the runs named, at the commits that the release table gives; this README is that of the commit that adds run record R30. CI (`.ci/run` with an empty home) passed on a fresh clone of `d31c8ba` in 907 s at 4 threads, beside the release run; the commit after it changes documents and run records.

- **Release 2.1.1 is signed off.** It is release 2.1's design with a unit testbench, `scan_ports_tb`, that holds `scan_out` low in the RTL and catches the mutant that ties `scan_out[0]` high, which passed every CI test before (Ilmenite-DSC verification, section Mutation check). Its release run R30 (`make signoff` in a fresh clone of `d31c8ba`, first in a working period, 3 h 04 min) ended on release 2.1's route checksum, passed every own check and unit testbench, and gave SIGNOFF PASS on both revisions at `--release`, with `runs/signoff.csv` byte for byte R29's.
- **Release 2.1 is signed off.** It mends two faults that every release up to 2.0.1 has (Ilmenite-DSC releases, section Release 2.1): the plane floor could fall from one plane to the next, which hung the block (the floor now keeps the largest probe word of the volume; the `ring_edges` bench run has the volume that hung), and the crossing paths were bounded to a core period, not the specification's 5 ns (both modes' SDCs now bound them to 5 ns, met with +1.169 ns at the slow corner). Its release run R29 (`make signoff` in a fresh clone of `ed35084`, brought to `8db4768` during its route stage, first in a working period, 4 h 36 min) passed every own check and gave SIGNOFF PASS on both revisions at `--release`, with every figure equal to its build R28's. The figures below are R29's and R30's, which are equal.
- Release 2.0.1 stays signed off (release run R26) and, like every earlier release, carries the hang and the longer crossing bound.

## Targets

Releases 2.1 and 2.1.1 are release 2.0.1's flow on the mended RTL and constraints, with a route-stage balance of `core_clk` that undoes a round leaving the latencies worse and sizes a buffer only where it fits in its row (Ilmenite-DSC specification, section Clock tree; run records R27 and R28).

| Target | Limit | Releases 2.1 and 2.1.1, release runs R29 and R30 | Release 2.0.1, release run R26 |
| --- | --- | --- | --- |
| Setup, 128 MHz | 7.8125 ns, slow corner, 5% OCV; aim +0.10 ns | +0.221 ns | +0.327 ns |
| Setup, 133.3 MHz | 7.5 ns; aim +0.10 ns | +0.214 ns (4 cells resized) | +0.090 ns (2 cells resized) |
| Hold, slow / typical / fast | no negative slack; aim +0.020 ns fast | +0.225 / +0.111 / +0.032 ns, worst of both revisions and modes | +0.173 / +0.119 / +0.034 ns |
| Crossing paths | 5 ns without clock latency (section Flushing the crossings) | **met: +1.169 ns** at the slow corner, both revisions | bounded to 7.8125 or 7.5 ns only |
| Clock-pin slew | 150 ps, typical corner | 127.5 ps | 121.9 ps |
| `core_clk` register latency, slow corner | spread at most 0.30 ns, largest at most 2.0 ns | met: 1.692 to 1.955 ns (0.263 ns); skew 0.263 ns | met: 1.648 to 1.889 ns (0.241 ns); skew 0.241 ns |
| Clock-tree cells, clock nets | counted | 1,197 on 1,252 | 1,206 on 1,261 |
| Power on the workload, typical | clock network's must fall against release 1.1 (44.3 of 103.4 mW) | 77.5 mW, clock 18.9 mW | 77.6 mW, clock 19.1 mW |
| Spare and decap cells | placed | 45 groups of 12 spare cells; 45,620 decaps, 1.52 nF | 45 groups; 45,837 decaps, 1.53 nF |
| Antennas | no net above 0.9 of the limit | 0 (largest 0.898) | 0 (largest 0.897) |
| Route stage | repeats | the recorded DEF checksum, equal in the trial on R27's rounds, the build R28 and the release runs R29 and R30 | the recorded checksum (R25, R26) |
| Fabric clock, slew, capacitance, fanout, crossings, structure, constraints, DRC, LVS, IR drop | the specification's limits; the kit's decks | met, clean, 0.11% drop | met, clean, 0.09% drop |
| Size, outline, pins, scan | about 45,000 logic cells; release 1.0's outline and pins; eight chains | 44,114 logic cells; release 1.0's outline and every pin (`make views-check-r2_0`); chains traced and flushed | 43,949 logic cells; the same |
| Bench, coverage, mutants | sign-off bars | bench 16 of 16, lines 99.6%, branches 99.1%, mutants 93.3% and 90%; the unit benches catch the four survivors and the scan output mutant (R30) | the same sign-off figures |

## Releases

| Release | Commit | Release run | Verdict | To rebuild |
| --- | --- | --- | --- | --- |
| 2.1.1 | `d31c8ba` | R30 | SIGNOFF PASS on both revisions, every own check passed; release 2.1's databases | `make signoff` at `d31c8ba` |
| 2.1 | `8db4768` | R29 | SIGNOFF PASS on both revisions, every own check passed | `make signoff` at `8db4768` |
| 2.0.1 | `3c51ec7` | R26 | SIGNOFF PASS on both revisions, every own check passed | `make signoff` at `3c51ec7` |
| 2.0 | `b38bc9a` | R23 | SIGNOFF PASS on both revisions; own check `clock-spread-r2_0` failed | `make signoff` at `b38bc9a` |
| 1.1 | `79d8dac` | R20 | SIGNOFF PASS on both revisions, every own check passed | `make signoff` at `79d8dac`, or `make signoff-r1_1` at `3c51ec7` |
| 1.0 | `4568b0d` | R15 | SIGNOFF PASS on both revisions | `make signoff` at `4568b0d`; `make final eco` at `3c51ec7` rebuilds its databases |

Every released database before 2.1 (1.0 to 2.0.1) carries the hang at a falling plane floor and the crossing bound of one core period, and stays as released. The RTL under `rtl/` is release 2.1's (and 2.1.1's). The make targets, sign-off configurations and functional-round scripts of releases 1.0 and 1.1 (`eco/functional.tcl`, `eco/vox_format.patch` and their checks) stay in the tree or in its history, outside the build and CI, and run at `3c51ec7`. The history of each release and its open items are in the document Ilmenite-DSC releases, and every run has its record in `runs/`.

## Open items

- Release 2.1's base has less setup margin at 128 MHz than release 2.0.1's (+0.221 against +0.327 ns), though above the +0.10 ns aim; fast-corner hold is +0.032 ns against an aim of +0.020 ns.
- The balance's moves came out about half again larger than estimated in the trials (R25), and a round that makes the latencies worse is now undone, not mended: R28's balance ended at round 7 with its last round undone, at 0.263 ns of spread, not at the 0.24 ns window that it aims for.
- Release 1.0's two route-stage paths could not be brought on demand (R21).
- The ORFS final report's own IR figure reads the platform's timing-fit layer resistances (3.3% in R25); with the kit's it reads 0.42%, and sign-off 0.09% to 0.11% (R23, R29).
- Stopped clocks outside a reset are allowed by the interface but not run by the bench (Ilmenite-DSC verification, section Bench runs).
- The voxel order is still to be confirmed with the renderer's owner (pending row `voxel_format`).
- No dynamic drop analysis, and the SRAMs cannot be tested from the chip (Ilmenite-DSC integration notes, section What the block does not have). Releases 1.0 and 1.1 keep their open items (releases document).

## Building and testing

The project needs `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3, ngspice for `scripts/decap_cap.sh`, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command, which `.ci/run` calls: sign-off's lock, design, bench, coverage and mutant checks on the RTL under `rtl/`, the flow through global placement with its checks, sign-off's early run, the floorplan and four-state checks with their bad inputs, and the unit testbenches of the mutants that the top-level bench lets pass. |
| `make signoff` | Release 2.1.1's release run from a clean checkout: the base to GDS, the timing rounds, the own checks and views, then `signoff run --record` and `--release` on `signoff/dsc_r2_0.toml` and `signoff/dsc_eco_r2_0.toml` side by side. |
| `make r2_0-final`, `make r2_0-eco` | Release 2.1's base to GDS (flow variant `r2_0`) and its timing rounds (`r2_0_eco1`, `r2_0_eco2`). |
| `make views-r2_0` | Release 2.1's hand-off views in `build/views/dsc_r2_0` and `build/views/dsc_eco_r2_0`, checked against release 1.0's pin file. |
| `make clock-spread-r2_0` | `core_clk`'s register latency at the slow corner against the targets, and the clock-tree cells and nets. |
| `make bench`, `make survivors`, `make cases`, `make model` | The testbench's runs that `design.json` lists, the unit testbenches of the mutants that it lets pass (among them `scan_ports_tb`, which holds `scan_out` low in the RTL), the bench's case files from the reference model, and the Murphi models of the window ring. |
| `scripts/route_repeat.sh` | The route stage again from one clock-tree database under a given environment size and address randomization (run R21). |

Builds go to `build/`. `NUM_CORES` (default 8) sets the flow's thread count, and results repeat exactly only at a fixed count. The commands of releases 1.0 and 1.1, and the functional round's scripts in `eco/`, run at commit `3c51ec7` (releases document).
