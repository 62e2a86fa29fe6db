# Cells touched by the timing ECO, written by eco/cells_table.py from make eco-cells.
# Figures are the worst over the start pins around each cell (its driver and loads) in the
# functional constraints with the layout's additions, at ss_100C_1v60 (max RC) and
# ff_n40C_1v95 (min RC), with 60 ps of hold uncertainty both before and after.
cell,change,master,x_um,y_um,driver,loads,transition_ss_before_ns,transition_ss_after_ns,setup_ss_before_ns,setup_ss_after_ns,hold_ss_before_ns,hold_ss_after_ns,hold_ff_before_ns,hold_ff_after_ns
load_slew12903,added,sky130_fd_sc_hd__buf_2,1953.62,699.04,u_ring_node.words[15][1]$_DFFE_PP_/Q,2,0.932,0.400,35.345,35.338,1.323,0.912,0.402,0.242
load_slew12904,added,sky130_fd_sc_hd__buf_2,1956.38,674.56,u_ring_node.words[9][24]$_DFFE_PP_/Q,2,0.937,0.376,34.012,33.978,1.279,0.892,0.382,0.241
load_slew12905,added,sky130_fd_sc_hd__buf_2,1905.32,756.16,_057029_/X,17,1.008,0.707,32.338,31.900,4.512,4.238,1.280,1.190
load_slew12906,added,sky130_fd_sc_hd__buf_2,2010.66,628.32,_057065_/X,21,0.921,0.823,32.297,31.812,3.889,3.386,1.145,0.992
load_slew12907,added,sky130_fd_sc_hd__buf_2,2008.82,628.32,_057066_/X,21,0.948,0.848,32.242,31.749,3.961,3.416,1.161,0.996
load_slew12908,added,sky130_fd_sc_hd__buf_4,1952.24,1485.12,rebuffer7189/Y,3,0.966,0.460,6.594,7.311,1.615,2.170,0.549,0.738
load_slew12909,added,sky130_fd_sc_hd__buf_6,1583.78,2064.48,rebuffer7189/Y,3,0.966,0.460,6.594,7.311,1.615,2.170,0.549,0.738
load_slew12910,added,sky130_fd_sc_hd__buf_4,1440.72,671.84,rebuffer935/Y,2,0.972,0.888,6.388,6.338,1.778,1.634,0.526,0.455
load_slew12911,added,sky130_fd_sc_hd__buf_4,1683.14,671.84,rebuffer937/Y,1,1.041,0.550,6.453,6.591,1.732,1.640,0.454,0.438
load_slew12912,added,sky130_fd_sc_hd__buf_4,1616.44,726.24,rebuffer985/Y,1,1.032,0.715,5.782,5.882,2.001,1.924,0.562,0.528
load_slew12913,added,sky130_fd_sc_hd__buf_4,1590.22,715.36,rebuffer999/Y,2,0.997,0.769,6.140,5.878,2.192,1.948,0.566,0.520
load_slew12914,added,sky130_fd_sc_hd__buf_2,2675.36,680.0,rebuffer1606/Y,1,0.943,0.550,7.464,7.629,1.390,1.788,0.475,0.594
load_slew12915,added,sky130_fd_sc_hd__buf_2,2707.56,699.04,rebuffer1652/Y,1,0.927,0.542,7.583,7.816,1.708,2.080,0.582,0.688
load_slew12916,added,sky130_fd_sc_hd__buf_2,2724.12,688.16,rebuffer1689/Y,1,0.965,0.483,7.770,8.032,1.580,1.936,0.539,0.640
load_slew12917,added,sky130_fd_sc_hd__buf_2,2595.78,685.44,rebuffer1700/Y,2,0.998,0.736,7.438,7.227,1.423,1.692,0.483,0.566
load_slew12918,added,sky130_fd_sc_hd__buf_4,1932.92,573.92,rebuffer7215/Y,2,0.970,0.545,5.484,5.307,2.710,2.572,0.930,0.890
load_slew12919,added,sky130_fd_sc_hd__buf_2,1878.64,696.32,_057166_/Y,2,0.948,0.380,31.641,31.791,3.072,2.656,0.916,0.766
load_slew12920,added,sky130_fd_sc_hd__buf_2,1966.96,606.56,_067181_/X,1,0.959,0.296,33.076,33.142,2.758,2.560,0.763,0.725
load_slew12921,added,sky130_fd_sc_hd__buf_4,1678.54,476.0,_073609_/X,17,1.186,0.729,7.014,6.682,2.282,2.598,0.769,0.861
load_slew12922,added,sky130_fd_sc_hd__buf_2,1637.6,505.92,_073613_/X,2,0.930,0.615,7.156,6.900,2.194,2.431,0.732,0.800
load_slew12923,added,sky130_fd_sc_hd__buf_2,1661.52,557.6,_073615_/X,17,1.012,0.928,7.600,7.313,1.910,2.165,0.642,0.718
load_slew12924,added,sky130_fd_sc_hd__buf_2,1795.84,660.96,rebuffer1007/Y,2,0.929,0.619,5.545,5.182,3.924,4.354,1.225,1.354
load_slew12925,added,sky130_fd_sc_hd__buf_4,1231.42,707.2,rebuffer1536/Y,3,0.994,0.580,5.773,5.328,3.240,2.992,1.078,0.993
load_slew12926,added,sky130_fd_sc_hd__buf_2,1853.34,764.32,rebuffer3836/X,1,0.971,0.412,31.620,32.018,3.103,2.725,0.857,0.775
load_slew12927,added,sky130_fd_sc_hd__buf_2,1626.56,571.2,_067403_/Y,1,0.927,0.222,30.921,31.312,2.263,2.168,0.627,0.634
load_slew12928,added,sky130_fd_sc_hd__buf_2,2488.6,503.2,_073637_/X,5,1.044,0.500,7.391,7.357,1.626,1.755,0.553,0.590
load_slew12929,added,sky130_fd_sc_hd__buf_2,2007.44,671.84,_080233_/Y,4,0.940,0.321,32.769,32.882,2.052,1.951,0.544,0.531
load_slew12930,added,sky130_fd_sc_hd__buf_2,1757.66,674.56,rebuffer7365/X,1,0.990,0.827,3.237,2.814,3.657,4.037,1.102,1.230
load_slew12931,added,sky130_fd_sc_hd__buf_2,1943.5,696.32,rebuffer7367/Y,2,0.963,0.605,2.457,2.684,4.457,4.296,1.341,1.262
hold12932,added,sky130_fd_sc_hd__clkbuf_2,1682.22,95.2,input7580/X,1,0.240,0.244,18.825,18.649,0.260,0.433,0.024,0.087
hold12933,added,sky130_fd_sc_hd__clkbuf_2,1663.82,78.88,input7589/X,1,0.243,0.247,18.822,18.647,0.264,0.434,0.025,0.088
hold12934,added,sky130_fd_sc_hd__clkbuf_2,1655.08,95.2,input7590/X,1,0.270,0.288,18.802,18.617,0.291,0.462,0.034,0.102
hold12935,added,sky130_fd_sc_hd__clkbuf_2,1662.44,100.64,input7588/X,1,0.275,0.294,18.799,18.613,0.295,0.466,0.035,0.103
hold12936,added,sky130_fd_sc_hd__clkbuf_2,1676.24,84.32,input7582/X,1,0.295,0.289,18.786,18.611,0.310,0.467,0.039,0.102
hold12937,added,sky130_fd_sc_hd__clkbuf_2,1668.42,103.36,input7591/X,1,0.290,0.315,18.783,18.584,0.313,0.492,0.042,0.114
hold12938,added,sky130_fd_sc_hd__clkbuf_2,1835.4,1030.88,u_resampler.u_arc_divider.g_stage[1].count[3]$_DFF_P_/Q,1,0.142,0.143,9.447,9.278,0.584,0.737,0.086,0.142
hold12939,added,sky130_fd_sc_hd__clkbuf_2,1834.48,1036.32,u_resampler.u_arc_divider.g_stage[2].beyond$_DFF_P_/Q,1,0.206,0.222,9.239,9.228,0.552,0.717,0.086,0.153
hold12940,added,sky130_fd_sc_hd__clkbuf_2,691.38,794.24,input7635/X,1,0.421,0.412,2.240,2.055,0.416,0.582,0.088,0.152
hold12941,added,sky130_fd_sc_hd__clkbuf_2,778.78,753.44,input7648/X,1,0.468,0.471,2.239,2.056,0.418,0.581,0.089,0.152
hold12942,added,sky130_fd_sc_hd__clkbuf_2,675.74,780.64,input7642/X,1,0.475,0.478,2.232,2.050,0.423,0.587,0.091,0.154
hold12943,added,sky130_fd_sc_hd__clkbuf_2,1658.76,106.08,input7594/X,1,0.311,0.329,18.773,18.585,0.322,0.491,0.048,0.116
hold12944,added,sky130_fd_sc_hd__clkbuf_2,1660.14,84.32,input7586/X,1,0.316,0.333,18.770,18.580,0.325,0.495,0.048,0.117
hold12945,added,sky130_fd_sc_hd__clkbuf_2,1675.78,97.92,input7593/X,1,0.317,0.320,18.773,18.592,0.322,0.484,0.049,0.113
hold12946,added,sky130_fd_sc_hd__clkbuf_2,1656.0,87.04,input7579/X,1,0.324,0.343,18.766,18.574,0.328,0.501,0.052,0.120
hold12947,added,sky130_fd_sc_hd__clkbuf_2,1663.36,111.52,input7587/X,1,0.315,0.340,18.766,18.572,0.329,0.503,0.050,0.119
ANTENNA_3053,added,sky130_fd_sc_hd__diode_2,1671.18,671.84,rebuffer937/Y,0,0.592,0.377,6.453,6.591,1.732,1.640,0.454,0.438
ANTENNA_3054,added,sky130_fd_sc_hd__diode_2,1474.3,718.08,rebuffer999/Y,0,0.720,0.362,6.140,5.878,2.192,1.948,0.566,0.520
ANTENNA_3055,added,sky130_fd_sc_hd__diode_2,1234.18,707.2,rebuffer1536/Y,0,0.642,0.446,5.773,5.328,3.240,2.992,1.078,0.993
ANTENNA_3056,added,sky130_fd_sc_hd__diode_2,2678.12,544.0,rebuffer1606/Y,0,0.706,0.550,7.464,7.629,1.390,1.788,0.475,0.594
ANTENNA_3057,added,sky130_fd_sc_hd__diode_2,2678.12,546.72,rebuffer1606/Y,0,0.706,0.550,7.464,7.629,1.390,1.788,0.475,0.594
ANTENNA_3058,added,sky130_fd_sc_hd__diode_2,2678.12,554.88,rebuffer1606/Y,0,0.706,0.550,7.464,7.629,1.390,1.788,0.475,0.594
ANTENNA_3059,added,sky130_fd_sc_hd__diode_2,2678.12,571.2,rebuffer1606/Y,0,0.706,0.550,7.464,7.629,1.390,1.788,0.475,0.594
ANTENNA_3060,added,sky130_fd_sc_hd__diode_2,2678.12,573.92,rebuffer1606/Y,0,0.706,0.550,7.464,7.629,1.390,1.788,0.475,0.594
ANTENNA_3061,added,sky130_fd_sc_hd__diode_2,2678.12,579.36,rebuffer1606/Y,0,0.706,0.550,7.464,7.629,1.390,1.788,0.475,0.594
ANTENNA_3062,added,sky130_fd_sc_hd__diode_2,2678.12,582.08,rebuffer1606/Y,0,0.706,0.550,7.464,7.629,1.390,1.788,0.475,0.594
ANTENNA_3063,added,sky130_fd_sc_hd__diode_2,2678.12,601.12,rebuffer1606/Y,0,0.706,0.550,7.464,7.629,1.390,1.788,0.475,0.594
ANTENNA_3064,added,sky130_fd_sc_hd__diode_2,2678.12,631.04,rebuffer1606/Y,0,0.706,0.550,7.464,7.629,1.390,1.788,0.475,0.594
ANTENNA_3065,added,sky130_fd_sc_hd__diode_2,2711.24,538.56,rebuffer1652/Y,0,0.694,0.444,7.583,7.816,1.708,2.080,0.582,0.688
ANTENNA_3066,added,sky130_fd_sc_hd__diode_2,2711.24,552.16,rebuffer1652/Y,0,0.694,0.444,7.583,7.816,1.708,2.080,0.582,0.688
ANTENNA_3067,added,sky130_fd_sc_hd__diode_2,2711.24,554.88,rebuffer1652/Y,0,0.694,0.444,7.583,7.816,1.708,2.080,0.582,0.688
ANTENNA_3068,added,sky130_fd_sc_hd__diode_2,2711.24,560.32,rebuffer1652/Y,0,0.694,0.444,7.583,7.816,1.708,2.080,0.582,0.688
ANTENNA_3069,added,sky130_fd_sc_hd__diode_2,2696.52,582.08,rebuffer1652/Y,0,0.694,0.444,7.583,7.816,1.708,2.080,0.582,0.688
ANTENNA_3070,added,sky130_fd_sc_hd__diode_2,2696.52,584.8,rebuffer1652/Y,0,0.694,0.444,7.583,7.816,1.708,2.080,0.582,0.688
ANTENNA_3071,added,sky130_fd_sc_hd__diode_2,2696.52,587.52,rebuffer1652/Y,0,0.694,0.444,7.583,7.816,1.708,2.080,0.582,0.688
ANTENNA_3072,added,sky130_fd_sc_hd__diode_2,2696.52,592.96,rebuffer1652/Y,0,0.694,0.444,7.583,7.816,1.708,2.080,0.582,0.688
ANTENNA_3073,added,sky130_fd_sc_hd__diode_2,2696.52,606.56,rebuffer1652/Y,0,0.694,0.444,7.583,7.816,1.708,2.080,0.582,0.688
ANTENNA_3074,added,sky130_fd_sc_hd__diode_2,2696.52,609.28,rebuffer1652/Y,0,0.694,0.444,7.583,7.816,1.708,2.080,0.582,0.688
ANTENNA_3075,added,sky130_fd_sc_hd__diode_2,2696.52,614.72,rebuffer1652/Y,0,0.694,0.444,7.583,7.816,1.708,2.080,0.582,0.688
ANTENNA_3076,added,sky130_fd_sc_hd__diode_2,2696.52,617.44,rebuffer1652/Y,0,0.694,0.444,7.583,7.816,1.708,2.080,0.582,0.688
ANTENNA_3077,added,sky130_fd_sc_hd__diode_2,2733.32,565.76,rebuffer1689/Y,0,0.721,0.461,7.770,8.032,1.580,1.936,0.539,0.640
ANTENNA_3078,added,sky130_fd_sc_hd__diode_2,2733.32,571.2,rebuffer1689/Y,0,0.721,0.461,7.770,8.032,1.580,1.936,0.539,0.640
ANTENNA_3079,added,sky130_fd_sc_hd__diode_2,2733.32,573.92,rebuffer1689/Y,0,0.721,0.461,7.770,8.032,1.580,1.936,0.539,0.640
ANTENNA_3080,added,sky130_fd_sc_hd__diode_2,2733.32,576.64,rebuffer1689/Y,0,0.721,0.461,7.770,8.032,1.580,1.936,0.539,0.640
ANTENNA_3081,added,sky130_fd_sc_hd__diode_2,2732.4,557.6,rebuffer1689/Y,0,0.721,0.461,7.770,8.032,1.580,1.936,0.539,0.640
ANTENNA_3082,added,sky130_fd_sc_hd__diode_2,2731.48,647.36,rebuffer1689/Y,0,0.721,0.461,7.770,8.032,1.580,1.936,0.539,0.640
ANTENNA_3083,added,sky130_fd_sc_hd__diode_2,1678.08,296.48,_073615_/X,0,0.759,0.160,7.600,7.313,1.910,2.165,0.642,0.718
ANTENNA_3084,added,sky130_fd_sc_hd__diode_2,1675.32,296.48,_073615_/X,0,0.759,0.160,7.600,7.313,1.910,2.165,0.642,0.718
ANTENNA_3085,added,sky130_fd_sc_hd__diode_2,1671.64,296.48,_073615_/X,0,0.759,0.160,7.600,7.313,1.910,2.165,0.642,0.718
ANTENNA_3086,added,sky130_fd_sc_hd__diode_2,1668.42,296.48,_073615_/X,0,0.759,0.160,7.600,7.313,1.910,2.165,0.642,0.718
ANTENNA_3087,added,sky130_fd_sc_hd__diode_2,1665.2,296.48,_073615_/X,0,0.759,0.160,7.600,7.313,1.910,2.165,0.642,0.718
ANTENNA_3088,added,sky130_fd_sc_hd__diode_2,1661.98,296.48,_073615_/X,0,0.759,0.160,7.600,7.313,1.910,2.165,0.642,0.718
ANTENNA_3089,added,sky130_fd_sc_hd__diode_2,1658.76,296.48,_073615_/X,0,0.759,0.160,7.600,7.313,1.910,2.165,0.642,0.718
ANTENNA_3090,added,sky130_fd_sc_hd__diode_2,1655.54,296.48,_073615_/X,0,0.759,0.160,7.600,7.313,1.910,2.165,0.642,0.718
ANTENNA_3091,added,sky130_fd_sc_hd__diode_2,1652.32,296.48,_073615_/X,0,0.759,0.160,7.600,7.313,1.910,2.165,0.642,0.718
ANTENNA_3092,added,sky130_fd_sc_hd__diode_2,2491.82,345.44,_073637_/X,0,0.783,0.183,7.391,7.357,1.626,1.755,0.553,0.590
ANTENNA_3093,added,sky130_fd_sc_hd__diode_2,2490.9,345.44,_073637_/X,0,0.783,0.183,7.391,7.357,1.626,1.755,0.553,0.590
ANTENNA_3094,added,sky130_fd_sc_hd__diode_2,2491.82,348.16,_073637_/X,0,0.783,0.183,7.391,7.357,1.626,1.755,0.553,0.590
