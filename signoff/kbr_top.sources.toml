# Feed points for the drop analysis, written by scripts/power_sources.py
# from build/kbr_top/layout/final.def. They stand for the vias of the upper grid: at most
# one per rail every 40 um in each direction, on the M9 straps.

[power]
sources.VDD = [["M9", 7.000, 25.320], ["M9", 7.000, 65.320], ["M9", 7.000, 105.320], ["M9", 7.000, 145.320], ["M9", 7.000, 185.320], ["M9", 7.000, 225.320], ["M9", 7.000, 265.320], ["M9", 7.000, 305.320], ["M9", 49.000, 25.320], ["M9", 49.000, 65.320], ["M9", 49.000, 105.320], ["M9", 49.000, 145.320], ["M9", 49.000, 185.320], ["M9", 49.000, 225.320], ["M9", 49.000, 265.320], ["M9", 49.000, 305.320], ["M9", 91.000, 25.320], ["M9", 91.000, 65.320], ["M9", 91.000, 105.320], ["M9", 91.000, 145.320], ["M9", 91.000, 185.320], ["M9", 91.000, 225.320], ["M9", 91.000, 265.320], ["M9", 91.000, 305.320], ["M9", 133.000, 25.320], ["M9", 133.000, 65.320], ["M9", 133.000, 105.320], ["M9", 133.000, 145.320], ["M9", 133.000, 185.320], ["M9", 133.000, 225.320], ["M9", 133.000, 265.320], ["M9", 133.000, 305.320], ["M9", 175.000, 25.320], ["M9", 175.000, 65.320], ["M9", 175.000, 105.320], ["M9", 175.000, 145.320], ["M9", 175.000, 185.320], ["M9", 175.000, 225.320], ["M9", 175.000, 265.320], ["M9", 175.000, 305.320], ["M9", 217.000, 25.320], ["M9", 217.000, 65.320], ["M9", 217.000, 105.320], ["M9", 217.000, 145.320], ["M9", 217.000, 185.320], ["M9", 217.000, 225.320], ["M9", 217.000, 265.320], ["M9", 217.000, 305.320], ["M9", 259.000, 25.320], ["M9", 259.000, 65.320], ["M9", 259.000, 105.320], ["M9", 259.000, 145.320], ["M9", 259.000, 185.320], ["M9", 259.000, 225.320], ["M9", 259.000, 265.320], ["M9", 259.000, 305.320], ["M9", 301.000, 25.320], ["M9", 301.000, 65.320], ["M9", 301.000, 105.320], ["M9", 301.000, 145.320], ["M9", 301.000, 185.320], ["M9", 301.000, 225.320], ["M9", 301.000, 265.320], ["M9", 301.000, 305.320]]
sources.VSS = [["M9", 4.000, 23.680], ["M9", 4.000, 63.680], ["M9", 4.000, 103.680], ["M9", 4.000, 143.680], ["M9", 4.000, 183.680], ["M9", 4.000, 223.680], ["M9", 4.000, 263.680], ["M9", 4.000, 303.680], ["M9", 46.000, 23.680], ["M9", 46.000, 63.680], ["M9", 46.000, 103.680], ["M9", 46.000, 143.680], ["M9", 46.000, 183.680], ["M9", 46.000, 223.680], ["M9", 46.000, 263.680], ["M9", 46.000, 303.680], ["M9", 88.000, 23.680], ["M9", 88.000, 63.680], ["M9", 88.000, 103.680], ["M9", 88.000, 143.680], ["M9", 88.000, 183.680], ["M9", 88.000, 223.680], ["M9", 88.000, 263.680], ["M9", 88.000, 303.680], ["M9", 130.000, 23.680], ["M9", 130.000, 63.680], ["M9", 130.000, 103.680], ["M9", 130.000, 143.680], ["M9", 130.000, 183.680], ["M9", 130.000, 223.680], ["M9", 130.000, 263.680], ["M9", 130.000, 303.680], ["M9", 172.000, 23.680], ["M9", 172.000, 63.680], ["M9", 172.000, 103.680], ["M9", 172.000, 143.680], ["M9", 172.000, 183.680], ["M9", 172.000, 223.680], ["M9", 172.000, 263.680], ["M9", 172.000, 303.680], ["M9", 214.000, 23.680], ["M9", 214.000, 63.680], ["M9", 214.000, 103.680], ["M9", 214.000, 143.680], ["M9", 214.000, 183.680], ["M9", 214.000, 223.680], ["M9", 214.000, 263.680], ["M9", 214.000, 303.680], ["M9", 256.000, 23.680], ["M9", 256.000, 63.680], ["M9", 256.000, 103.680], ["M9", 256.000, 143.680], ["M9", 256.000, 183.680], ["M9", 256.000, 223.680], ["M9", 256.000, 263.680], ["M9", 256.000, 303.680], ["M9", 298.000, 23.680], ["M9", 298.000, 63.680], ["M9", 298.000, 103.680], ["M9", 298.000, 143.680], ["M9", 298.000, 183.680], ["M9", 298.000, 223.680], ["M9", 298.000, 263.680], ["M9", 298.000, 303.680]]
