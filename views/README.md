# Hand-off views of the ECO levels

Generated files, not to be edited. `make views-eco` writes them from the ECO database with `flow/handoff/views.tcl`, one OpenROAD session a corner: the abstract LEF at the slow corner and one Liberty file a corner (slow, typical, fast), without port drivers or source latency. The files here were copied from `build/handoff/eco/` of the dev build `dev15`, since the release run must find them committed: `cdm_lane_eco/` from the ECO lane at `85c7643` on `lane-27`, and `cdm_top_eco/` from the ECO top on `top-33` at `a2680b8`. Until the release run, sign-off has compared only the first with a build. Each ECO sign-off configuration lists them under `[[rebuilt]]`, so that sign-off compares them with the views built from the database it judges.

| folder | level |
|---|---|
| `cdm_lane_eco/` | the lane with the gain table (`make eco-cdm_lane`) |
| `cdm_top_eco/` | the top with the ECO lane (`make eco-cdm_top`) |
