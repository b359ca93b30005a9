# Feed points for the drop analysis, written by scripts/power_sources.py
# from build/kbr_top/layout/final.def. They stand for the vias of the upper grid: at most
# one per rail every 40 um in each direction, on the M9 straps.

[power]
sources.VDD = [["M9", 7.200, 26.400], ["M9", 7.200, 66.400], ["M9", 7.200, 106.400], ["M9", 7.200, 146.400], ["M9", 7.200, 186.400], ["M9", 7.200, 226.400], ["M9", 7.200, 266.400], ["M9", 7.200, 306.400], ["M9", 47.200, 26.400], ["M9", 47.200, 66.400], ["M9", 47.200, 106.400], ["M9", 47.200, 146.400], ["M9", 47.200, 186.400], ["M9", 47.200, 226.400], ["M9", 47.200, 266.400], ["M9", 47.200, 306.400], ["M9", 87.200, 26.400], ["M9", 87.200, 66.400], ["M9", 87.200, 106.400], ["M9", 87.200, 146.400], ["M9", 87.200, 186.400], ["M9", 87.200, 226.400], ["M9", 87.200, 266.400], ["M9", 87.200, 306.400], ["M9", 127.200, 26.400], ["M9", 127.200, 66.400], ["M9", 127.200, 106.400], ["M9", 127.200, 146.400], ["M9", 127.200, 186.400], ["M9", 127.200, 226.400], ["M9", 127.200, 266.400], ["M9", 127.200, 306.400], ["M9", 187.200, 26.400], ["M9", 187.200, 66.400], ["M9", 187.200, 106.400], ["M9", 187.200, 146.400], ["M9", 187.200, 186.400], ["M9", 187.200, 226.400], ["M9", 187.200, 266.400], ["M9", 187.200, 306.400], ["M9", 227.200, 26.400], ["M9", 227.200, 66.400], ["M9", 227.200, 106.400], ["M9", 227.200, 146.400], ["M9", 227.200, 186.400], ["M9", 227.200, 226.400], ["M9", 227.200, 266.400], ["M9", 227.200, 306.400], ["M9", 267.200, 26.400], ["M9", 267.200, 66.400], ["M9", 267.200, 106.400], ["M9", 267.200, 146.400], ["M9", 267.200, 186.400], ["M9", 267.200, 226.400], ["M9", 267.200, 266.400], ["M9", 267.200, 306.400], ["M9", 307.200, 26.400], ["M9", 307.200, 66.400], ["M9", 307.200, 106.400], ["M9", 307.200, 146.400], ["M9", 307.200, 186.400], ["M9", 307.200, 226.400], ["M9", 307.200, 266.400], ["M9", 307.200, 306.400]]
sources.VSS = [["M9", 4.000, 23.200], ["M9", 4.000, 63.200], ["M9", 4.000, 103.200], ["M9", 4.000, 143.200], ["M9", 4.000, 183.200], ["M9", 4.000, 223.200], ["M9", 4.000, 263.200], ["M9", 4.000, 303.200], ["M9", 44.000, 23.200], ["M9", 44.000, 63.200], ["M9", 44.000, 103.200], ["M9", 44.000, 143.200], ["M9", 44.000, 183.200], ["M9", 44.000, 223.200], ["M9", 44.000, 263.200], ["M9", 44.000, 303.200], ["M9", 84.000, 23.200], ["M9", 84.000, 63.200], ["M9", 84.000, 103.200], ["M9", 84.000, 143.200], ["M9", 84.000, 183.200], ["M9", 84.000, 223.200], ["M9", 84.000, 263.200], ["M9", 84.000, 303.200], ["M9", 124.000, 23.200], ["M9", 124.000, 63.200], ["M9", 124.000, 103.200], ["M9", 124.000, 143.200], ["M9", 124.000, 183.200], ["M9", 124.000, 223.200], ["M9", 124.000, 263.200], ["M9", 124.000, 303.200], ["M9", 164.000, 23.200], ["M9", 164.000, 63.200], ["M9", 164.000, 103.200], ["M9", 164.000, 143.200], ["M9", 164.000, 183.200], ["M9", 164.000, 223.200], ["M9", 164.000, 263.200], ["M9", 164.000, 303.200], ["M9", 204.000, 23.200], ["M9", 204.000, 63.200], ["M9", 204.000, 103.200], ["M9", 204.000, 143.200], ["M9", 204.000, 183.200], ["M9", 204.000, 223.200], ["M9", 204.000, 263.200], ["M9", 204.000, 303.200], ["M9", 244.000, 23.200], ["M9", 244.000, 63.200], ["M9", 244.000, 103.200], ["M9", 244.000, 143.200], ["M9", 244.000, 183.200], ["M9", 244.000, 223.200], ["M9", 244.000, 263.200], ["M9", 244.000, 303.200], ["M9", 284.000, 23.200], ["M9", 284.000, 63.200], ["M9", 284.000, 103.200], ["M9", 284.000, 143.200], ["M9", 284.000, 183.200], ["M9", 284.000, 223.200], ["M9", 284.000, 263.200], ["M9", 284.000, 303.200], ["M9", 324.000, 23.200], ["M9", 324.000, 63.200], ["M9", 324.000, 103.200], ["M9", 324.000, 143.200], ["M9", 324.000, 183.200], ["M9", 324.000, 223.200], ["M9", 324.000, 263.200], ["M9", 324.000, 303.200]]
