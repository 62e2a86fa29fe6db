# Cells touched by the timing ECO, written by eco/cells_table.py from make eco-cells.
# Figures are the worst over the start pins around each cell (its driver and loads) in the
# functional constraints with the layout's additions, at ss_100C_1v60 (max RC) and
# ff_n40C_1v95 (min RC), with 60 ps of hold uncertainty both before and after.
cell,change,master,x_um,y_um,driver,loads,transition_ss_before_ns,transition_ss_after_ns,setup_ss_before_ns,setup_ss_after_ns,hold_ss_before_ns,hold_ss_after_ns,hold_ff_before_ns,hold_ff_after_ns
load_slew12903,added,sky130_fd_sc_hd__buf_2,233.68,791.52,input7650/X,1,0.930,0.624,1.830,1.628,0.739,0.960,0.198,0.262
load_slew12904,added,sky130_fd_sc_hd__buf_2,1953.62,699.04,u_ring_node.words[15][1]$_DFFE_PP_/Q,2,0.938,0.400,35.303,35.290,1.330,0.923,0.400,0.247
load_slew12905,added,sky130_fd_sc_hd__buf_2,1956.38,674.56,u_ring_node.words[9][24]$_DFFE_PP_/Q,2,0.945,0.379,33.847,33.809,1.285,0.899,0.380,0.242
load_slew12906,added,sky130_fd_sc_hd__buf_2,1905.32,756.16,_057029_/X,17,1.055,0.745,32.199,31.740,4.613,4.360,1.292,1.208
load_slew12907,added,sky130_fd_sc_hd__buf_2,2009.28,628.32,_057065_/X,21,0.969,0.863,32.229,31.729,4.054,3.534,1.164,1.008
load_slew12908,added,sky130_fd_sc_hd__buf_4,1987.66,756.16,_057066_/X,32,0.981,0.856,32.184,31.970,4.112,4.153,1.178,1.195
load_slew12909,added,sky130_fd_sc_hd__buf_4,1951.78,620.16,_057078_/X,14,0.938,0.493,32.437,32.274,4.368,3.959,1.263,1.146
load_slew12910,added,sky130_fd_sc_hd__buf_4,1818.84,1487.84,rebuffer7189/Y,3,0.906,0.439,6.655,7.311,1.654,2.219,0.556,0.745
load_slew12911,added,sky130_fd_sc_hd__buf_6,1583.78,2064.48,rebuffer7189/Y,3,0.906,0.439,6.655,7.311,1.654,2.219,0.556,0.745
load_slew12912,added,sky130_fd_sc_hd__buf_4,2320.24,954.72,_077216_/X,33,0.927,0.771,5.347,5.200,2.107,2.212,0.653,0.658
load_slew12913,added,sky130_fd_sc_hd__buf_4,1467.86,712.64,rebuffer740/Y,1,0.943,0.739,2.476,2.620,2.317,2.083,0.658,0.575
load_slew12914,added,sky130_fd_sc_hd__buf_4,1440.72,671.84,rebuffer935/Y,2,0.953,0.885,6.317,6.315,1.788,1.639,0.527,0.453
load_slew12915,added,sky130_fd_sc_hd__buf_4,1683.14,671.84,rebuffer937/Y,1,1.017,0.622,6.388,6.553,1.750,1.637,0.453,0.432
load_slew12916,added,sky130_fd_sc_hd__buf_4,1584.7,699.04,rebuffer981/Y,2,0.942,0.810,5.083,5.213,2.255,2.140,0.627,0.577
load_slew12917,added,sky130_fd_sc_hd__buf_4,1616.44,726.24,rebuffer985/Y,1,1.075,0.748,5.716,5.823,2.011,1.929,0.564,0.527
load_slew12918,added,sky130_fd_sc_hd__buf_4,1590.22,715.36,rebuffer999/Y,2,0.979,0.770,6.165,5.884,2.249,1.993,0.575,0.525
load_slew12919,added,sky130_fd_sc_hd__buf_2,2675.36,680.0,rebuffer1606/Y,1,0.964,0.583,7.437,7.582,1.417,1.829,0.474,0.595
load_slew12920,added,sky130_fd_sc_hd__buf_2,2719.06,682.72,rebuffer1667/Y,1,0.945,0.496,7.519,7.744,1.417,1.786,0.478,0.587
load_slew12921,added,sky130_fd_sc_hd__buf_2,2724.12,688.16,rebuffer1689/Y,1,0.985,0.495,7.729,7.963,1.622,2.005,0.545,0.651
load_slew12922,added,sky130_fd_sc_hd__buf_2,2595.78,685.44,rebuffer1700/Y,2,1.039,0.755,7.336,7.119,1.482,1.755,0.493,0.576
load_slew12923,added,sky130_fd_sc_hd__buf_4,1932.92,573.92,rebuffer7215/Y,2,0.977,0.576,5.479,5.278,2.755,2.619,0.928,0.897
load_slew12924,added,sky130_fd_sc_hd__buf_2,1878.64,696.32,_057166_/Y,2,0.944,0.285,31.464,31.701,3.157,2.748,0.932,0.786
load_slew12925,added,sky130_fd_sc_hd__buf_6,1771.92,690.88,_073609_/X,18,1.180,0.803,6.925,6.955,2.357,2.398,0.779,0.777
load_slew12926,added,sky130_fd_sc_hd__buf_2,1661.98,560.32,_073615_/X,19,0.972,0.899,7.536,7.266,1.920,2.161,0.639,0.711
load_slew12927,added,sky130_fd_sc_hd__buf_2,1795.84,660.96,rebuffer1007/Y,2,0.921,0.663,5.458,5.041,4.012,4.517,1.220,1.366
load_slew12928,added,sky130_fd_sc_hd__buf_6,1673.94,707.2,rebuffer1536/Y,3,0.956,0.778,5.782,5.405,3.273,2.806,1.074,0.912
load_slew12929,added,sky130_fd_sc_hd__buf_2,1853.34,764.32,rebuffer3836/X,1,0.984,0.418,31.407,31.815,3.176,2.788,0.867,0.785
load_slew12930,added,sky130_fd_sc_hd__buf_2,2488.6,505.92,_073637_/X,6,0.958,0.455,7.348,7.298,1.626,1.758,0.544,0.583
load_slew12931,added,sky130_fd_sc_hd__buf_2,2007.44,671.84,_080233_/Y,4,0.931,0.322,32.619,32.727,2.080,1.992,0.548,0.541
load_slew12932,added,sky130_fd_sc_hd__buf_4,1772.38,671.84,rebuffer7351/X,2,0.946,0.543,2.979,2.800,4.015,4.179,1.185,1.249
load_slew12933,added,sky130_fd_sc_hd__buf_2,1967.88,671.84,rebuffer7365/X,1,1.043,0.649,2.990,2.738,3.782,3.974,1.117,1.201
load_slew12934,added,sky130_fd_sc_hd__buf_2,1943.5,696.32,rebuffer7367/Y,2,0.952,0.596,2.269,2.485,4.553,4.395,1.338,1.267
load_slew12935,added,sky130_fd_sc_hd__buf_2,2036.88,696.32,rebuffer7399/Y,1,0.931,0.666,3.648,3.316,3.312,3.615,0.981,1.082
hold12936,added,sky130_fd_sc_hd__clkbuf_2,1682.22,95.2,input7580/X,1,0.256,0.256,18.808,18.631,0.289,0.457,0.034,0.097
hold12937,added,sky130_fd_sc_hd__clkbuf_2,1663.82,78.88,input7589/X,1,0.256,0.259,18.806,18.630,0.292,0.458,0.035,0.098
hold12938,added,sky130_fd_sc_hd__clkbuf_2,1662.44,100.64,input7588/X,1,0.282,0.299,18.789,18.600,0.315,0.485,0.042,0.110
hold12939,added,sky130_fd_sc_hd__clkbuf_2,1655.08,95.2,input7590/X,1,0.287,0.307,18.785,18.593,0.319,0.491,0.044,0.114
hold12940,added,sky130_fd_sc_hd__clkbuf_2,1675.78,97.92,input7593/X,1,0.284,0.286,18.789,18.610,0.315,0.476,0.045,0.110
hold12941,added,sky130_fd_sc_hd__clkbuf_2,719.44,824.16,input7620/X,1,0.433,0.434,2.264,2.079,0.412,0.577,0.081,0.145
hold12942,added,sky130_fd_sc_hd__clkbuf_2,761.3,835.04,input7626/X,1,0.458,0.464,2.261,2.069,0.413,0.585,0.083,0.149
hold12943,added,sky130_fd_sc_hd__clkbuf_2,691.38,794.24,input7635/X,1,0.418,0.414,2.253,2.064,0.421,0.591,0.083,0.149
hold12944,added,sky130_fd_sc_hd__clkbuf_2,1834.48,1036.32,u_resampler.u_arc_divider.g_stage[2].beyond$_DFF_P_/Q,1,0.221,0.236,9.227,9.217,0.579,0.751,0.101,0.169
hold12945,added,sky130_fd_sc_hd__clkbuf_2,1658.76,106.08,input7594/X,1,0.322,0.342,18.760,18.567,0.342,0.515,0.055,0.124
hold12946,added,sky130_fd_sc_hd__clkbuf_2,1660.14,84.32,input7586/X,1,0.324,0.344,18.759,18.562,0.343,0.520,0.055,0.126
hold12947,added,sky130_fd_sc_hd__clkbuf_2,1656.0,87.04,input7579/X,1,0.329,0.351,18.756,18.558,0.345,0.523,0.057,0.127
hold12948,added,sky130_fd_sc_hd__clkbuf_2,1676.24,84.32,input7582/X,1,0.298,0.290,18.779,18.601,0.324,0.484,0.045,0.109
ANTENNA_3053,added,sky130_fd_sc_hd__diode_2,1670.72,671.84,rebuffer937/Y,0,0.605,0.374,6.388,6.553,1.750,1.637,0.453,0.432
ANTENNA_3054,added,sky130_fd_sc_hd__diode_2,1474.3,718.08,rebuffer999/Y,0,0.737,0.372,6.165,5.884,2.249,1.993,0.575,0.525
ANTENNA_3055,added,sky130_fd_sc_hd__diode_2,1932.92,579.36,rebuffer7215/Y,0,0.903,0.303,5.479,5.278,2.755,2.619,0.928,0.897
ANTENNA_3056,added,sky130_fd_sc_hd__diode_2,2004.22,701.76,rebuffer7399/Y,0,0.908,0.666,3.648,3.316,3.312,3.615,0.981,1.082
ANTENNA_3057,added,sky130_fd_sc_hd__diode_2,2678.12,544.0,rebuffer1606/Y,0,0.722,0.583,7.437,7.582,1.417,1.829,0.474,0.595
ANTENNA_3058,added,sky130_fd_sc_hd__diode_2,2678.12,546.72,rebuffer1606/Y,0,0.722,0.583,7.437,7.582,1.417,1.829,0.474,0.595
ANTENNA_3059,added,sky130_fd_sc_hd__diode_2,2678.12,554.88,rebuffer1606/Y,0,0.722,0.583,7.437,7.582,1.417,1.829,0.474,0.595
ANTENNA_3060,added,sky130_fd_sc_hd__diode_2,2678.12,571.2,rebuffer1606/Y,0,0.722,0.583,7.437,7.582,1.417,1.829,0.474,0.595
ANTENNA_3061,added,sky130_fd_sc_hd__diode_2,2678.12,573.92,rebuffer1606/Y,0,0.722,0.583,7.437,7.582,1.417,1.829,0.474,0.595
ANTENNA_3062,added,sky130_fd_sc_hd__diode_2,2678.12,579.36,rebuffer1606/Y,0,0.722,0.583,7.437,7.582,1.417,1.829,0.474,0.595
ANTENNA_3063,added,sky130_fd_sc_hd__diode_2,2678.12,582.08,rebuffer1606/Y,0,0.722,0.583,7.437,7.582,1.417,1.829,0.474,0.595
ANTENNA_3064,added,sky130_fd_sc_hd__diode_2,2678.12,601.12,rebuffer1606/Y,0,0.722,0.583,7.437,7.582,1.417,1.829,0.474,0.595
ANTENNA_3065,added,sky130_fd_sc_hd__diode_2,2678.12,631.04,rebuffer1606/Y,0,0.722,0.583,7.437,7.582,1.417,1.829,0.474,0.595
ANTENNA_3066,added,sky130_fd_sc_hd__diode_2,2733.32,565.76,rebuffer1689/Y,0,0.736,0.495,7.729,7.963,1.622,2.005,0.545,0.651
ANTENNA_3067,added,sky130_fd_sc_hd__diode_2,2733.32,571.2,rebuffer1689/Y,0,0.736,0.495,7.729,7.963,1.622,2.005,0.545,0.651
ANTENNA_3068,added,sky130_fd_sc_hd__diode_2,2733.32,573.92,rebuffer1689/Y,0,0.736,0.495,7.729,7.963,1.622,2.005,0.545,0.651
ANTENNA_3069,added,sky130_fd_sc_hd__diode_2,2733.32,576.64,rebuffer1689/Y,0,0.736,0.495,7.729,7.963,1.622,2.005,0.545,0.651
ANTENNA_3070,added,sky130_fd_sc_hd__diode_2,2732.4,557.6,rebuffer1689/Y,0,0.736,0.495,7.729,7.963,1.622,2.005,0.545,0.651
ANTENNA_3071,added,sky130_fd_sc_hd__diode_2,2731.48,647.36,rebuffer1689/Y,0,0.736,0.495,7.729,7.963,1.622,2.005,0.545,0.651
ANTENNA_3072,added,sky130_fd_sc_hd__diode_2,1678.08,296.48,_073615_/X,0,0.729,0.141,7.536,7.266,1.920,2.161,0.639,0.711
ANTENNA_3073,added,sky130_fd_sc_hd__diode_2,1675.32,296.48,_073615_/X,0,0.729,0.141,7.536,7.266,1.920,2.161,0.639,0.711
ANTENNA_3074,added,sky130_fd_sc_hd__diode_2,1671.64,296.48,_073615_/X,0,0.729,0.141,7.536,7.266,1.920,2.161,0.639,0.711
ANTENNA_3075,added,sky130_fd_sc_hd__diode_2,1668.42,296.48,_073615_/X,0,0.729,0.141,7.536,7.266,1.920,2.161,0.639,0.711
ANTENNA_3076,added,sky130_fd_sc_hd__diode_2,1665.2,296.48,_073615_/X,0,0.729,0.141,7.536,7.266,1.920,2.161,0.639,0.711
ANTENNA_3077,added,sky130_fd_sc_hd__diode_2,1661.98,296.48,_073615_/X,0,0.729,0.141,7.536,7.266,1.920,2.161,0.639,0.711
ANTENNA_3078,added,sky130_fd_sc_hd__diode_2,1658.76,296.48,_073615_/X,0,0.729,0.141,7.536,7.266,1.920,2.161,0.639,0.711
ANTENNA_3079,added,sky130_fd_sc_hd__diode_2,2724.12,538.56,rebuffer1667/Y,0,0.706,0.496,7.519,7.744,1.417,1.786,0.478,0.587
ANTENNA_3080,added,sky130_fd_sc_hd__diode_2,2723.2,538.56,rebuffer1667/Y,0,0.706,0.496,7.519,7.744,1.417,1.786,0.478,0.587
ANTENNA_3081,added,sky130_fd_sc_hd__diode_2,2725.04,538.56,rebuffer1667/Y,0,0.706,0.496,7.519,7.744,1.417,1.786,0.478,0.587
ANTENNA_3082,added,sky130_fd_sc_hd__diode_2,2722.28,538.56,rebuffer1667/Y,0,0.706,0.496,7.519,7.744,1.417,1.786,0.478,0.587
ANTENNA_3083,added,sky130_fd_sc_hd__diode_2,2725.96,538.56,rebuffer1667/Y,0,0.706,0.496,7.519,7.744,1.417,1.786,0.478,0.587
ANTENNA_3084,added,sky130_fd_sc_hd__diode_2,2721.36,538.56,rebuffer1667/Y,0,0.706,0.496,7.519,7.744,1.417,1.786,0.478,0.587
ANTENNA_3085,added,sky130_fd_sc_hd__diode_2,2720.44,538.56,rebuffer1667/Y,0,0.706,0.496,7.519,7.744,1.417,1.786,0.478,0.587
ANTENNA_3086,added,sky130_fd_sc_hd__diode_2,2719.52,538.56,rebuffer1667/Y,0,0.706,0.496,7.519,7.744,1.417,1.786,0.478,0.587
ANTENNA_3087,added,sky130_fd_sc_hd__diode_2,2729.18,538.56,rebuffer1667/Y,0,0.706,0.496,7.519,7.744,1.417,1.786,0.478,0.587
ANTENNA_3088,added,sky130_fd_sc_hd__diode_2,2491.82,345.44,_073637_/X,0,0.718,0.172,7.348,7.298,1.626,1.758,0.544,0.583
ANTENNA_3089,added,sky130_fd_sc_hd__diode_2,2490.9,345.44,_073637_/X,0,0.718,0.172,7.348,7.298,1.626,1.758,0.544,0.583
