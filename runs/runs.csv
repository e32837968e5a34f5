run,date,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2),cells
synth_mac14_01,2026-12-23,ff928fc,synthesis,-0.055,-189.3,n/a,n/a,n/a,62727,148599
synth_mac7_01,2026-12-23,ff928fc,synthesis,0.006,-79.4,n/a,n/a,n/a,56992,112553
synth_mac28_01,2026-12-23,ff928fc,synthesis,-0.068,-371.7,n/a,n/a,n/a,74539,226043
