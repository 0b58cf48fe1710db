# Hand-off views of the ECO levels

Generated files, not to be edited. `make views-eco` writes them from the ECO database with `flow/handoff/views.tcl`, one OpenROAD session a corner: the abstract LEF at the slow corner and one Liberty file a corner (slow, typical, fast), without port drivers or source latency. The files here were copied from `build/handoff/eco/` of the dev build `dev16b` at `1875df1`, since the release run must find them committed: `cdm_lane_eco/` from the ECO lane `lane-eco-10` on `lane-28`, and `cdm_top_eco/` from the ECO top on `top-35` with that lane. The ECO lane `lane-eco-11` (`7232e24`) and the ECO top on it give the same files byte for byte, and so does the release 1.2 run at `e877103` (`lane-eco-12`, `top-eco-08`), where `[[rebuilt]]` passed at both ECO levels. Each clock pin's `min_clock_tree_path` and `max_clock_tree_path` is its whole latency without derates, the partitions' trees included (`flow/handoff/clock_tree_paths.tcl`), and the views' build fails on a max below its min (`scripts/check_clock_tree_paths.py`). Each ECO sign-off configuration lists them under `[[rebuilt]]`, so that sign-off compares them with the views built from the database it judges.

| folder | level |
|---|---|
| `cdm_lane_eco/` | the lane with the gain table (`make eco-cdm_lane`) |
| `cdm_top_eco/` | the top with the ECO lane (`make eco-cdm_top`) |
