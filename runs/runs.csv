run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
sizing-64,c32adc9,synthesis,-325,,,,,20594.5,ENTRIES 64: 89687 cells (estimate slack)
sizing-60,c32adc9,synthesis,-351,,,,,,ENTRIES 60: 85077 cells (estimate slack)
place-1,c32adc9,placement,7.4,0,-14.7,,,35635,ENTRIES 64; core_clk SS ideal clocks; hold FF before repair
