# Dalry-CDM: slow-time CDM demultiplexer with sidelobe cancellation

Dalry-CDM separates the four transmitters of a slow-time code-division MIMO radar and removes the sidelobes that strong targets leave in the other codes.
A range gate of 16 receive channels by 128 chirps of 16-bit I/Q comes in on a 128-bit stream.
Four despread lanes multiply it by their codes, run a 128-point FFT over slow time, keep every spectrum and integrate power.
The top picks the eight strongest Doppler bins, sends their amplitudes, and the cancellation partition subtracts the re-spread targets from the residual for up to three more passes.

The block is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl hooks.
It has three levels: `cdm_top`, the hardened lane `cdm_lane` placed four times, and the hardened cancellation partition `cdm_cancel`.

![cdm_top routed](runs/cdm_top-final.png)

Release 1.2 is the block as built at `e877103`, the commit its release run was made from (`runs/ninth-clean-signoff.rst`).
That run was one `make signoff SIGNOFF_RELEASE=1` from a fresh clone beside the locked limits, run to its end in one call (4 h 7 min): every level of both databases gave SIGNOFF PASS with `--record` and again under the release bars (`--release`), `lock` passed everywhere, and every own check passed.

| level | frozen database | ECO database |
|---|---|---|
| `cdm_lane` | SIGNOFF PASS (`lane-29`), `--release` PASS | SIGNOFF PASS (`lane-eco-12`), `--release` PASS |
| `cdm_cancel` | SIGNOFF PASS (`cancel-28`), `--release` PASS | the frozen partition, unchanged |
| `cdm_top` | SIGNOFF PASS (`top-36`), `--release` PASS | SIGNOFF PASS (`top-eco-08`), `--release` PASS |
| flat, both levels, six modes and corners | met (setup +5.2 ps, hold +1.9 ps) | met (setup +5.2 ps, hold +1.9 ps) |

Release 1.2 takes back the repair that release 1.1 reached sign-off with (`runs/clock-recovery.rst`), with the outlines, the pins and the macro placement unchanged (`make outline-check`).
Scan chains are ordered again by clock leaf once the tree is built, the lane's registers are RVT and other registers with setup to spare become RVT, the memories are clocked two levels above their leaves, every tree is built from BUFx12f, and the top's clocks reach the partitions and the register tree over trunks designed from the floorplan, with no buffer chain at either clock's root.
After routing, a power recovery stage moves logic cells with setup to spare to a slower flavour of the same footprint.
The whole block's power is 242.537 mW in the frozen database and 244.596 mW in the ECO database, against the specification's goal of at most 248 mW (253.882 and 256.008 mW in release 1.1); hold buffers fell from 6,078, 8,402 and 6,515 in the lane, the cancellation and the top (`runs/clock-recovery.rst`) to 1,675, 2,435 and 2,585 (`make census` on the release 1.2 run's build).
The lane's setup slack, +4.6 ps, is 0.4 ps below the floor that release 1.2 set for its own margins (release 1.1's slack or +5 ps, whichever is lower); the specification asks for at least 0, and every other level keeps +5.2 ps or more.

Release 1.2 also takes three mends (`runs/reset-entry-rebuild.rst`), so its RTL and the flow's constraints differ from release 1.1's: `cube_ready` and the AXI readies fall in the cycle after the first low sample of their domain's reset (`b88b750`), the flow keeps the clock's setup uncertainty at the memories' clock pins (`c906803`), and each clock pin of the hand-off views carries its whole latency, the partitions' trees included (`9c3b698`).
Sign-off reads the constraints as in release 1.1: the SDC change lies in the block of each level's SDC that only the flow reads.

Under `rst_n` alone the AXI front end, which `rst_n` does not reset, can still take a transfer up to the second `axi_clk` edge after the first low sample, and answers it as the interface's Resets section states. Read strictly, that misses the requirement that no port accepts a transfer while the logic behind it is in reset; gating the readies with the `clk` domain's state would put a `clk` register within half an `axi_clk` period of the AXI outputs, which their 940 ps output budget cannot hold.

