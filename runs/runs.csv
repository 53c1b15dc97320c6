date,commit,level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
2026-12-25,0cb6bc1,enc_part,place_first,placed,45.5,0,-7.3 ideal clocks,0,not routed,7484,48829,runs/enc_part/place_first.rst
2026-12-25,0cb6bc1,enc_part,floorplan_ir,pdn,,,,,,,,runs/enc_part/floorplan_ir.rst
2026-12-25,dec6d32,enc_top,scan timed in func,placed,-606.2,-13998,not run,0,not routed,5957,38394,runs/enc_top/place_first.rst
2026-12-25,dec6d32,enc_top,edge fences only,placed,-23.2,-32,not run,0,not routed,6099,,runs/enc_top/place_first.rst
2026-12-25,dec6d32,enc_top,no fences,placed,27.3,0,not run,0,not routed,6016,,runs/enc_top/place_first.rst
2026-12-25,dec6d32,enc_top,all fences,placed,52.9,0,not run,0,not routed,6118,40910,runs/enc_top/place_first.rst
2026-12-25,dec6d32,enc_top,floorplan_ir,pdn,,,,,,,,runs/enc_top/floorplan_ir.rst
2026-12-25,001fd86,enc_part,release whole sign-off,final,37.9,0,9.1 FF,0,0,7605,52461,runs/signoff_first.rst
2026-12-25,feb9ae2,enc_part,release2 whole sign-off,final,37.9,0,9.1 FF,0,0,7605,52461,runs/signoff_first.rst
2026-12-25,feb9ae2,enc_top,release2 routing stage,route,-13.4,-469.2,-28.2 FF,0,0,,51332,runs/signoff_first.rst
2026-12-25,91808ef,both,CI from a clean clone,final,,,,,,,,runs/signoff_first.rst
2026-12-26,feb9ae2,enc_top,port trials: balanced tree and constraints read after each extraction,route,5.9,0,-4.7 FF,0,0,,,runs/enc_top/port_clock_hold.rst
2026-12-26,feb9ae2,enc_top,port trials: hold ECO at the data pins,eco,-0.8,-0.8,-4.7 FF,0,0,,,runs/enc_top/port_clock_hold.rst
2026-12-26,feb9ae2,enc_top,upper-grid trials of the static drop,ir,,,,,,,,runs/enc_top/ir_grid.rst
2026-12-26,7d2a199,enc_part,release5 whole sign-off,final,37.9,0,9.1 FF,0,0,7605,52461,runs/signoff_second.rst
2026-12-26,7d2a199,enc_top,release5 whole sign-off (stopped before drc),final,4.9,0,-10.5 FF,0,0,,,runs/signoff_second.rst
2026-12-26,6d06e5a,enc_part,release6 whole sign-off,final,37.9,0,9.1 FF,0,0,7605,52461,runs/signoff_second.rst
2026-12-26,6d06e5a,enc_top,release6 routing and hold ECO,eco,21.6,0,12.1 FF,0,0,7125,48188,runs/signoff_second.rst
2026-12-26,b38aec3,enc_top,release6 whole sign-off,final,24.2,0,9.8 FF,0,27428 (M4.W.3),7125,48188,runs/signoff_second.rst
2026-12-26,b38aec3,both,CI from a clean clone,final,,,,,,,,runs/signoff_second.rst
2026-12-26,8059fb3,enc_top,hold cells and slack check,final,19.6,0,7.8 FF,0,0,6967,45987,runs/enc_top/hold_buffers.rst
2026-12-26,71069bc,enc_top,drop trials of bump pattern and grid,final,,,,,,,,runs/enc_top/ir_trials.rst
2026-12-26,00c946d,enc_part,clean run with SRAM pins drawn (stopped),final,,,,,50 (M4.S.2),,,runs/enc_top/drc_m4w3.rst
2026-12-26,77b6aa0,enc_part,third whole sign-off and release run,final,37.9,0,9.1 FF,0,0,7605,52461,runs/signoff_third.rst
2026-12-26,8960d86,enc_top,third whole sign-off,final,16.3,0,7.2 FF,0,27380 (M4.W.3),6482,46739,runs/signoff_third.rst
2026-12-26,218b90c,both,CI from a clean clone,final,,,,,,,,runs/signoff_third.rst
2026-12-26,b5d5144,enc_top_frame_clear,ECO bring-up runs 1 to 13 on release 1.0's routed top,eco_repaired,12.4,0,7.7 FF,0,0,6524,47049,runs/enc_top/frame_clear_eco.rst
2026-12-26,a21b7ff,enc_top_frame_clear,ECO whole sign-off without the FRAME_CLEAR bench cases,final,16.1,0,7.1 FF,0,27003 (M4.W.3),6524,47049,runs/enc_top/frame_clear_eco.rst
2026-12-26,e6d3e34,enc_top_frame_clear,ECO whole sign-off with the FRAME_CLEAR bench cases,final,16.1,0,7.1 FF,0,27003 (M4.W.3),6524,47049,runs/enc_top/frame_clear_eco.rst
2026-12-26,64c0810,all,CI from a clean clone with the ECO added,final,,,,,,,,runs/enc_top/frame_clear_eco.rst
2026-12-27,d62aea9,enc_part,make signoff from a clean checkout,final,37.9,0,9.1 FF,0,0,7605,52461,runs/signoff_release_1_1.rst
2026-12-27,d62aea9,enc_top,make signoff from a clean checkout,final,16.3,0,7.2 FF,0,27380 (M4.W.3),6482,46739,runs/signoff_release_1_1.rst
2026-12-27,d62aea9,enc_top_frame_clear,make signoff from a clean checkout,final,16.1,0,7.1 FF,0,27003 (M4.W.3),6524,47049,runs/signoff_release_1_1.rst
2026-12-27,f55c3ed,enc_part,make signoff of the fold from a clean checkout,final,37.9,0,9.1 FF,0,0,7605,52461,runs/signoff_release_1_2_fold.rst
2026-12-27,f55c3ed,enc_top,make signoff of the fold (top run failed on a full disk),final,,,,,,,,runs/signoff_release_1_2_fold.rst
2026-12-27,f55c3ed,enc_top,whole top run of the fold again,final,25.2,0,11.1,0,27393 (M4.W.3),6908,46268,runs/signoff_release_1_2_fold.rst
2026-12-27,31df3e5,enc_part,trials 1 and 2 (60 ps leaves),final,21.5,0,10.2 FF,0,,,51640,runs/enc_part/power_levers.rst
2026-12-27,f715f59,enc_part,trials 3 and 4 (chain order and propagated tree),final,34.2,0,11.7 FF,0,,,50207,runs/enc_part/power_levers.rst
2026-12-27,0215c6d,enc_part,trial 5 (slower leaves on the propagated tree),final,37.9,0,13.8 FF,0,,,50193,runs/enc_part/power_levers.rst
2026-12-27,931e9a9,enc_top,top power levers (no setup repair on global routes and threshold recovery),final,16.2,0,11.3,0,,,45520,runs/enc_top/power_levers.rst
2026-12-28,0571c87,enc_part,make signoff of the BIST request repair,final,37.9,0,9.1,0,0,7605,52461,runs/signoff_release_1_2_bist.rst
2026-12-28,0571c87,enc_top,make signoff of the BIST request repair,final,3.2,0,9.5,0,27549 (M4.W.3),6558,47454,runs/signoff_release_1_2_bist.rst
