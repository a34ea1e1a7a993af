run,date,commit,level,stage,wns_core_ns,wns_rx_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-depth,2026-12-23,64ce4ec,tas_station,synthesis,,,,,,,1040083,25213,RING_DEPTH 256; area includes four SRAMs
synth-depth,2026-12-23,64ce4ec,tas_station,synthesis,,,,,,,968283,20272,RING_DEPTH 160 in a scratch copy of the package; area includes four SRAMs
