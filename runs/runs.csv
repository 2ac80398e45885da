date,run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
2026-12-20,partition-first-synthesis,wdb_subchannel,synth,,,,,,7896
2026-12-20,partition-place-1,wdb_subchannel,place,11.0,0.0,-0.1,28125,,9025
