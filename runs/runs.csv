run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,commit
01,2026-12-23,place,-0.09,-0.33,,43,,935237,ea94a6e
02,2026-12-23,place (trial),-1.04,-135.5,,20197,,935237,ea94a6e
