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
