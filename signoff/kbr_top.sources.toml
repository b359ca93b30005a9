# Feed points for the drop analysis, written by scripts/power_sources.py
# from build/kbr_top/layout/final.def. They stand for the vias of the upper grid: at most
# one per rail every 40 um in each direction, on the M9 straps.

[power]
sources.VDD = [["M9", 7.200, 25.920], ["M9", 7.200, 65.920], ["M9", 7.200, 105.920], ["M9", 7.200, 145.920], ["M9", 7.200, 185.920], ["M9", 7.200, 225.920], ["M9", 7.200, 265.920], ["M9", 7.200, 305.920], ["M9", 47.200, 25.920], ["M9", 47.200, 65.920], ["M9", 47.200, 105.920], ["M9", 47.200, 145.920], ["M9", 47.200, 185.920], ["M9", 47.200, 225.920], ["M9", 47.200, 265.920], ["M9", 47.200, 305.920], ["M9", 87.200, 25.920], ["M9", 87.200, 65.920], ["M9", 87.200, 105.920], ["M9", 87.200, 145.920], ["M9", 87.200, 185.920], ["M9", 87.200, 225.920], ["M9", 87.200, 265.920], ["M9", 87.200, 305.920], ["M9", 127.200, 25.920], ["M9", 127.200, 65.920], ["M9", 127.200, 105.920], ["M9", 127.200, 145.920], ["M9", 127.200, 185.920], ["M9", 127.200, 225.920], ["M9", 127.200, 265.920], ["M9", 127.200, 305.920], ["M9", 187.200, 25.920], ["M9", 187.200, 65.920], ["M9", 187.200, 105.920], ["M9", 187.200, 145.920], ["M9", 187.200, 185.920], ["M9", 187.200, 225.920], ["M9", 187.200, 265.920], ["M9", 187.200, 305.920], ["M9", 227.200, 25.920], ["M9", 227.200, 65.920], ["M9", 227.200, 105.920], ["M9", 227.200, 145.920], ["M9", 227.200, 185.920], ["M9", 227.200, 225.920], ["M9", 227.200, 265.920], ["M9", 227.200, 305.920], ["M9", 267.200, 25.920], ["M9", 267.200, 65.920], ["M9", 267.200, 105.920], ["M9", 267.200, 145.920], ["M9", 267.200, 185.920], ["M9", 267.200, 225.920], ["M9", 267.200, 265.920], ["M9", 267.200, 305.920], ["M9", 307.200, 25.920], ["M9", 307.200, 65.920], ["M9", 307.200, 105.920], ["M9", 307.200, 145.920], ["M9", 307.200, 185.920], ["M9", 307.200, 225.920], ["M9", 307.200, 265.920], ["M9", 307.200, 305.920]]
sources.VSS = [["M9", 4.000, 23.680], ["M9", 4.000, 63.680], ["M9", 4.000, 103.680], ["M9", 4.000, 143.680], ["M9", 4.000, 183.680], ["M9", 4.000, 223.680], ["M9", 4.000, 263.680], ["M9", 4.000, 303.680], ["M9", 44.000, 23.680], ["M9", 44.000, 63.680], ["M9", 44.000, 103.680], ["M9", 44.000, 143.680], ["M9", 44.000, 183.680], ["M9", 44.000, 223.680], ["M9", 44.000, 263.680], ["M9", 44.000, 303.680], ["M9", 84.000, 23.680], ["M9", 84.000, 63.680], ["M9", 84.000, 103.680], ["M9", 84.000, 143.680], ["M9", 84.000, 183.680], ["M9", 84.000, 223.680], ["M9", 84.000, 263.680], ["M9", 84.000, 303.680], ["M9", 124.000, 23.680], ["M9", 124.000, 63.680], ["M9", 124.000, 103.680], ["M9", 124.000, 143.680], ["M9", 124.000, 183.680], ["M9", 124.000, 223.680], ["M9", 124.000, 263.680], ["M9", 124.000, 303.680], ["M9", 164.000, 23.680], ["M9", 164.000, 63.680], ["M9", 164.000, 103.680], ["M9", 164.000, 143.680], ["M9", 164.000, 183.680], ["M9", 164.000, 223.680], ["M9", 164.000, 263.680], ["M9", 164.000, 303.680], ["M9", 204.000, 23.680], ["M9", 204.000, 63.680], ["M9", 204.000, 103.680], ["M9", 204.000, 143.680], ["M9", 204.000, 183.680], ["M9", 204.000, 223.680], ["M9", 204.000, 263.680], ["M9", 204.000, 303.680], ["M9", 244.000, 23.680], ["M9", 244.000, 63.680], ["M9", 244.000, 103.680], ["M9", 244.000, 143.680], ["M9", 244.000, 183.680], ["M9", 244.000, 223.680], ["M9", 244.000, 263.680], ["M9", 244.000, 303.680], ["M9", 284.000, 23.680], ["M9", 284.000, 63.680], ["M9", 284.000, 103.680], ["M9", 284.000, 143.680], ["M9", 284.000, 183.680], ["M9", 284.000, 223.680], ["M9", 284.000, 263.680], ["M9", 284.000, 303.680], ["M9", 324.000, 23.680], ["M9", 324.000, 63.680], ["M9", 324.000, 103.680], ["M9", 324.000, 143.680], ["M9", 324.000, 183.680], ["M9", 324.000, 223.680], ["M9", 324.000, 263.680], ["M9", 324.000, 303.680]]
