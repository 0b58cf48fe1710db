# Dalry-CDM: slow-time CDM demultiplexer with sidelobe cancellation

Dalry-CDM separates the four transmitters of a slow-time code-division MIMO radar and removes the sidelobes that strong targets leave in the other codes.
A range gate of 16 receive channels by 128 chirps of 16-bit I/Q comes in on a 128-bit stream.
Four despread lanes multiply it by their codes, run a 128-point FFT over slow time, keep every spectrum and integrate power.
The top picks the eight strongest Doppler bins, sends their amplitudes, and the cancellation partition subtracts the re-spread targets from the residual for up to three more passes.

The block is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl hooks.
It has three levels: `cdm_top`, the hardened lane `cdm_lane` placed four times, and the hardened cancellation partition `cdm_cancel`.

![cdm_top routed](runs/cdm_top-final.png)

The design is not signed off. `make signoff` has built every level from a clean checkout to GDS and run `signoff` on each, and `signoff/pending` lists what those runs failed.
The main open items are static IR drop at every level, hold misses of a few picoseconds at memory pins, clock slew at TT and port skew in the partitions, slew on the top's `scan_mode` net, and 5 setup endpoints in the cancellation partition.
The commits after `2bec3ac` change the power grid, the memory clock pins, the cancellation's clock pin, the flow's hold margins and the cancellation's generators to close these, and have not yet been through a routed run (`runs/next-pass-trials.rst`).

## Targets and results

Figures from the runs named in the last column; `runs/runs.csv` lists every run, and its records explain the decisive ones.
Sign-off figures are `signoff`'s, from its own extraction, at the slow corner for setup and the fast one for hold unless stated.
SRAM timing comes from typical-only views with a 10% derate.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup slack, func, slow corner | at least 0 | lane +62.1 ps, cancellation -12.0 ps (5 endpoints), top by its views +19.3 ps | `lane-08`, `cancel-07`, `top-07` from `make signoff` at `2bec3ac` |
| hold slack, func | at least 0 | lane -6.9 ps (31 endpoints), cancellation +0.05 ps, top -1.0 ps (1 endpoint, fast corner) | as above |
| flat timing, both levels, six modes and corners | at least 0 | setup -8.2 ps (func slow), hold -33.2 ps (func slow), -31.4 ps (func fast, 327 endpoints), worst at the top's input ports | `scripts/flat_timing.sh` on `top-07` |
| setup slack at placement | within 47 ps (5% of 943 ps) | lane +45.9 ps, cancellation +21.2 ps, top +53.8 ps | `lane-06`, `cancel-05`, `top-04` at `bf345f2` |
| static IR drop | partitions 0.5%, top 2.5% | lane 1.24%, cancellation 0.61%, top 3.81% from the bump array | `lane-08`, `cancel-07`, `top-07` |
| DRC and router markers | none | 0 in every level's sign-off DRC and detailed route | `lane-08`, `cancel-07`, `top-07` |
| gate period, worst case (K = 8, three passes) | at most 15,200 cycles | 14,991 cycles | bench `workload`, full sign-off at `2bec3ac` |
| loop, last spectrum write to first corrected sample | at most 200 cycles | 29 cycles | as above |
| coverage, lines and branches | at least 90% | top's own 100%, 100%; lane 99.6%, 96.9%; cancellation 100%, 99.2% | `make coverage` at `5f442f3` |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 at the top; cancellation's draw 30 of 30, 20 of 20 | `top-07` at `2bec3ac`; cancellation at `2390f57` (`signoff run --only mutants`) |
| gate-level runs, random and all-ones starts | every run passes | pass at every level | `lane-08`, `cancel-07`, `top-07` |
| scan shift, every chain | no mismatch | 2 + 2 + 13 chains pass | `scripts/scan_shift.sh` in `make signoff` at `2bec3ac` |
| cells | lane 25,000, cancellation 21,000, top 9,000 estimated | 40,341 and 41,901 at synthesis; finished 42,763, 50,229 and top 23,411 | `lane-08`, `cancel-07`, `top-07` |
| utilisation, finished (cells, taps and macros over the core) | lane 52%, cancellation 55% at the start | 53.3%, 61.4%, top 82.1% with the partitions as macros | `lane-08`, `cancel-07`, `top-07` |
| SLVT share | at most 32% of cells | lane 0.2%, cancellation 0.3%, top 0.8%, whole block 0.3% of 244,692 cells | `scripts/metrics.py` on `lane-08`, `cancel-07`, `top-07` |
| channels between partitions | at most 12 um | 11.88 um (lanes to band), 2.16 um (between lanes) | top floorplan at `b58e2ee` |
| outline | about 1.3:1 | 395.928 x 298.62 um, 1.33:1 | top floorplan at `b58e2ee` |

