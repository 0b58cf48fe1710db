# Hand-off views of the ECO levels

Generated files, not to be edited. `make views-eco` writes them from the ECO database with `flow/handoff/views.tcl`, one OpenROAD session a corner: the abstract LEF at the slow corner and one Liberty file a corner (slow, typical, fast), without port drivers or source latency. The files in `cdm_lane_eco/` were copied from `build/handoff/eco/cdm_lane/` of the dev build `dev15` (the ECO lane at `85c7643` on `lane-27`), since the release run must find them committed; those in `cdm_top_eco/` are still release 1.1's, from the clean `make signoff` at `ff3ccba`, until the top of release 1.2 is final. Each ECO sign-off configuration lists them under `[[rebuilt]]`, so that sign-off compares them with the views built from the database it judges.

| folder | level |
|---|---|
| `cdm_lane_eco/` | the lane with the gain table (`make eco-cdm_lane`) |
| `cdm_top_eco/` | the top with the ECO lane (`make eco-cdm_top`) |
