# Dalry-CDM: slow-time CDM demultiplexer with sidelobe cancellation

Dalry-CDM separates the four transmitters of a slow-time code-division MIMO radar and removes the sidelobes that strong targets leave in the other codes.
A range gate of 16 receive channels by 128 chirps of 16-bit I/Q comes in on a 128-bit stream.
Four despread lanes multiply it by their codes, run a 128-point FFT over slow time, keep every spectrum and integrate power.
The top picks the eight strongest Doppler bins, sends their amplitudes, and the cancellation partition subtracts the re-spread targets from the residual for up to three more passes.

The block is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl hooks.
It has three levels: `cdm_top`, the hardened lane `cdm_lane` placed four times, and the hardened cancellation partition `cdm_cancel`.

![cdm_top routed](runs/cdm_top-final.png)

The design is not signed off as a whole, but both partitions are.
The latest clean `make signoff`, at `143fba5` (`runs/fourth-clean-signoff.rst`), gave SIGNOFF PASS for `cdm_lane` (`lane-15`) and `cdm_cancel` (`cancel-11`).
Its top, `top-14`, meets setup (+24.9 ps), hold (+5.3 ps), drop (2.27%) and port skew (44.0 ps against 47.15 ps), and misses the slew limit on 3 pins; the rule deck's M4.W.3 on pads that sign-off leaves undrawn inside the partitions stands as a `tool:` row.
Flat timing across both levels misses hold by 0.1 ps at the fast corner on one scan link inside the cancellation partition.
`signoff/pending` lists each open item with its figure.
The per-channel gain table of the late change is kept as patches in `eco/`, with its layout stage on the frozen lane (`make eco-cdm_lane`), which has run only on the lane of `a3001e3` and is not yet part of `make signoff`.

## Targets and results

Figures from the runs named in the last column; `runs/runs.csv` lists every run, and its records explain the decisive ones.
Sign-off figures are `signoff`'s, from its own extraction, at the slow corner for setup and the fast one for hold unless stated.
SRAM and register-file timing comes from typical-only views with a 10% derate.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup slack, func, slow corner | at least 0 | lane +33.2 ps, cancellation +14.8 ps, top by its views +7.4 ps | `lane-11` at `d3bb21c`, `cancel-09` at `19651ea`, `top-10` at `0c8eece` |
| hold slack, func and shift | at least 0 | lane +5.9 ps, cancellation +2.6 ps, top +1.5 ps (all at the fast corner) | as above |
| flat timing, both levels, six modes and corners | at least 0 | met in all six: setup +5.8 ps (func slow), hold +0.2 ps (fast) | `scripts/flat_timing.sh` at `0c8eece` on `top-10`, `lane-11`, `cancel-08`; `top-08` in `make signoff` missed hold at the top's ports by 25.5 ps before the port reference of `e67c1f1` |
| setup slack at placement | within 47 ps (5% of 943 ps) | lane +45.9 ps, cancellation +21.2 ps, top +53.8 ps | `lane-06`, `cancel-05`, `top-04` at `bf345f2` |
| static IR drop | partitions 0.5%, top 2.5% | lane 0.31%, cancellation 0.34%, top 2.26% from the bump array (3.77% in `top-08` on the coarser grid) | `lane-11`, `cancel-09`, `top-10` |
| DRC and router markers | none | lane and cancellation 0; top 6,116 M4.W.3 markers, each on an undrawn register-file pad (`tool:` row); router 0 everywhere | `lane-11`, `cancel-09`, `top-08`, `top-09`, `top-10` |
| antennas | none | N/A, the kit has no antenna rules | every run |
| clock pins over 60 ps at TT | none | lane 0, cancellation 0, top 0 (worst 53.6 ps) | `lane-11`, `cancel-09`, `top-10` |
| slew at the SDC's limit; port skew | none over 150 ps at the top; skew at most 47 ps | 66 pins at SS (lane outputs and their wires, clock leaf inputs); port skew 65 ps on `cube_input` registers | `top-10` |
| gate period, worst case (K = 8, three passes) | at most 15,200 cycles | 14,991 cycles | bench `workload`, `make signoff` at `2d84b3b` |
| loop, last spectrum write to first corrected sample | at most 200 cycles | 29 cycles | as above |
| coverage, lines and branches | at least 90% | top's own 99.8%, 98.8%; lane 97.8%, 90.8%; cancellation 100%, 98.4% | sign-off `coverage` in `top-08`, `lane-10`, `cancel-08` |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 at the top; lane 30 of 30, 19 of 20; cancellation 30 of 30, 20 of 20 | `top-08`, `lane-10`, `cancel-08` |
| gate-level runs, random and all-ones starts | every run passes | pass at every level | `lane-11`, `cancel-09`, `top-10` |
| scan shift, every chain | no mismatch | 2 + 2 + 13 chains pass | `scripts/scan_shift.sh` in `make signoff` at `2d84b3b` |
| cells | planned at the measured size, against estimates of lane 25,000, cancellation 21,000, top 9,000 | synthesis 40,341, 41,407 and top 12,544; finished 44,332, 48,651 and 22,433 | `lane-11` at `d3bb21c`, `cancel-09` at `19651ea`, `top-10` at `0c8eece` |
| utilisation, finished (cells, taps and macros over the core) | lane 52%, cancellation 55% at the start | 54.0%, 60.2%, top 82.0% with the partitions as macros | `lane-11`, `cancel-09`, `top-10` |
| SLVT share | at most 32% of cells | lane 0.2%, cancellation 0.6%, top 1.0%, whole block 0.3% of 244,778 cells | `scripts/metrics.py` on `lane-10`, `cancel-08`, `top-08` |
| channels between partitions | at most 12 um | 11.88 um (lanes to band), 2.16 um (between lanes) | top floorplan at `b58e2ee` |
| outline | about 1.3:1 | 395.928 x 298.62 um, 1.33:1 | top floorplan at `b58e2ee` |