What is closed: the RTL of every level, the testbench (nine runs, all passing), the reference model and cases, the constraints of every level and mode, every level routed to GDS by `make signoff` from a clean checkout, gate-level runs, scan shift on every chain, and flat timing across both levels.
What is open, each with its figure in `signoff/pending`:

- Static drop in the cancellation (0.61% against 0.5%) and at the top (3.81% against 2.5%, worst inside the cancellation). The lane met its share at 0.31% with denser M5 straps over the memories and in the core (`lane-09`); the other levels have not yet been routed with them.
- In the cancellation, 5 setup endpoints from its sequencer's cycle select through the generators' twiddle lookup, up to -12.0 ps alone and -8.2 ps flat. The generators now choose their phase after its registers (`2390f57`).
- Hold of 1 ps at a residual memory of the top and on one scan link of the lane (`lane-09`, where the 31 memory pins now pass). The flow adds 20 ps of hold margin at memory clock pins.
- Clock-pin slew at TT and port skew in both partitions, on leaves that also carry a memory's clock pins, and one clock pin at the top. Memory clock pins now join the nearest leaf buffer.
- Slew over 150 ps on 14 top pins, worst 530 ps on the `scan_mode` net, which repair leaves unbuffered because the SDC holds it by case analysis. Not yet mended.
- Flat timing counts port budgets from every register's mean arrival, partitions included (514 ps where the top's own registers have 578 ps), and misses hold at the top's input ports by up to 33 ps. Which reference is right is still open.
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
Its steps run side by side as soon as their inputs are built (`SIGNOFF_JOBS`, default 3), each keeps the exit status of its own make in `build/signoff/steps/`, and the target lists every step that failed.
From a clean checkout, with `NUM_CORES=6 NUM_CORES_cdm_cancel=8 SIGNOFF_CORES=4 SIGNOFF_CORES_cdm_top=11 SIGNOFF_JOBS=4`, the whole run took 5 h 09 min at `2bec3ac`; the top's sign-off, most of it DRC, is the longest step (`runs/second-clean-signoff.rst`). That run also showed that the top's stamps must wait for the partitions' views, which `908a3bb` makes them do; that fix has not yet run in a whole `make signoff`.
`NUM_CORES_LEVEL` and `SIGNOFF_CORES_LEVEL` (for example `NUM_CORES_cdm_cancel`, the longest flow run, or `SIGNOFF_CORES_cdm_top`, which runs after the partitions' sign-off) give one level its own thread count. The cancellation routed to the same result at eight threads as at six (`cancel-06`, `cancel-07`), but a record still names the counts it used.

## Test command

`make check` runs the reference-model tests, `signoff run --only lock,design,bench,mutants` on the three levels, `signoff run --only coverage` on each level, the flow of `cdm_lane` through global placement, `signoff run --early` on every level, the floorplan and scan check of the placed lane, and the four-state reset simulation.
`.ci/run` passed from a clean clone with an empty `HOME` in 26 minutes at `30fb74c`, on a machine busy with other runs.
