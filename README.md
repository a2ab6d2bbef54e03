# Ilmenite-DSC

Ilmenite-DSC is the diverging-wave plane-to-volume scan converter of a row-column-array 3D ultrasound SoC. It maps every voxel of a Cartesian volume into two families of beamformed fan slices (one per transmit orientation), interpolates each family trilinearly from a window of eight two-port 256 x 32 SRAMs, blends the two by their coherence factors and streams the voxels to the volume renderer. It is one flat block, `dsc`, in IHP SG13G2, built with OpenROAD-flow-scripts, and targets 128 MHz in the base revision and 133.3 MHz after a timing ECO. Release 1.1 adds a configuration register, VOX_FORMAT, that chooses the order of the voxel's two fields.

![Routed block](runs/r20/routed.png)

The picture is release 1.1's 133.3 MHz revision from its release run R20: the two window sandwiches of four SRAMs each in the north-east, with the tap and write registers in the channels between them, and the keep-out in the south-west. The functional round's new cells are in the output unit at the south-east and in the command unit in the west.

**Release 1.1: commit `79d8dac`, release run R20; signed off: both revisions pass sign-off at the release bars and every own check passes.** Release 1.1 brings the VOX_FORMAT register (index 0x05, interface section Configuration registers) into both routed revisions of release 1.0 by one functional ECO round (`eco/functional.tcl`, `make functional`), applied unchanged to the routed 128 MHz base and to the 133.3 MHz revision's last timing round. The RTL change after the freeze is a patch, `eco/vox_format.patch`, that make applies to a copy of the frozen RTL, because the renderer's owner has not yet confirmed the voxel format and the chip should not wait for that answer. Its reset value keeps release 1.0's format. The revisions are signed off by `signoff/dsc_r1_1.toml` and `signoff/dsc_eco_r1_1.toml`, with the design file `design_r1_1.json`. The round holds every clock wire of its start while it routes the patch, after moving the cells it changed off clock wires, so on the clock only the three leaf nets that take the new registers are routed again.

