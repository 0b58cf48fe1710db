Memory supply pads
==================

Release 1.0 left both tops at SIGNOFF OPEN on the rule deck's M4.W.3, a ``tool:`` row in ``signoff/pending`` (``top-16`` and ``top-eco-04`` at ``b348f13``).
Every marker lay on the M4 pad of an M4-M5 supply via (``via4_5_216_96_2_1_250_58``) that the macro grid puts where a 216 nm M5 strap crosses a memory's 96 nm M4 supply bar.
pdngen gives the pad the bar's height, and 96 nm is an even multiple of the 24 nm minimum width.
Inside a partition sign-off draws each memory as its LEF pins and the pad merges with the bar, so the partitions passed; at the top the memories inside the partitions are not drawn and the pads stand alone.
The pads are the block's own metal, so they were wrong wherever the memories' layout is missing, also for a chip that places ``cdm_top`` without it.

Markers by memory
-----------------

The pending rows named register files alone.
``scripts/marker_memories.py`` placed each of the 6,110 markers of ``top-16`` in its partition instance and looked it up among the macro outlines of the partitions' final DEF files, from the run at ``b348f13``::

    M4.W.3: 164 markers on fakeregfile_128x64 in cdm_cancel
    M4.W.3: 5110 markers on fakeram_256x128 in cdm_lane
    M4.W.3: 386 markers on fakeregfile_128x64 in cdm_lane
    M4.W.3: 126 markers on fakeregfile_32x46 in cdm_lane
    M4.W.3: 324 markers on fakeregfile_64x64 in cdm_lane
    M4.W.3: 6110 markers, 6110 on a memory, 0 elsewhere

So 5,110 markers (84%) lay on the lanes' spectrum SRAMs and 1,000 on register files, 836 of them in the lanes and 164 in the cancellation partition.
The rows were wrong about the kind of memory, and the cause is the same for both kinds, since neither has layout.
The ECO top's 6,110 markers (``top-eco-04``) are the same pads.
Given a rule with no markers, the script exits 2.

The change
----------

The final stage of every level now replaces each such via with ``via4_5_240_90_2_1_250_58``: the same two rows of 216 x 24 nm cuts and the same M5 side, and an M4 pad of 240 x 90 nm in place of 216 x 96 nm (``flow/common/memory_pads.tcl``, run as ``POST_DENSITY_FILL_TCL``).
The cut rows span 82 nm, so the 72 nm pad (three times the minimum width) would have held one row only, and the via's resistance would have doubled.
The macro grid's comment in ``flow/common/pdn.tcl`` gives the rules.
pdngen sizes a pad from the crossing of strap and bar, so the grid script cannot give the new pad itself, and the change is a metal-only stage after routing, as a released block would take it.

The flow's KLayout deck, run by ``scripts/pad_rules.py`` on both vias drawn alone from the lane's final DEF, each with a 2 um M5 strap and no memory under it::

    pad_rules: the deck ran 258 rules on .../pads.gds
    via4_5_216_96_2_1_250_58 (M4 pad from x = -0.108 to 0.108 um): 2 markers
      M4.W.3 edge: (-0.108,-0.048;-0.108,0.048)
      M4.W.3 edge: (0.108,0.048;0.108,-0.048)
    via4_5_240_90_2_1_250_58 (M4 pad from x = 9.880 to 10.120 um): 0 markers
    pad_rules: the stock via breaks M4.W.3, the new via breaks no rule

With the two vias swapped, it exited 1 (``the stock via shows no M4.W.3 marker``).
The deck's V4.M4.EN.1 passed the stock pad too, with 0 nm of enclosure at the ends and 7 nm above and below; the new pad meets the rule as written, with 12 nm at both ends.

First run on the release 1.0 databases
--------------------------------------

Before the clean run, the stage ran on a copy of the routed databases of the run at ``b348f13`` (the final stage alone, from ``5_route.odb``, with the stage's code as committed in ``1e6a132``)::

    memory_pads: fakeram_256x128: 5476 pads rewritten, 0 legal already        (cdm_lane)
    memory_pads: fakeregfile_128x64: 528 pads rewritten, 0 legal already
    memory_pads: fakeregfile_32x46: 99 pads rewritten, 0 legal already
    memory_pads: fakeregfile_64x64: 222 pads rewritten, 0 legal already
    memory_pads: fakeregfile_128x64: 1056 pads rewritten, 0 legal already     (cdm_cancel)
    memory_pads: fakeram_256x128: 10952 pads rewritten, 0 legal already       (cdm_top)

Those are all 6,325 and 1,056 vias of that name in the partitions, and all 10,952 on the top's own SRAMs.
``scripts/pad_stage_diff.py`` compared each new final DEF with the one of the run at ``b348f13``::

    cdm_lane    outside VIAS and SPECIALNETS: 951893 and 951893 lines, identical
                VIAS: 14 before, 15 after; added via4_5_240_90_2_1_250_58; missing none
                SPECIALNETS: 2 nets, 89136 shapes; 6325 shapes with a replaced via; nets that differ otherwise: none
    cdm_cancel  outside VIAS and SPECIALNETS: 1104553 and 1104553 lines, identical
                VIAS: 9 before, 10 after; added via4_5_240_90_2_1_250_58; missing none
                SPECIALNETS: 2 nets, 71274 shapes; 1056 shapes with a replaced via; nets that differ otherwise: none
    cdm_top     outside VIAS and SPECIALNETS: 536275 and 536275 lines, identical
                VIAS: 21 before, 22 after; added via4_5_240_90_2_1_250_58; missing none
                SPECIALNETS: 2 nets, 150971 shapes; 10952 shapes with a replaced via; nets that differ otherwise: none

Given the frozen and the ECO lane, it exited 1 (``COMPONENTS 106185`` against ``115304``).
The flow's own drop analysis in the final report gave the same figures as at ``b348f13`` at every level.

Sign-off's drc on the new GDS (``signoff run --only drc``)::

    cdm_lane    PASS  drc  3 of 3 items passed, 404 s
                note: the deck ran on 40 of the die's 200 windows; --seed draws others
                note: 20602 markers lie in 13 rules that stock blocks break too, and are not judged
    cdm_cancel  PASS  drc  3 of 3 items passed, 420 s
                note: the deck ran on 36 of the die's 150 windows; --seed draws others
                note: 18823 markers lie in 15 rules that stock blocks break too, and are not judged

    cdm_top     PASS  drc  3 of 3 items passed, 4078 s
                note: the deck ran on 240 of the die's 1200 windows; --seed draws others
                note: 273653 markers lie in 18 rules that stock blocks break too, and are not judged

The stock markers are those of ``lane-17``, ``cancel-14`` and ``top-16``.
The top's 240 windows are the draw of ``top-16``, and its ``drc/violations.txt`` holds the same markers rule for rule, less the 6,110 of M4.W.3.
The windows' own reports also lose 32 V4.M4.EN.1 markers, all on cuts that a window's edge clips, which ``top-16`` did not count either.
A second draw (``--seed 2``) passed too::

    cdm_top     PASS  drc  3 of 3 items passed, 4414 s
                note: the deck ran on 240 of the die's 1200 windows; --seed draws others
                note: 272456 markers lie in 18 rules that stock blocks break too, and are not judged

Its markers lie in the same 18 stock rules, and none is M4.W.3.
Both top runs took over an hour at five and six threads, beside each other and a clean ``make signoff``.
Both still read the pending rows of ``b348f13`` and noted that nothing failed under the M4.W.3 row.
