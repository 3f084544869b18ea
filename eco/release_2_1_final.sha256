b617059cdd402e4e495a195b11e639be685bf2638dec682c6548d5fb3de1fb62  build/g1200s/flow/results/asap7/cancan_sde/g1200s/6_final.def
e2d4cbba094b40f36fd7fffa890e6f97458c00cb6d6a8c57abfcd47763779613  build/g1200s/flow/results/asap7/cancan_sde/g1200s/6_final.v
