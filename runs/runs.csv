run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001-first-synthesis,synthesis,-51,,,,,17019,39005
002-first-placement,placement,48.6,0,12.2,,,18362,50787
003-shared-ties,placement,41.2,0,12.5,11,,17940,42130
004-lane-count,synthesis LANES=2,,,,,,12184,28124
004-lane-count,synthesis LANES=3,,,,,,16785,39266
007-scan-clock-tree-routing,cts,10.9,0,10.0,,,18036,45248
007-scan-clock-tree-routing,route,31.9,0,10.8,14,0,18390,46680
010-signoff,signoff,67.0,0,10.4,,0,18409,46682
016-hub-defined-reads,synthesis,,,,,,16789,39916
