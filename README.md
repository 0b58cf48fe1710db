# Dalry-CDM: slow-time CDM demultiplexer with sidelobe cancellation

Dalry-CDM separates the four transmitters of a slow-time code-division MIMO radar and removes the sidelobes that strong targets leave in the other codes.
A range gate of 16 receive channels by 128 chirps of 16-bit I/Q comes in on a 128-bit stream.
Four despread lanes multiply it by their codes, run a 128-point FFT over slow time, keep every spectrum and integrate power.
The top picks the eight strongest Doppler bins, sends their amplitudes, and the cancellation partition subtracts the re-spread targets from the residual for up to three more passes.

The block is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl hooks.
It has three levels: `cdm_top`, the hardened lane `cdm_lane` placed four times, and the hardened cancellation partition `cdm_cancel`.

![cdm_top placed](runs/cdm_top-place.png)

The design is not signed off. Every level is placed at the real clock, and clock trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

Figures from the runs named in the last column; `runs/runs.csv` lists every run, and its records explain the decisive ones.
Timing at placement is estimated: ideal clocks, no extracted wires, and SRAM timing from typical-only views.

| target | specification | measured | run, commit |
|---|---|---|---|
| worst setup slack at placement, slow corner, 5% OCV, 28 ps uncertainty | closure at sign-off; within 47 ps (5% of 943 ps) at placement | lane -13.9 ps, cancellation +19.5 ps, top -48.7 ps | `lane-05` at `24db886`, `cancel-04` at `bd1702b`, `top-03` at `27479e0` |
| gate period, worst case (K = 8, three passes) | at most 15,200 cycles | 14,991 cycles | bench `workload`, `signoff --only bench` at `27479e0` |
| loop, last spectrum write to first corrected sample | at most 200 cycles | 29 cycles | bench `workload`, `signoff --only bench` at `27479e0` |
| cells, lane | 25,000 estimated | 40,444 at synthesis | `synth-lane-02` at `bd1702b` |
| cells, cancellation at 4 generators | 21,000 estimated | 42,602 at synthesis | `synth-cancel-02` at `bd1702b` |
| cells, top's own logic | 9,000 estimated | 14,320 placed, buffers and scan included | `top-03` at `27479e0` |
| starting utilisation | lane 52%, cancellation 55% | 51.5%, 54.5% | `lane-05`, `cancel-04` |
| SLVT share | at most 32% of cells | lane 0.4%, top 0.3% | floorplan check at `add48ec`, `top-03` |
| channels between partitions | at most 12 um | 11.88 um (lanes to band), 2.16 um (between lanes) | top floorplan at `b58e2ee` |
| outline | about 1.3:1 | 395.928 x 298.62 um, 1.33:1 | top floorplan at `b58e2ee` |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 (passes) | `signoff --only mutants` at `30bf849` and in `make check` at `101dec0` |
| hold, DRC, antennas, IR drop, LVS, flat timing | clean, 3% IR in total | not run yet | |

What is closed: the RTL of every level, the testbench (nine runs, all passing), the reference model and cases, the constraints of every level and mode, and placement of every level at 943 ps.
What is open:

- The top misses the placement bound by 1.7 ps on the cube port (`runs/top-place.rst`).
- The lane and the cancellation partition are 1.6 and 2.0 times their cell estimates. `GENERATORS` stays at 4, the lowest legal value.
- Scan chains are stitched but not yet shifted in simulation, and no level has a clock tree, routing, GDS or a full `signoff` run.
- Timing at placement rests on ideal clocks and typical-only SRAM views, so every slack above is an estimate.
`signoff/pending` lists the open items that the sign-off runs see.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (SRAM and clock-gate wrappers, twiddle table), `lane/`, `cancel/`, `top/` |
| `tb/` | self-checking testbench of `cdm_top`, behavioural SRAM models (`tb/macros/`) |
| `model/` | bit-exact reference model, twiddle-table generator and case generator |
| `tests/cases/` | generated stimulus and expected output, `tests/xcheck/` the four-state reset check |
| `constraints/` | SDC of every level and mode |
| `flow/` | ORFS configurations and hooks: `common/`, `cdm_lane/`, `cdm_cancel/`, `cdm_top/` |
| `signoff/` | sign-off configurations, locked limits and open items (`signoff/pending`) |
| `designs/` | design descriptions of the three levels for `signoff` |
| `doc/` | specification, interface, budgets, floorplan, review, verification plan, model notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the tools of the `chip` machine image: OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, Python 3 with NumPy and pytest, KLayout, and `signoff`.
`signoff` is the project's sign-off: only SIGNOFF PASS signs a level off.

## Building

```
make place-cdm_lane         # synthesis, floorplan and placement of one level
make place-cdm_top          # the top on the partitions' views
make check                  # the test command, as run by CI
```

`build/` holds every result. Stages rerun when the content of their inputs changes.

## Test command

`make check` runs the reference-model tests, `signoff run --only lock,design,bench,mutants` on the three levels, the flow of `cdm_lane` through global placement, `signoff run --early` on every level, the floorplan and scan check of the placed lane, and the four-state reset simulation.
