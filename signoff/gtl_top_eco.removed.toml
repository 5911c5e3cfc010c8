# Written by flow/top/eco_except.py from the ECO's list of removed cells; do not edit.
[frozen]
reason = "the ECO removes the old cones of the registers whose next state changed in release 1.1 (the final-OR, the top read mux, the AXI decode) with the repair buffers on them, once the new cones drive those registers"
except = [
    "_25847_",
    "_25849_",
    "_25850_",
    "_25851_",
    "_25872_",
    "_25874_",
    "_25875_",
    "_25877_",
    "_25879_",
    "_25880_",
    "_25882_",
    "_25884_",
    "_25885_",
    "_25886_",
    "_25890_",
    "_25891_",
    "_25892_",
    "_25896_",
    "_25897_",
    "_25898_",
    "_25902_",
    "_25903_",
    "_25907_",
    "_25908_",
    "_25909_",
    "_25912_",
    "_25913_",
    "_25914_",
    "_25918_",
    "_25919_",
    "_25920_",
    "_25924_",
    "_25925_",
    "_25928_",
    "_25930_",
    "_25931_",
    "_25932_",
    "_25936_",
    "_25937_",
    "_25938_",
    "_25942_",
    "_25943_",
    "_25944_",
    "_25948_",
    "_25949_",
    "_25950_",
    "_25954_",
    "_25955_",
    "_25957_",
    "_25958_",
    "_25960_",
    "_25961_",
    "_25963_",
    "_25964_",
    "_25965_",
    "_25966_",
    "_25968_",
    "_25969_",
    "_25971_",
    "_25972_",
    "_25974_",
    "_25975_",
    "_25977_",
    "_25978_",
    "_25980_",
    "_25982_",
    "_25984_",
    "_25986_",
    "_25988_",
    "_25990_",
    "_25992_",
    "_25994_",
    "_32942_",
    "_32944_",
    "_32945_",
    "_32946_",
    "_32947_",
    "_32951_",
    "_32953_",
    "_32954_",
    "_32955_",
    "_32957_",
    "_32958_",
    "_38785_",
    "_38786_",
    "_38787_",
    "_38788_",
    "_38789_",
    "_38790_",
    "_38791_",
    "_38792_",
    "_38793_",
    "_38794_",
    "_38795_",
    "_38796_",
    "_38797_",
    "_38798_",
    "_38799_",
    "_38800_",
    "_38801_",
    "_38802_",
    "_38803_",
    "load_slew19910",
    "load_slew19911",
    "load_slew20505",
    "load_slew21187",
    "load_slew22155",
    "load_slew22981",
    "load_slew22982",
    "load_slew23068",
    "load_slew23929",
    "load_slew23930",
    "load_slew24638",
    "load_slew24878",
    "load_slew25213",
    "load_slew25500",
    "load_slew25602",
    "load_slew25603",
    "load_slew25604",
    "load_slew25605",
    "load_slew25821",
    "load_slew25822",
    "rebuffer13050",
    "rebuffer9533",
    "rebuffer9535",
    "rebuffer9536",
    "rebuffer9537",
    "rebuffer9785",
]