R20, a fresh clone of `79d8dac` beside the specification's lock folder with an empty build folder, ran `make signoff NUM_CORES=8` in one go early in a session, from 08:29 to 11:31 (3 h 02 min): release 1.0's base and timing rounds, the functional round on both revisions, the project's own checks, the views, and `signoff run --record` and then `--release` on both 1.1 configurations. Both gave `SIGNOFF PASS` at `--release` (31 checks each): the 128 MHz revision with setup +0.278 ns and hold +0.182 / +0.104 / +0.041 ns, the 133.3 MHz revision with +0.023 ns at 7.5 ns (+0.335 ns at 7.8125 ns) and hold +0.186 / +0.104 / +0.038 ns. Every own check passed, the functional rounds' frozen-layout check with 0 of 2,094 clock wires changed on each, and `make signoff` exited with status 0. R20's base took the route stage's other path (the review run's, below), so its rounds started from +0.045 ns and +0.130 ns by the flow, where R17's started from +0.162 ns and +0.102 ns. To rebuild release 1.1, check out `79d8dac` and run `make signoff`.

The first release run of release 1.1, R17 at commit `4d92403`, also gave `SIGNOFF PASS` on both revisions (+0.162 ns; +0.069 ns at 7.5 ns), but its round let the router move segments of 12 and 11 other clock nets, so its frozen-layout check failed, and under `make signoff`'s `-j 2` its rounds' GDS step raced the report step and both rounds ran again. Commits `09dfcc6` to `79d8dac` fix both (runs R18 and R19 tried the clock-wire hold; run records). `4d92403` still rebuilds with its own `make signoff`.

**Release 1.0: signed off in the release run R15 (commit `4568b0d`).** Release 1.0 consists of two revisions built from the frozen RTL (commit `1ad75c1`): the 128 MHz base (`signoff/dsc.toml`, `make final`) and the 133.3 MHz revision (`signoff/dsc_eco.toml`), two timing-ECO rounds on the routed base (`make eco`) that resize five cells and add one hold delay cell. R15, a fresh clone of `4568b0d` with `make signoff NUM_CORES=8`, gave `SIGNOFF PASS` at the release bars on both (base 30 checks, setup +0.162 ns at 7.8125 ns, hold +0.121 / +0.055 / +0.003 ns; 133.3 MHz revision 31 checks, +0.102 ns at 7.5 ns, hold +0.173 / +0.108 / +0.042 ns). Clean builds of the base do not all take the same path through the route stage's repair rounds at 8 threads, so release 1.0's figures are a range: a review run of `e067fb1` on another machine signed off both revisions with the base at +0.040 ns (-0.273 ns at 7.5 ns, TNS -1.351 ns) and the 133.3 MHz revision at +0.130 ns with 11 cells changed and 177 nets routed again, while R16's clean build and R17's release run on this machine read R15's figures at every repair round, ended at the same +0.162 ns and took the same two timing rounds. R20 on this machine took the review run's path (three repair rounds, +0.045 ns by the flow at the end, -0.268 ns at 7.5 ns before the timing rounds and +0.130 ns after them); release 1.0's sign-off runs are not part of a release 1.1 run, so R20's release 1.0 databases were not judged by sign-off. To rebuild release 1.0 as released, check out `4568b0d` and run its `make signoff`. In this checkout its RTL, flow, timing rounds and configurations are unchanged, so `make final eco` rebuilds both databases, and `signoff run signoff/dsc.toml` and `signoff run signoff/dsc_eco.toml` judge them.

**RTL freeze: commit `1ad75c1`.** Its change registers the fill writer's bank write port, because R05's worst setup path ran from the read FIFO through the fill writer straight into the SRAM write ports across the die (-0.99 ns at 7.8125 ns). Later RTL changes need a reason from a report, a review or a failing test; release 1.1's VOX_FORMAT is the one such change, made as a patch so that release 1.0's RTL stays as frozen.

## Targets and measured results

Release 1.1's figures are sign-off's in its release run R20; release 1.0's are R15's release run, with the range over clean builds where they differ.

| Target | Limit | Release 1.1, R20 | Release 1.0, R15 (range over clean builds) |
| --- | --- | --- | --- |
| Core clock, base | 7.8125 ns at the slow corner, 5% OCV | met: +0.278 ns (R17, from the other start: +0.162 ns) | met: +0.162 ns (+0.040 to +0.162 ns over R09, the review run, R15, R16 and R17; R20's build read +0.045 ns by the flow; R13's base missed by 0.1045 ns with two repair rounds) |
| Core clock, 133.3 MHz revision | 7.5 ns | met: +0.023 ns (+0.335 ns at 7.8125 ns; R17: +0.069 ns) | met: +0.102 ns (+0.102 to +0.130 ns) after two timing rounds from -0.151 ns (-0.151 to -0.273 ns), 10 or 11 cells changed, 171 or 177 nets routed again |
| Functional round | function of the new RTL, base's pins, outline and clock tree | both revisions proved equal to the new synthesis; 77 and 76 cells added, 17 removed, 1 resized on each, 287 and 276 nets routed again, 3 new clock sinks on leaf nets, 0 of 2,094 other clock wires changed; 40.6 and 30.5 min side by side at 7 threads | |
| Fabric clock | 10 ns | met in both revisions | met in both revisions |
| Hold | no negative slack at every corner | 128 MHz: +0.182 / +0.104 / +0.041 ns (slow / typical / fast); 133.3 MHz: +0.186 / +0.104 / +0.038 ns; both modes | base: +0.121 / +0.055 / +0.003 ns; 133.3 MHz: +0.173 / +0.108 / +0.042 ns (fast +0.041 in the review run) |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | 0 misses | 0 misses (worst slew 0.445 ns against 0.595 at the slow corner) |
| Clock-pin slew | 150 ps at the typical corner | 115.6 ps | 117.6 ps |
| Clock latency | reported for the chip's tree | `core_clk` skew 0.703 and 0.696 ns (sign-off), registers at 2.251 to 2.920 ns at the slow corner in the views; the register spread is broken down by tree path in the integration notes, section Clock latencies | `core_clk` 2.213 to 2.911 ns to registers at the slow corner, `axi_clk` 0.607 to 0.635 ns |
| Throughput, 32 x 32 x 32 workload | at most 1.3 cycles per voxel | 1.151 at 7.8125 ns, 1.157 at 7.5 ns, 1.039 at the envelope's edge | the same |
| Size | planned about 45,000 logic cells at F = 6 | 43,949 logic cells (the new synthesis) | 43,968 logic cells |
| Routing, antennas | no violation | 0 router violations, opens and shorts, antennas clean, both revisions | the same |
| DRC, LVS | the kit's decks, no waiver | clean on both revisions (extra rule groups left out, as at a release) | clean; with the extra rule groups, clean on R11 and the base R14 |
| Static IR drop | 3% per rail | 0.17% | 0.15% on VDD, 0.17% on VSS |
| Power | reported | 103.4 mW on the workload at the typical corner | 103.4 mW |
| Utilization at the floorplan | 53% | the floorplan is release 1.0's | 54.0% |
| Outline | 1.5:1, keep-out a fifth by a quarter at the south-west; die at most 3,320,000 um2 | release 1.0's, held by `make views-check` | 2203.2 x 1470.4 um (3,239,630 um2), keep-out 440.6 x 367.6 um |
| Equivalence, gate-level simulation | netlist equal to RTL and synthesis | pass on both revisions against the new RTL and its synthesis | pass |
| Crossings, structure, constraints | as the specification's limits | pass | pass |
| Scan | eight chains, each in one domain | 927 or 928 flops on each core-clock chain, 608 on the fabric chain, trace and flush pass on both revisions | 926 or 927, 608 |
| Bench, coverage, mutants | sign-off bars | bench 16 of 16 (12 runs), lines 99.6%, branches 99.1%, mutants 93.3% and 90%, the same four survivors as release 1.0, caught by `make survivors` | bench 15 of 15, lines 99.6%, branches 98.9%, mutants 93.3% and 90% |

## What is closed and what is open

Closed:
- The specification (`doc/`) with the arithmetic defined bit by bit, the window ring rules, resets, crossings, scan, timing closure and release 1.1's voxel order and functional round.
- The reference model (`model/`), bit-exact with the RTL of both releases on every case, and its throughput model; Murphi models of the window ring (`make model`, outside CI).
- Release 1.0: the frozen RTL (`rtl/`, commit `1ad75c1`) through the flow to GDS and the two timing rounds, signed off at the release bars in R15 (see above).
- Release 1.1's RTL (`eco/vox_format.patch` on the frozen RTL), its cases (`corners_r1_1`, `formats`) and bench, at the sign-off bars for bench, coverage and mutants, and run by `make ci` beside release 1.0's.
- Release 1.1's release run R20 (commit `79d8dac`): the functional round (`eco/functional.tcl`, `scripts/eco_patch.py`) on both revisions, each proved equal to the new synthesis by the round's own ABC proof and by sign-off's equivalence and gate-level simulation, every clock wire of its start kept, `SIGNOFF PASS` at `--record` and `--release` on both 1.1 configurations, and every own check passed.
- The project's own scripts, each shown to fail on a bad input: the scan trace and flush (`make scan`, `make scan-r1_1`, `make scan-bad`), the four-state netlist check (also on the release 1.1 synthesis, `make xcheck-r1_1`), the floorplan check, the ECO disturbance check, the frozen-layout check of the timing rounds and of the functional rounds with their new sinks (`make eco-frozen-check-bad`, `make functional-frozen-check-bad`), the functional round's netlist proof (`make functional-netlist-check-bad`), the routed-wire check and the views check. `make clock-hold-check` runs the round's clock-wire hold on bad inputs. In the release run R20 all of them passed on release 1.1.
- The hand-off views of all four revisions (`make views`), held by `make views-check`, which also holds release 1.1's ports, pin order and outline to release 1.0's; the integration notes (`doc/integration.rst`).

Open:
- The functional round's clock-wire hold relies on the round's own care: the detailed router does not check a held wire against the nets it routes, so a signal pin left under one becomes a short that the router does not report (run R18). The round moves every changed cell off the clock wires and stops if one finds no clear site, but it has no check of its own on the routed shapes; sign-off's routing check and LVS are what find such a short.
- On the 133.3 MHz revision the round's setup repair stops at zero slack, and R20 ended at +0.023 ns at 7.5 ns (R19's trial at +0.009 ns). A router path that ends below zero gets a second repair pass inside the round, which no run has needed yet.
- R20's frozen-layout check passed, but the step that takes back a resize that cannot stay in place ran only in R19's trial on R16's start (R20's starts did not need it).
- The `[frozen]` exceptions of the 1.1 configurations name the three registers whose scan input the round moved. R17 and R20 started from the two route-stage paths seen so far, and both matched every name; another path could give other positions.
- The voxel order that the chip will program still has to be confirmed with the renderer's owner (pending row `voxel_format`).
- The functional round copies the `cmd_error` cone down to the lookups' overflow terms (22 cells), because its search finds no existing net for the old index decode; those cells load nets near the issue path. On both revisions `out.no_credit` missed after the patch (-0.147 and -0.144 ns in R20) and needed one resize.
- The kit's extra DRC rule groups were run on R11 and the base R14 only (862 rules, no marker). Without metal fill every layer but GatPoly is under the kit's minimum density, so fill is left to the chip. A stricter antenna deck flags five nets at 200.0 to 238.0 against 200 on R11, which OpenROAD reads at 0.89 to 0.997 of the limit (`make deck-probes`, `make antenna-trace`, integration notes).
- Four mutants survive sign-off's mutation check on both releases; unit testbenches of the ring and the reset synchronizer catch all four (`make survivors`).
- The route stage's repair rounds do not repeat exactly between clean builds at 8 threads: R14, R15, R16 and R17 ended at +0.162 ns, R09 and the review run of `e067fb1` at +0.040 ns (R20 took the same path, +0.045 ns by the flow), R12 at +0.179 ns, and R13, with two rounds, at -0.105 ns. Which steps are not repeatable has not been found. After each repair the flow reads the round's SPEF again, which no longer matches the nets that repair changed (1,001 STA-1651 warnings in the review run), so the hold step after setup repair times those nets without their parasitics. `make ci` does not build the base to the route stage.
- `core_clk` reaches its registers between 2.21 and 2.91 ns at the slow corner in release 1.0 (2.25 to 2.92 ns in release 1.1, whose earliest register is 38 to 43 ps later for a cause not traced; sign-off's skew 0.696 to 0.708 ns), from a tree with clusters of 8 and a buffer every 100 um, in which gated branches get 16 to 20 buffers and free ones 21 to 23 (`make clock-spread`, integration notes).
- The block has no spare cells, no decap cells and no dynamic drop analysis, and its SRAMs cannot be tested from the chip (integration notes, section What the block does not have).

The block is flat, so the flat-timing check across a hierarchy does not apply. The SDC sets no clock-path transition limit, so no project script checks clock slew. Sign-off's own clock check holds it to 150 ps at the typical corner.

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks on release 1.0 and on release 1.1, the flow through global placement with its checks, sign-off's early run, the floorplan check and the four-state netlist check, each with a run on a bad input, and the unit testbenches of the four surviving mutants. `.ci/run` calls it. |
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
| `make signoff` | Release 1.1's release run, from a clean checkout: cases, the flow to GDS and the timing rounds (release 1.0's databases), the release 1.1 RTL and its synthesis, both functional rounds side by side, the project's own checks, the views of all revisions, `signoff run --record` and then `--release` on both 1.1 configurations side by side (a release run compares its figures with the record, so the record is written in a run of its own), and the rounds' cell changes. In the release run R20 the steps took 1 h 10 min (base), 22 min (timing rounds), 45 min (functional rounds side by side, with their reports and GDS), 15 min (the own checks and views), 14 and 15 min (the two pairs of sign-off runs) at 8 and 7 threads, 3 h 02 min in all. Release 1.0's own sign-off runs stand at its commit and are not repeated. |
| `make functional` | The functional round of release 1.1 on the routed base (variant `r1_1_base`, 7.8125 ns) and on the last timing round (`r1_1_eco`, 7.5 ns): `eco/functional.tcl` with `scripts/eco_patch.py`, which matches the new synthesis (`make synth-r1_1`, of the patched RTL that `make rtl-r1_1` writes to `build/rtl_r1_1`) against the routed netlist, proves the patch with ABC and prints what it adds and removes. `make functional-frozen-check` holds each round to its start with its listed new sinks, and `make clock-hold-check` runs the round's clock-wire hold on bad inputs. |
| `make clock-spread` | `core_clk`'s register latency by kind of tree path, at the slow corner. |
| `make views` | The hand-off views of release 1.0's base into `build/views/dsc`, its last ECO round into `build/views/dsc_eco`, and release 1.1's revisions into `build/views/dsc_r1_1` and `build/views/dsc_eco_r1_1`: database, GDS, LEF with the keep-out open, Liberty at each corner (each written in a session of its own, `flow/views.tcl`), netlist, SPEF, both SDC files, pin-order file and clock latencies, then the latency table (`scripts/clock_latency.py`) and `make views-check` (ports, outline, pin order, keep-out, corner order, and every revision against release 1.0's base; `make views-check-bad` fails on each of its bad copies). |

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
| `eco/` | The 133.3 MHz timing rounds and their procedures, release 1.1's RTL patch and its functional round |
| `scripts/` | The functional patch and its netlist reader, floorplan, ECO disturbance, frozen-layout, routed-wire and views checks, the keep-out step of the views, the clock latency table, the size by unit, the layer capacitance fit |
| `signoff/` | Sign-off configuration, the specification's locked limits, open items |
| `runs/` | Run table and run records |
