run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilisation_pct,cells
synth-lane-01,c8c26e0+edits,cdm_lane,synth,,,,,,8587,,39247
synth-cancel-01,6b1b495,cdm_cancel,synth,,,,,,6457,,43622
lane-01,c8c26e0+edits,cdm_lane,place,102.3,0.0,-12.3,0,,5623,52.2,39210
cancel-01,6b1b495,cdm_cancel,place,47.3,0.0,-7.3,0,,6271,54.4,42040
synth-lane-02,bd1702b,cdm_lane,synth,,,,,,8807,,40444
synth-cancel-02,bd1702b,cdm_cancel,synth,,,,,,6415,,42602
lane-02,bd1702b,cdm_lane,place,-46.6,-49332.6,-11.7,0,,5706,51.4,39422
cancel-02,bd1702b,cdm_cancel,place,-29.6,-396.6,-6.9,0,,6289,54.5,42296
lane-03,bd1702b,cdm_lane,place,10.9,0.0,-11.8,0,,5708,51.4,39423
cancel-03,bd1702b,cdm_cancel,place,-4.9,-34.4,-6.9,0,,6289,54.5,42296
lane-04,bd1702b,cdm_lane,place,18.4,0.0,-11.8,0,,5711,51.4,39423
cancel-04,bd1702b,cdm_cancel,place,19.5,0.0,-6.9,0,,6289,54.5,42295
lane-05,bd1702b,cdm_lane,place,-13.9,-3315.6,-11.4,0,,5709,51.5,39439
top-01,b58e2ee,cdm_top,place,-87.7,-122.4,-9.1,0,,2089,,14501
top-02,7b957a6,cdm_top,place,-115.6,-115.6,-3.5,0,,2063,,14257
top-03,27479e0,cdm_top,place,-48.7,-920.7,-4.9,0,,2078,,14320
lane-06,dfbb3aa,cdm_lane,signoff,23.9,0.0,1.5,0,0,6024,53.3,42356
cancel-05,dfbb3aa,cdm_cancel,signoff,-17.2,-125.2,3.2,0,0,7124,61.1,49814
top-04,bf345f2,cdm_top,place,53.8,0.0,-21.1,0,,2173,,14776
top-05,8c0fef6,cdm_top,signoff,37.9,0.0,-8.3,0,0,2800,82.0,21679
lane-07,e7d0acd,cdm_lane,signoff,62.1,0.0,-6.9,0,0,6041,53.3,42763
cancel-06,e7d0acd,cdm_cancel,signoff,-12.0,-29.5,0.1,0,0,7160,61.4,50229
top-06,e7d0acd,cdm_top,signoff,10.4,0.0,-18.1,0,0,2910,82.1,22938
lane-08,2bec3ac,cdm_lane,signoff,62.1,0.0,-6.9,0,0,6041,53.3,42763
cancel-07,2bec3ac,cdm_cancel,signoff,-12.0,-29.5,0.1,0,0,7160,61.4,50229
top-07,2bec3ac,cdm_top,signoff,19.3,0.0,-1.0,0,0,2947,82.1,23411
lane-09,7828271,cdm_lane,signoff,65.4,0.0,-1.0,0,0,6070,53.5,43218
lane-10,2d84b3b,cdm_lane,signoff,65.4,0.0,-1.0,0,0,6070,53.5,43218
cancel-08,2d84b3b,cdm_cancel,signoff,7.4,0.0,2.3,0,0,7020,60.3,48848
top-08,2d84b3b,cdm_top,signoff,18.4,0.0,1.9,0,6116,2907,82.1,23058
lane-11,d3bb21c,cdm_lane,signoff,33.2,0.0,5.9,0,0,6153,54.0,44332
top-09,e67c1f1,cdm_top,signoff,18.8,0.0,2.9,0,6116,2868,82.0,22566
cancel-09,19651ea,cdm_cancel,signoff,14.8,0.0,2.6,0,0,7006,60.2,48651
top-10,0c8eece,cdm_top,signoff,7.4,0.0,1.5,0,,2861,82.0,22433
lane-12,446499d,cdm_lane,signoff,33.2,0.0,5.9,0,0,,,
lane-13,21877b6,cdm_lane,signoff,57.7,0.0,-0.9,0,0,,54.0,44244
top-11,a5619e3,cdm_top,signoff timing,15.1,0.0,3.5,,,,,
top-12,f1096fc,cdm_top,finish,,,,,,,,
lane-14,a3001e3,cdm_lane,signoff,29.8,0.0,4.3,0,0,6295,54.8,46228
cancel-10,a3001e3,cdm_cancel,signoff,14.7,0.0,2.6,0,0,,60.2,48651
top-13,a3001e3,cdm_top,signoff,20.2,0.0,5.6,0,6116,2848,82.0,22013
top-14x,a3001e3+edits,cdm_top,cts,,,,,,,,
lane-15,143fba5,cdm_lane,signoff,35.5,0.0,12.5,0,0,6289,54.7,46129
cancel-11,143fba5,cdm_cancel,signoff,14.7,0.0,2.6,0,0,,60.2,48651
top-14,143fba5,cdm_top,signoff,24.9,0.0,5.3,0,6110,2799,82.0,21291
cancel-12,28336de,cdm_cancel,signoff,3.8,0.0,7.6,0,0,7111,61.0,50057
lane-eco-02,0584479+edits,cdm_lane,eco,,,,,960,,,
lane-eco-03,0584479+edits,cdm_lane,eco,,,,,0,,,49055
lane-16,ac0e14f,cdm_lane,signoff,35.5,0.0,12.5,0,0,6289,54.7,46129
cancel-13,ac0e14f,cdm_cancel,signoff,11.3,0.0,10.1,0,0,7166,61.5,50664
top-15,ac0e14f,cdm_top,signoff,18.2,0.0,3.4,0,6110,2881,82.0,22313
lane-eco-04,ac0e14f,cdm_lane,eco-signoff,14.3,0.0,9.3,0,0,6685,57.0,49055
top-eco-03,ac0e14f,cdm_top,eco-signoff,18.2,0.0,3.4,0,6110,2881,82.0,22313
top-eco-02,0584479+edits,cdm_top,eco-signoff,24.9,0.0,5.3,0,,2799,82.0,21291
lane-17,b348f13,cdm_lane,signoff,35.5,0.0,12.5,0,0,6289,54.7,46129
cancel-14,b348f13,cdm_cancel,signoff,11.3,0.0,10.1,0,0,7166,61.5,50664
top-16,b348f13,cdm_top,signoff,18.2,0.0,3.4,0,6110,2881,82.0,22313
lane-eco-05,b348f13,cdm_lane,eco-signoff,14.3,0.0,9.3,0,0,6685,57.0,49055
top-eco-04,b348f13,cdm_top,eco-signoff,18.2,0.0,3.4,0,6110,2881,82.0,22313
lane-18,79aab44,cdm_lane,signoff,35.5,0.0,12.5,0,0,6289,54.7,46129
cancel-15,79aab44,cdm_cancel,signoff,11.3,0.0,10.1,0,0,7166,61.5,50664
lane-eco-06,79aab44,cdm_lane,eco-signoff,14.3,0.0,9.3,0,0,6685,57.0,49055
top-17,79aab44,cdm_top,signoff-release,18.2,0.0,3.4,0,0,2881,82.0,22313
top-eco-05,79aab44,cdm_top,eco-signoff,18.2,0.0,3.4,0,0,2881,82.0,22313
lane-19,ff3ccba,cdm_lane,signoff,35.5,0.0,12.5,0,0,6289,54.7,46129
cancel-16,ff3ccba,cdm_cancel,signoff,11.3,0.0,10.1,0,0,7166,61.5,50664
lane-eco-07,ff3ccba,cdm_lane,eco-signoff,14.3,0.0,9.3,0,0,6685,57.0,49055
top-18,ff3ccba,cdm_top,signoff,18.2,0.0,3.4,0,0,2881,82.0,22313
top-eco-06,ff3ccba,cdm_top,eco-signoff,18.2,0.0,3.4,0,0,2881,82.0,22313
lane-20,dd703fb+edits,cdm_lane,cts,27.1,,20.0,,,,,
cancel-17,dd703fb+edits,cdm_cancel,cts,7.4,,15.0,,,,,
lane-21,dd703fb+edits,cdm_lane,cts,36.8,,20.0,,,,,
cancel-18,dd703fb+edits,cdm_cancel,cts,8.1,,15.0,,,,,
lane-22,dd703fb+edits,cdm_lane,cts,24.9,,20.1,,,,,
cancel-19,dd703fb+edits,cdm_cancel,cts,6.5,,15.0,,,,,
cancel-20,dd703fb+edits,cdm_cancel,cts,2.8,,15.0,,,,,
top-19,dd703fb+edits,cdm_top,cts,3.6,,10.0,,,,,
top-20,dd703fb+edits,cdm_top,cts,8.4,,10.0,,,,,
top-21,dd703fb+edits,cdm_top,cts,6.9,,10.0,,,,,
top-22,d8f8cd7+edits,cdm_top,cts,5.4,,10.0,,,,,
lane-23,11250cd,cdm_lane,signoff,-79.6,,17.9,,,5927,,
cancel-21,11250cd,cdm_cancel,signoff,-121.1,,10.8,,,6648,,
lane-24,e550b85,cdm_lane,signoff,-79.3,,17.9,,0,5927,52.7,
cancel-22,e550b85,cdm_cancel,flow,,,,,,,,
lane-25,2130c41,cdm_lane,signoff,8.9,0.0,17.9,0,0,5927,52.7,41749
cancel-23,2130c41,cdm_cancel,signoff,6.7,0.0,10.9,0,0,6648,57.4,45372
top-24,260bc11,cdm_top,cts,6.6,,,,,,,
lane-26,3a1b802,cdm_lane,flow,,,,,,5927,52.7,41749
cancel-24,3a1b802,cdm_cancel,signoff,-9.7,,,,,6648,57.4,45372
lane-27,ffbca52,cdm_lane,signoff,8.0,0.0,17.9,0,0,5927,52.7,41749
cancel-25,ffbca52,cdm_cancel,signoff,6.8,0.0,10.8,0,0,6648,57.4,45372
top-25,ffbca52,cdm_top,signoff,,,,,,,,
top-26,ffbca52+edits,cdm_top,cts,29.3,,10.0,,,,,
top-27,ffbca52+edits,cdm_top,cts,29.0,,10.0,,,,,
top-28,ffbca52+edits,cdm_top,cts,29.0,,10.0,,,,,
top-29,10dc3fe,cdm_top,signoff,,,,,,,,
top-30,6598d0e,cdm_top,cts,40.0,,20.0,,,,,
top-31,4eecceb,cdm_top,signoff,,,,,,,81.7,
lane-eco-08,85c7643,cdm_lane_eco,signoff,5.5,0.0,14.1,0,0,6325,54.9,44717
top-32,4eecceb+edits,cdm_top,flat,-6.5,-6.5,9.1,,,,,
cancel-26,a2680b8,cdm_cancel,signoff,6.8,0.0,10.8,0,0,6648,57.4,45372
top-33,a2680b8,cdm_top,flat,6.8,0.0,9.1,,,,,
lane-28,c906803,cdm_lane,signoff,4.6,0.0,16.6,0,0,5930,52.7,41813
cancel-27,c906803,cdm_cancel,signoff,5.2,0.0,9.7,0,0,6602,57.0,44764
lane-eco-09,5197e55,cdm_lane_eco,signoff,-5.0,-9.9,,,0,,,
top-34,fe60841,cdm_top,signoff,20.8,0.0,-1.7,0,0,2479,81.7,17964
top-35,4ec738d,cdm_top,signoff,22.4,0.0,11.7,0,0,2516,81.7,18462
top-35,4ec738d,cdm_top,flat,5.2,0.0,1.9,,,,,
lane-eco-10,1875df1,cdm_lane_eco,signoff,,,,,,,,
lane-eco-11,7232e24,cdm_lane_eco,signoff,6.7,0.0,11.9,0,0,6327,,
top-eco-07,7232e24,cdm_top_eco,flat,5.2,0.0,1.9,,,,,
top-eco-07,7232e24,cdm_top_eco,signoff,22.4,0.0,11.7,0,0,2516,81.7,18462
lane-29,e877103,cdm_lane,signoff,4.6,0.0,16.6,0,0,5930,52.7,41813
cancel-28,e877103,cdm_cancel,signoff,5.2,0.0,9.7,0,0,6602,57.0,44764
lane-eco-12,e877103,cdm_lane_eco,signoff,6.7,0.0,11.9,0,0,6327,54.9,44774
top-36,e877103,cdm_top,signoff,22.4,0.0,11.7,0,0,2516,81.7,18462
top-36,e877103,cdm_top,flat,5.2,0.0,1.9,,,,,
top-eco-08,e877103,cdm_top_eco,signoff,22.4,0.0,11.7,0,0,2516,81.7,18462
top-eco-08,e877103,cdm_top_eco,flat,5.2,0.0,1.9,,,,,
