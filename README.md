# Dalry-CDM: slow-time CDM demultiplexer with sidelobe cancellation

Dalry-CDM separates the four transmitters of a slow-time code-division MIMO radar and removes the sidelobes that strong targets leave in the other codes.
A range gate of 16 receive channels by 128 chirps of 16-bit I/Q comes in on a 128-bit stream.
Four despread lanes multiply it by their codes, run a 128-point FFT over slow time, keep every spectrum and integrate power.
The top picks the eight strongest Doppler bins, sends their amplitudes, and the cancellation partition subtracts the re-spread targets from the residual for up to three more passes.

The block is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl hooks.
It has three levels: `cdm_top`, the hardened lane `cdm_lane` placed four times, and the hardened cancellation partition `cdm_cancel`.

![cdm_top routed](runs/cdm_top-final.png)

The design is not signed off. Every level has been routed to GDS and has had a full `signoff` run, and `signoff/pending` lists what those runs failed.
The main open items are static IR drop in both partitions, a few slew and hold misses, and 12 setup endpoints in the cancellation partition.

## Targets and results

Figures from the runs named in the last column; `runs/runs.csv` lists every run, and its records explain the decisive ones.
Sign-off figures are `signoff`'s, from its own extraction, at the slow corner for setup and the fast one for hold unless stated.
SRAM timing comes from typical-only views with a 10% derate.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup slack, func, slow corner | at least 0 | lane +23.9 ps, cancellation -17.2 ps (12 endpoints), top by its views: no miss | `lane-06`, `cancel-05` at `dfbb3aa`, `top-05` at `8c0fef6` |
| hold slack, func | at least 0 | lane +1.5 ps, cancellation +3.2 ps, top -8.3 ps (6 endpoints, slow corner) | as above |
| flat timing, both levels, six modes and corners | at least 0 | setup -26.6 ps (func slow), hold -18.7 ps (func fast, 83 endpoints at the top's input ports) | `scripts/flat_timing.sh` on `top-05` |
| setup slack at placement | within 47 ps (5% of 943 ps) | lane +45.9 ps, cancellation +21.2 ps, top +53.8 ps | `lane-06`, `cancel-05`, `top-04` at `bf345f2` |
| static IR drop | partitions 0.5%, top 2.5% | lane 1.24%, cancellation 0.85%, top 3.92% from the bump array | `lane-06`, `cancel-05`, `top-05` |
| DRC and router markers | none | 0 in lane and cancellation | `lane-06`, `cancel-05` |
| gate period, worst case (K = 8, three passes) | at most 15,200 cycles | 14,991 cycles | bench `workload`, full sign-off of the lane at `dfbb3aa` |
| loop, last spectrum write to first corrected sample | at most 200 cycles | 29 cycles | as above |
| coverage, lines and branches | at least 90% | top's own 100%, 100%; lane 99.6%, 96.9%; cancellation 100%, 99.2% | `make coverage` at `5f442f3` |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | `signoff --only mutants` at `ce20782` |
| scan shift, every chain | no mismatch | 2 + 2 + 13 chains pass | `scripts/scan_shift.sh` on the routed lane and cancellation and `top-05` |
| cells | lane 25,000, cancellation 21,000, top 9,000 estimated | 40,439 and 42,600 at synthesis; finished 42,356, 49,814 and top 21,679 | `lane-06`, `cancel-05`, `top-05` |
| utilisation, finished (cells, taps and macros over the core) | lane 52%, cancellation 55% at the start | 53.3%, 61.1%, top 82.0% with the partitions as macros | `lane-06`, `cancel-05`, `top-05` |
| SLVT share | at most 32% of cells | lane 0.2%, cancellation 0.4%, top 0.6%, whole block 0.3% | `make metrics` on `lane-06`, `cancel-05`, `top-05` |
| channels between partitions | at most 12 um | 11.88 um (lanes to band), 2.16 um (between lanes) | top floorplan at `b58e2ee` |
| outline | about 1.3:1 | 395.928 x 298.62 um, 1.33:1 | top floorplan at `b58e2ee` |

What is closed: the RTL of every level, the testbench (nine runs, all passing), the reference model and cases, the constraints of every level and mode, every level placed within the bound at 943 ps and routed to GDS, scan shift on every chain, and flat timing across both levels.
What is open, each with its figure in `signoff/pending`:

- Static drop in both partitions, above their 0.5% share. The grid over the memories needs more straps.
- In the cancellation, 12 setup endpoints from its sequencer into the generator sums, up to -17.2 ps alone and -26.6 ps flat.
- Hold at the top on the register file to AXI4-Lite paths (-8.3 ps) and slew over 150 ps on a few top nets and the partitions' clock and scan pins.
- `scan_out` of each partition is driven straight from a register, and the lane has 69 pins over its slew limit and 4 clock pins at 67 ps.
- The gate-level benches stop at the first cycle on an RTL assertion of the lanes that assumes a reset has been seen.
- The lane and the cancellation partition are 1.6 and 2.0 times their cell estimates. `GENERATORS` stays at 4, the lowest legal value.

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
make finish-cdm_lane        # on to clock tree, routing and GDS
make finish-cdm_top         # the top on the routed partitions' views
make signoff                # every level to GDS, signoff run of each, and the own checks
make check                  # the test command, as run by CI
```

`build/` holds every result. Stages rerun when the content of their inputs changes.
`make signoff` runs `signoff run --record` on each level, then the project's own checks: scan shift (`scripts/scan_shift.sh`), flat timing across both levels (`scripts/flat_timing.sh`), the design metrics (`scripts/metrics.py`) and the four-state reset simulation.

## Test command

`make check` runs the reference-model tests, `signoff run --only lock,design,bench,mutants` on the three levels, `signoff run --only coverage` on each level, the flow of `cdm_lane` through global placement, `signoff run --early` on every level, the floorplan and scan check of the placed lane, and the four-state reset simulation.
It took 27 minutes from a clean clone on a loaded machine at `7fe8661`.
