run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001-first-synthesis,synthesis,-51,,,,,17019,39005
002-first-placement,placement,48.6,0,12.2,,,18362,50787
003-shared-ties,placement,41.2,0,12.5,11,,17940,42130
004-lane-count,synthesis LANES=2,,,,,,12184,28124
004-lane-count,synthesis LANES=3,,,,,,16785,39266
007-scan-clock-tree-routing,cts,10.9,0,10.0,,,18036,45248
007-scan-clock-tree-routing,route,31.9,0,10.8,14,0,18390,46680
010-signoff,signoff,67.0,0,10.4,17,0,18409,46682
012-scan-links-by-clock-leaf,cts before,45.7,0,10.0,,,18230,44771
012-scan-links-by-clock-leaf,cts,24.1,0,10.0,,,18164,43944
013-sram-input-hold,cts,35.1,0,10.0,,,18132,43591
014-eco-view,eco start new view,-6.2,-6.2,9.8,14,,18390,46460
014-eco-view,eco start old view,-21.1,-300.8,9.8,14,,18390,46460
015-incremental-eco,eco old stage,-14.1,,11.0,17,0,18409,46682
015-incremental-eco,eco,6.4,0,11.3,,0,18398,46565
016-hub-defined-reads,synthesis,,,,,,16789,39916
021-grid-fallout,route new grid,99.7,0,11.0,,,,
021-grid-fallout,route port buffers,84.9,0,10.4,26,,18113,
021-grid-fallout,route staging slew,55.7,0,10.0,28,,18108,
022-signoff,signoff,52.9,0,10.4,28,0,18108,43542
023-release,signoff release,52.9,0,10.4,28,0,18108,43542
024-eco1-llr-scaling,eco1 run a,37.3,0,8.1,,0,,
024-eco1-llr-scaling,eco1 run b,24.7,0,9.9,,0,,
024-eco1-llr-scaling,eco1 run c,3.0,0,9.9,,0,,
024-eco1-llr-scaling,eco1 run d,4.2,0,9.9,,0,,
024-eco1-llr-scaling,eco1 run e,32.4,0,9.9,,0,,
024-eco1-llr-scaling,eco1 run f,31.0,0,9.9,,0,,
024-eco1-llr-scaling,eco1 run g,31.0,0,9.9,,0,,
024-eco1-llr-scaling,eco1 run h,28.9,0,9.9,,0,18147,43933
025-signoff-eco1,signoff eco1,46.3,0,10.4,,0,18147,43933
026-release-1.1,signoff eco1 release,46.3,0,10.4,,0,18147,43933
027-grade-first-layout,grade run a global route,4.0,0,11.2,6,,18166,
027-grade-first-layout,grade run a routed,11.6,0,9.7,6,0,18166,
027-grade-first-layout,grade run b global route,20.0,0,10.4,16,,18102,
027-grade-first-layout,grade run b routed,21.4,0,9.9,16,0,18102,43487
028-grade-sram-clock-feeds,grade gates moved up routed,24.1,0,3.8,12,0,,
028-grade-sram-clock-feeds,grade SRAM feeds routed,32.6,0,10.6,12,0,18096,43446
029-signoff-grade,signoff grade,29.3,0,5.0,12,0,18096,43446
030-release-2.0,signoff grade release,29.3,0,5.0,12,0,18096,43446
031-hold-view-trace,hold trace on the release 2.0 layout,29.3,0,5.0,12,0,18096,43446
032-base-spare-clusters,base routed (build d; sign-off timing only),20.4,0,11.9,16,0,18296,45140
033-metal-only-rehearsal,rehearsal copy of the base (frozen/equiv/rtl only),,,,,0,18296,45140
034-signoff-base,signoff base (faults entries failed),20.4,0,11.9,16,0,18296,45139
035-release-2.1,signoff base release,20.4,0,11.9,16,0,18296,45139
036-signoff-all-four,signoff all four (release 1.0 rerun alone after an out-of-memory kill),20.4,0,11.9,16,0,18296,45139
037-eco2-discard-flag,ECO 2 metal-only on the base (sign-off frozen/equiv/rtl/slack/clocks),20.4,0,11.9,,0,18296,45139
038-signoff-all-five,signoff all five (ECO 2 recorded),20.4,0,11.9,,0,18296,45139
039-release-2.2,signoff ECO 2 release,20.4,0,11.9,,0,18296,45139
040-compact-floorplans,compact derivative: three floorplans at global route; the third routed with ECO,19.8,0,12.7,7,0,18270,45989
041-signoff-compact,signoff compact derivative alone (record not yet written),23.1,0,12.2,7,0,18270,45989
042-signoff-all-six,signoff all six (the compact derivative recorded),23.1,0,12.2,7,0,18270,45989
043-release-3.0,signoff compact derivative release,23.1,0,12.2,7,0,18270,45989
044-reset-mend,release 3.0 rebuilt equal to its hashes; release 3.1's first layout (mended RTL) through routed ECO,22.5,0,12.5,8,0,18408,46093
045-signoff-release-3.1,signoff release 3.1 from a clean checkout (recorded),20.9,0,11.9,8,0,18408,46093
046-release-3.1,signoff release 3.1 (release flag; nothing open),20.9,0,11.9,8,0,18408,46093
047-unlock-hold,release 3.2's first layout (held unlock bit) through routed ECO; routed spare check failed (one flop 15.0 to 16.4 um from its spares),21.4,0,11.9,9,0,18380,45706
047-unlock-hold,release 3.2's second layout (tight registers' spare cover 3 um wider) through routed ECO; release 3.1 rebuilt equal to its hashes,25.0,0,12.4,5,0,18387,45775
048-signoff-release-3.2,signoff release 3.2 from a clean checkout (recorded),25.6,0,12.1,5,0,18387,45775
049-release-3.2,signoff release 3.2 (release flag; nothing open),25.6,0,12.1,5,0,18387,45775