What is closed: the RTL of every level, the testbench (nine runs, all passing), the reference model and cases, the constraints of every level and mode, every level routed to GDS by `make signoff` from a clean checkout, gate-level runs, scan shift on every chain, flat timing across both levels, and the sign-off of both partitions.
What is open, each with its figure in `signoff/pending`:

- Port skew at the top: 65 ps against 47 ps on the `cube_input` port registers (`top-10`; `top-08` had 47.0 ps).
- Slew at the top: 66 pins at SS in `top-10`, most of them lane outputs `spec_data` with the long wires that they drive at the top, and inputs of clock leaf buffers. Buffering `scan_mode` in the flow (`e67c1f1`) removed its five.
- M4.W.3 at the top, a `tool:` row: sign-off draws register files without layout as their LEF pins only in the level's own database, so inside a partition's GDS the pads of the partition's grid stand alone. `scripts/nested_pads.py` stands in for that rule and finds all 6,116 markers on such pads.
- No clean `make signoff` has run at the commits after `2d84b3b`, and `top-10` has had no run on `cancel-09`'s views and no mutant draw (the RTL is that of `top-08`).
- The lane's setup fell from +65.4 to +33.2 ps in `lane-11`, on a `scan_in` path in func mode that hold repair pads to its new 15 ps margin.
- Flat hold at the fast corner has 0.2 ps to spare on `top-10`.

The cell estimates of the requirements stay in the specification as the estimate, and the planned size of each level is now its measured count.
At synthesis that is 1.6, 2.0 and 1.4 times the estimates of the lane, the cancellation partition and the top, and finished 1.8, 2.3 and 2.5 times.
The five FFT rotators of a lane (25,663 cells) and the four re-spread generators (25,481) are each larger than their level's whole estimate, and hold buffers are close to two thirds of the cells that the flow adds after synthesis.
`GENERATORS` stays at 4, its lowest legal value.
The specification's section Size gives the count per unit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (SRAM and clock-gate wrappers, twiddle table), `lane/`, `cancel/`, `top/` |
| `tb/` | self-checking testbench of `cdm_top`, behavioural SRAM models (`tb/macros/`) |
| `model/` | bit-exact reference model, twiddle-table generator and case generator |
| `tests/cases/` | generated stimulus and expected output, `tests/xcheck/` the four-state reset check |
| `constraints/` | SDC of every level and mode |
| `flow/` | ORFS configurations and hooks (`common/`, `cdm_lane/`, `cdm_cancel/`, `cdm_top/`) and the scripts of the hand-off views (`handoff/`) |
| `signoff/` | sign-off configurations, locked limits and open items (`signoff/pending`) |
| `designs/` | design descriptions of the three levels for `signoff` |
| `doc/` | specification, interface, budgets, floorplan, review, verification plan, model notes, integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the tools of the `chip` machine image: OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, Python 3 with NumPy and pytest, KLayout, and `signoff`.
`signoff` is the project's sign-off: only SIGNOFF PASS signs a level off.

## Building

```
make place-cdm_lane         # synthesis, floorplan and placement of one level
make finish-cdm_lane        # on to clock tree, routing and GDS
make finish-cdm_top         # the top on the routed partitions' views
make signoff                # every level to GDS, signoff run of each, and the own checks
make -j4 views              # hand-off views of every level under build/handoff/ (doc/integration.rst)
make check                  # the test command, as run by CI
```

`build/` holds every result. Stages rerun when the content of their inputs changes.
`make signoff` runs `signoff run --record` on each level, then the project's own checks: scan shift (`scripts/scan_shift.sh`), flat timing across both levels (`scripts/flat_timing.sh`), the design metrics (`scripts/metrics.py`) and the four-state reset simulation.
Its steps run side by side as soon as their inputs are built (`SIGNOFF_JOBS`, default 3), each keeps the exit status of its own make in `build/signoff/steps/`, and the target lists every step that failed.
From a clean checkout, with `NUM_CORES=6 NUM_CORES_cdm_cancel=8 NUM_CORES_cdm_top=8 SIGNOFF_CORES=4 SIGNOFF_CORES_cdm_top=11 SIGNOFF_JOBS=4`, the whole run took 2 h 38 min at `2d84b3b` on a 15-core machine (5 h 09 min at `2bec3ac` on an earlier one); the top's sign-off, most of it DRC, is the longest step (`runs/third-clean-signoff.rst`). The top's stamps wait for the partitions' views (`908a3bb`), and in that run no stage was rebuilt once the views existed.
`NUM_CORES_LEVEL` and `SIGNOFF_CORES_LEVEL` (for example `NUM_CORES_cdm_cancel`, the longest flow run, or `SIGNOFF_CORES_cdm_top`, which runs after the partitions' sign-off) give one level its own thread count. The cancellation routed to the same result at eight threads as at six (`cancel-06`, `cancel-07`), and the lane at six as at four (`lane-09`, `lane-10`), but a record still names the counts it used.

## Test command

`make check` runs the reference-model tests, `signoff run --only lock,design,bench,mutants` on the three levels, `signoff run --only coverage` on each level, the flow of `cdm_lane` through global placement, `signoff run --early` on every level, the floorplan and scan check of the placed lane, and the four-state reset simulation.
`.ci/run` passed from a clean clone with an empty `HOME` in 648 s at `a5bfefa` (and in 858 s at `b802f1b`), on a machine busy with other runs.