The late change is taken as an ECO on the frozen routed lane (`runs/eco.rst`): in `lane-eco-12`, 2,804 cells of the new logic and 106 boundary buffers, every frozen cell in place (sign-off's `frozen`), 41,969 of 42,139 frozen nets with their wires unchanged and 2,961 new nets, setup +6.7 ps and hold +11.9 ps.
The ECO top is the frozen top with the ECO lane's views and GDS, and sign-off's frozen check finds nothing changed in it.

## Targets and results

Figures from the release 1.2 run at `e877103` (`lane-29`, `cancel-28`, `top-36`, `lane-eco-12`, `top-eco-08`, `runs/ninth-clean-signoff.rst`) unless stated; `runs/runs.csv` lists every run, and its records explain the decisive ones.
Sign-off figures are `signoff`'s, from its own extraction, at the slow corner for setup and the fast one for hold unless stated.
SRAM and register-file timing comes from typical-only views with a 10% derate.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, func, slow corner | at least 0 | lane +4.6 ps, cancellation +5.2 ps, top +22.4 ps; ECO lane +6.7 ps, ECO top +22.4 ps | `lane-29`, `cancel-28`, `top-36`, `lane-eco-12`, `top-eco-08` |
| hold slack, func and shift, fast corner | at least 0 | lane +16.6 ps, cancellation +9.7 ps, top +11.7 ps; ECO lane +11.9 ps, ECO top +11.7 ps (the same in both modes) | as above |
| flat timing, both levels, six modes and corners | at least 0 | both databases: func setup +5.2 ps (slow), hold +1.9 ps (fast, func and shift) | `scripts/flat_timing.sh` in the same run |
| setup slack at placement | within 47 ps (5% of 943 ps) | lane +45.9 ps, cancellation +21.2 ps, top +53.8 ps | `lane-06`, `cancel-05`, `top-04` at `bf345f2` |
| static IR drop | partitions 0.5%, top 2.5% | lane 0.31%, cancellation 0.38%, top 2.16% from the bump array; ECO lane 0.30%, ECO top 2.17% | release 1.2 run |
| power, whole block | goal: at most 248 mW | 242.537 mW; ECO 244.596 mW (each partition copy with its own run's power) | `top-36`, `top-eco-08` |
| DRC and router markers | none | 0 at every level of both databases, in the windows that `signoff` draws (40 of the lane's 200, 36 of the cancellation's 150, 240 of the top's 1,200); the tops had 6,110 M4.W.3 markers at release 1.0, each on a memory supply pad (`runs/memory-pads.rst`); router 0 everywhere | release 1.2 run |
| antennas | none | N/A, the kit has no antenna rules | every run |
| slew at the SDC's limit | none over 150 ps at the top | 0 pins at every level and corner | release 1.2 run |
| port skew | at most 47 ps at the top | 28.3 ps at the top (both databases); lane 26.3 ps, cancellation 19.2 ps, ECO lane 31.4 ps | as above |
| gate period, worst case (K = 8, three passes) | at most 15,200 cycles | 14,991 cycles; ECO 14,999 | bench `workload` in `top-36`, `top-eco-08` |
| loop, last spectrum write to first corrected sample | at most 200 cycles | 29 cycles; ECO 31 | as above |
| coverage, lines and branches | at least 90% | top 99.8%, 98.8%; lane 97.8%, 90.8%; cancellation 100%, 98.4%; ECO top 99.9%, 98.8%; ECO lane 98.0%, 91.4% | sign-off `coverage` in the same runs |
| mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30, 17 of 20; ECO top 27 of 30, 17 of 20; lane 30 of 30, 19 of 20; cancellation 30 of 30, 20 of 20 | as above |
| gate-level runs, random and all-ones starts | every run passes | pass at every level of both databases | as above |
| scan shift, every chain | no mismatch | 2 + 2 + 13 chains pass in both databases | `scripts/scan_shift.sh` in the same run |
| cells | planned at the measured size, against estimates of lane 25,000, cancellation 21,000, top 9,000 | synthesis 40,341, 41,407 and top 12,355; finished 41,813, 44,764 and 18,462; ECO lane 44,774 | release 1.2 run |
| utilisation, finished (cells, taps and macros over the core) | lane 52%, cancellation 55% at the start | 52.7%, 57.0%, top 81.7% with the partitions as macros; ECO lane 54.9% | as above |
| outline | lane 18,500 um2, cancellation 13,170 um2, top 118,240 um2 and 1.25 to 1.35:1 | 96.768 x 191.16 um (18,498 um2), 146.016 x 90.18 um (13,168 um2), 395.928 x 298.62 um (118,232 um2, 1.326:1), the same in the ECO | as above |
| SLVT share | at most 32% of cells | lane 0.0%, cancellation 0.2%, top 0.5%, whole block 0.1% of 230,478 cells (ECO lane 0.4%, whole ECO block 0.4% of 242,322) | `scripts/metrics.py` in the same run |
| channels between partitions | at most 12 um | 11.88 um (lanes to band), 2.16 um (between lanes) | as above |

The cell estimates of the requirements stay in the specification as the estimate, and the planned size of each level is now its measured count.
At synthesis that is 1.6, 2.0 and 1.4 times the estimates of the lane, the cancellation partition and the top, and finished 1.7, 2.1 and 2.1 times (`lane-29`, `cancel-28`, `top-36`).
The five FFT rotators of a lane (25,663 cells) and the four re-spread generators (25,481) are each larger than their level's whole estimate.
Hold buffers are about two fifths of the cells that the flow adds after synthesis (1,675 of 4,204 in the lane, 2,435 of 6,285 in the cancellation, 2,585 of 6,865 at the top; `make census` on the release 1.2 run), where in release 1.1 they were close to two thirds.
`GENERATORS` stays at 4, its lowest legal value.
The specification's section Size gives the count per unit.

## Releases

Each release is named by the commit that its release run was made from; a tag, where the checkout has one, is a convenience beside it.

Release 1.2 is `e877103`, recorded in `runs/ninth-clean-signoff.rst`, with the clock and hold recovery in `runs/clock-recovery.rst` and the three mends and their dev builds in `runs/reset-entry-rebuild.rst`.
It signs off all five levels with `--record` and under the release bars, in one run.

Release 1.1 is `ff3ccba`, recorded in `runs/eighth-clean-signoff.rst`, with the memory pad change in `runs/memory-pads.rst` (tag `v1.1`, on `614fde3`, which adds only records).
It signed off all five levels, both tops included, with `--record` and under the release bars: setup +35.5, +11.3 and +18.2 ps, hold +12.5, +10.1 and +3.4 ps in the lane, the cancellation and the top, flat timing met at +11.3 and +3.0 ps, power 253.882 mW (ECO 256.008 mW), IR drop 2.28% at the top (`lane-19`, `cancel-16`, `top-18`, `lane-eco-07`, `top-eco-06`).
Release 1.0 left both tops open on the rule deck's M4.W.3: the M4-M5 supply vias that land on the memories' M4 bars had pads of the bars' height, 96 nm, an even multiple of the minimum width, which was legal only where the memory's own layout lay under it, and the memories have none.
Release 1.1 gave each of these vias, at every level, a pad of 240 x 90 nm that meets the deck alone (`runs/memory-pads.rst`), in a metal-only stage after routing (`flow/common/memory_pads.tcl`); `make pads-diff` shows at every level that cells, macros, pins and signal wires are those of the routed database.
Every figure of release 1.1 equals release 1.0's except the tops' DRC count, which fell from 6,110 to 0, and the RTL simulation's wall time.
Release 1.0 is `b348f13` (tag `v1.0`), recorded in `runs/sixth-clean-signoff.rst`.
It signed off the lane, the cancellation partition and the ECO lane, and left both tops at SIGNOFF OPEN on the M4.W.3 `tool:` row, which `--release` did not accept.
The RTL, constraints and every layout stage up to routing are the same in both.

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
| `designs/` | design descriptions of the three levels and the two ECO levels for `signoff` |
| `eco/` | the late change: patches of the specification, model, RTL and testbench, and the layout ECO's scripts |
| `views/` | generated hand-off LEF and Liberty of the ECO levels (`views/README.md`) |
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
make signoff SIGNOFF_RELEASE=1  # the same, with a --release run of every level as well
make pads-diff              # the memory pad stage against each level's routed database
make eco-cdm_lane           # the gain ECO on the frozen routed lane (runs/eco.rst)
make eco-cdm_top            # the frozen top with the ECO lane
make -j4 views              # hand-off views of every level of both databases under build/handoff/ (doc/integration.rst)
make -j4 views-eco          # the ECO database's alone (views-frozen: the frozen one's)
make report-final-cdm_lane_eco  # picture of a finished ECO level in runs/ (report-final-LEVEL for the others)
make census                 # cells by origin, hold buffers, clock trees and power of every finished level (scripts/census.py)
make outline-check          # each final DEF's die area, pins and macros against release 1.1's (runs/outlines/)
make check                  # the test command, as run by CI
```

`build/` holds every result. Stages rerun when the content of their inputs changes.
`make signoff` runs `signoff run --record` on each level of both databases (`signoff/cdm_lane_eco.toml` and `signoff/cdm_top_eco.toml` for the ECO), then the project's own checks on each database: scan shift (`scripts/scan_shift.sh`), flat timing across both levels (`scripts/flat_timing.sh`), the design metrics (`scripts/metrics.py`) and the four-state reset simulation, and for the ECO also the comparison of the frozen and the ECO lane's routing, net by net (`scripts/routing_diff.py`).
On the frozen database it also compares each level's final DEF with its routed database, which only the memory pad stage may change (`scripts/pad_stage_diff.py`), and runs the rule deck on the stock and the new memory supply via, each drawn alone (`scripts/pad_rules.py`).
On both databases it compares each final DEF's die area, pins and macros with release 1.1's (`make outline-check`, `scripts/def_outline.py`), which exits 1 on any difference.
With `SIGNOFF_RELEASE=1` every level also gets a `signoff run --release` of its own, into `build/signoff/release/`, since `signoff` refuses `--release` together with `--record`.
Its steps run side by side as soon as their inputs are built (`SIGNOFF_JOBS`, default 3), each keeps the exit status of its own make in `build/signoff/steps/`, and the target lists every step that failed.
The ECO follows the frozen levels: the lane ECO starts once the frozen lane is routed, the top ECO once the frozen top is, and each ECO level's sign-off waits for its hand-off views.
From a clean checkout, with `NUM_CORES=6 NUM_CORES_cdm_cancel=8 NUM_CORES_cdm_top=8 SIGNOFF_CORES=4 SIGNOFF_CORES_cdm_top=7 SIGNOFF_CORES_cdm_top_eco=7 SIGNOFF_JOBS=4 ECO_CORES=4`, the whole run took 2 h 49 min at `ac0e14f` and 2 h 58 min at `v1.0` on a 15-core machine, both databases included (`runs/fifth-clean-signoff.rst`, `runs/sixth-clean-signoff.rst`). The release 1.1 run, with `SIGNOFF_JOBS=3`, `SIGNOFF_CORES_cdm_top=5`, `SIGNOFF_CORES_cdm_top_eco=5` and `SIGNOFF_RELEASE=1`, took 4 h 7 min at `ff3ccba` (`runs/eighth-clean-signoff.rst`), and the release 1.2 run, with the same settings, 4 h 7 min at `e877103` (`runs/ninth-clean-signoff.rst`), each with two sign-off runs of each level; the tops' sign-off, most of it DRC, is the longest step. The top's stamps wait for the partitions' views (`908a3bb`), and in that run no stage was rebuilt once the views existed.
`NUM_CORES_LEVEL` and `SIGNOFF_CORES_LEVEL` (for example `NUM_CORES_cdm_cancel`, the longest flow run, or `SIGNOFF_CORES_cdm_top`, which runs after the partitions' sign-off) give one level its own thread count. The cancellation routed to the same result at eight threads as at six (`cancel-06`, `cancel-07`), and the lane at six as at four (`lane-09`, `lane-10`), but a record still names the counts it used.

## Test command

`make check` runs the reference-model tests, `signoff run --only lock,design,bench` on the three levels and on the two ECO levels (on the patched tree), `signoff run --only mutants` at the top, `signoff run --only coverage` on each level, the flow of `cdm_lane` through global placement, `signoff run --early` on every level, the floorplan and scan check of the placed lane, the four-state reset simulation, and the outline comparison on a hand-made DEF that it must find changed (`check-outline`).
`check-uncertainty` reads each level's SDC as the flow reads it, on the netlists that `check-early` synthesizes, and fails on any pin, cell or port whose own clock uncertainty lacks the clocks' setup or hold figure; a hand-made pair must fail and pass.
`check-views` holds the committed Liberty views and a hand-made case to a `max_clock_tree_path` at or above the `min_clock_tree_path` of every clock pin; it failed on the ECO top's views of `06aae3a`.
`.ci/run` passed from a clean clone with an empty `HOME` in 870 s at `b34f977` (alone on the machine), 968 s at `e7ec665` and 1,000 s at `f69d49a` (both beside flow and sign-off runs), 675 s at `06aae3a`, 775 s at `d744a5e` and 740 s at `43d6e29` (beside flow runs), 717 s at `260bc11` and 682 s at `ead6486` (beside flow runs), 643 s at `ff3ccba` (beside one sign-off run of the release run), 757 s at `d2f6c88` and 667 s at `79aab44`, 824 s at `997a2fb`, 814 s at `47efa24` (893 s at `78a1aa3`, on a machine busy with other runs; 648 s at `a5bfefa` before the ECO configurations joined it).
