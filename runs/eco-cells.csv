# Cells touched by the timing ECO, written by eco/cells_table.py from make eco-cells.
# Figures are the worst over the start pins around each cell (its driver and loads) in the
# functional constraints with the layout's additions, at ss_100C_1v60 (max RC) and
# ff_n40C_1v95 (min RC), with 60 ps of hold uncertainty both before and after.
cell,change,master,x_um,y_um,driver,loads,transition_ss_before_ns,transition_ss_after_ns,setup_ss_before_ns,setup_ss_after_ns,hold_ss_before_ns,hold_ss_after_ns,hold_ff_before_ns,hold_ff_after_ns
load_slew14217,added,sky130_fd_sc_hd__buf_4,1795.84,590.24,_062519_/X,16,0.939,0.493,34.020,34.292,2.882,2.466,0.841,0.713
load_slew14218,added,sky130_fd_sc_hd__buf_2,1512.48,663.68,_067424_/X,17,0.939,0.783,33.435,32.949,3.909,3.798,1.124,1.089
load_slew14219,added,sky130_fd_sc_hd__buf_2,1548.82,652.8,_067433_/X,18,1.002,0.849,33.473,32.974,3.581,3.574,1.072,1.030
load_slew14220,added,sky130_fd_sc_hd__buf_1,1552.96,612.0,_067477_/Y,1,0.997,0.416,33.960,34.172,2.237,2.378,0.615,0.667
load_slew14221,added,sky130_fd_sc_hd__buf_1,1510.18,563.04,_081920_/Y,1,0.961,0.561,33.567,33.653,2.386,2.684,0.660,0.742
load_slew14222,added,sky130_fd_sc_hd__buf_2,1760.88,544.0,u_port_reset_sync.stage[1]$_DFF_PN0_/Q,2,0.923,0.468,4.469,5.403,2.589,1.748,0.800,0.570
load_slew14223,added,sky130_fd_sc_hd__buf_2,563.5,582.08,_070025_/X,15,1.030,0.823,1.294,0.992,2.533,2.303,0.780,0.706
load_slew14224,added,sky130_fd_sc_hd__buf_2,555.22,587.52,_069431_/X,13,1.010,0.783,1.347,0.846,2.121,1.956,0.679,0.629
load_slew14225,added,sky130_fd_sc_hd__buf_4,1241.08,633.76,rebuffer906/Y,2,0.925,0.775,4.849,4.799,3.991,4.372,1.138,1.259
load_slew14226,added,sky130_fd_sc_hd__buf_4,1213.94,598.4,rebuffer914/Y,1,0.921,0.676,6.508,6.283,3.041,3.165,0.884,0.955
load_slew14227,added,sky130_fd_sc_hd__buf_4,1855.18,544.0,rebuffer1502/Y,1,1.037,0.572,7.032,7.780,1.591,1.810,0.518,0.609
load_slew14228,added,sky130_fd_sc_hd__buf_2,1653.7,81.6,rebuffer1502/Y,1,1.037,0.572,7.032,7.780,1.591,1.810,0.518,0.609
load_slew14229,added,sky130_fd_sc_hd__buf_4,1655.54,315.52,rebuffer1512/Y,1,0.953,0.622,8.305,7.970,1.933,2.299,0.632,0.740
load_slew14230,added,sky130_fd_sc_hd__buf_4,1648.64,386.24,rebuffer1685/Y,1,0.929,0.847,6.724,7.005,1.752,2.285,0.604,0.766
load_slew14231,added,sky130_fd_sc_hd__buf_2,1650.48,631.04,rebuffer741/Y,2,0.945,0.445,5.910,5.850,3.503,3.657,1.030,1.078
load_slew14232,added,sky130_fd_sc_hd__buf_2,1484.42,636.48,remap9599/Y,1,0.929,0.734,6.237,5.875,3.310,3.624,0.943,1.057
load_slew14233,added,sky130_fd_sc_hd__buf_4,1661.52,391.68,load_slew7712/X,10,0.927,0.754,7.023,6.780,2.346,2.604,0.769,0.857
load_slew14234,added,sky130_fd_sc_hd__buf_2,100.28,1436.16,rebuffer3318/Y,7,0.925,0.810,6.007,5.553,2.138,2.565,0.697,0.839
load_slew14235,added,sky130_fd_sc_hd__buf_2,828.46,897.6,_107145_/X,18,0.944,0.821,3.382,2.902,2.956,2.532,0.876,0.752
hold14236,added,sky130_fd_sc_hd__clkbuf_1,1599.88,10.88,hold10157/X,1,0.065,0.085,18.804,18.623,0.244,0.420,0.020,0.079
hold14237,added,sky130_fd_sc_hd__clkbuf_1,1649.56,16.32,hold10158/X,1,0.072,0.102,18.794,18.610,0.256,0.438,0.024,0.084
hold14238,added,sky130_fd_sc_hd__clkbuf_1,1650.94,10.88,hold10156/X,1,0.072,0.094,18.785,18.599,0.267,0.448,0.027,0.087
hold14239,added,sky130_fd_sc_hd__clkbuf_1,1219.92,1539.52,u_resampler.u_fifo.length_memory[1][15]$_DFFE_PP_/Q,1,0.163,0.158,6.440,6.443,0.627,0.768,0.102,0.148
hold14240,added,sky130_fd_sc_hd__clkbuf_1,311.42,889.44,hold11336/X,1,0.070,0.074,1.975,1.817,0.607,0.750,0.098,0.148
hold14241,added,sky130_fd_sc_hd__clkbuf_1,1228.2,1577.6,u_resampler.u_fifo.length_memory[29][10]$_DFFE_PP_/Q,1,0.170,0.166,6.590,6.593,0.630,0.776,0.104,0.152
hold14242,added,sky130_fd_sc_hd__clkbuf_1,10.12,690.88,hold11342/X,1,0.061,0.072,1.920,1.762,0.520,0.666,0.100,0.150
hold14243,added,sky130_fd_sc_hd__clkbuf_1,1081.92,1213.12,u_resampler.u_fifo.point_memory[8][3]$_DFFE_PP_/Q,1,0.166,0.167,6.499,6.499,0.631,0.777,0.107,0.154
hold14244,added,sky130_fd_sc_hd__clkbuf_1,1071.34,1185.92,u_resampler.u_fifo.point_memory[4][14]$_DFFE_PP_/Q,1,0.190,0.191,6.246,6.246,0.607,0.758,0.108,0.156
hold14245,added,sky130_fd_sc_hd__clkbuf_1,1204.28,1515.04,u_resampler.u_fifo.length_memory[7][1]$_DFFE_PP_/Q,1,0.192,0.196,5.856,5.853,0.651,0.803,0.113,0.162
hold14246,added,sky130_fd_sc_hd__clkbuf_1,1214.4,1506.88,u_resampler.u_fifo.length_memory[1][2]$_DFFE_PP_/Q,1,0.182,0.188,6.018,6.014,0.658,0.814,0.113,0.164
hold14247,added,sky130_fd_sc_hd__clkbuf_1,1218.08,1555.84,u_resampler.u_fifo.length_memory[21][5]$_DFFE_PP_/Q,1,0.192,0.214,6.171,6.154,0.651,0.815,0.114,0.167
hold14248,added,sky130_fd_sc_hd__clkbuf_1,329.36,900.32,hold11338/X,1,0.048,0.070,1.934,1.778,0.616,0.756,0.110,0.158
hold14249,added,sky130_fd_sc_hd__clkbuf_1,310.04,671.84,input7472/X,1,0.357,0.357,2.020,1.849,0.554,0.715,0.113,0.157
hold14250,added,sky130_fd_sc_hd__clkbuf_1,308.66,693.6,input7475/X,1,0.362,0.367,2.009,1.830,0.572,0.737,0.118,0.165
hold14251,added,sky130_fd_sc_hd__clkbuf_1,321.08,671.84,input7471/X,1,0.361,0.369,1.996,1.819,0.589,0.748,0.121,0.168
hold14252,added,sky130_fd_sc_hd__clkbuf_1,305.9,881.28,input7480/X,1,0.582,0.598,1.910,1.730,0.653,0.829,0.123,0.161
hold14253,added,sky130_fd_sc_hd__clkbuf_1,314.64,709.92,hold11383/X,1,0.067,0.080,1.946,1.778,0.598,0.757,0.126,0.180
hold14254,added,sky130_fd_sc_hd__clkbuf_1,323.38,685.44,input7470/X,1,0.382,0.387,1.986,1.809,0.598,0.756,0.127,0.172
hold14255,added,sky130_fd_sc_hd__clkbuf_1,1658.3,19.04,hold10155/X,1,0.067,0.073,18.732,18.568,0.341,0.493,0.047,0.098
ANTENNA_3723,added,sky130_fd_sc_hd__diode_2,1818.84,595.68,rebuffer914/Y,0,0.724,0.221,6.508,6.283,3.041,3.165,0.884,0.955
ANTENNA_3724,added,sky130_fd_sc_hd__diode_2,1857.48,598.4,remap9599/Y,0,0.922,0.373,6.237,5.875,3.310,3.624,0.943,1.057
ANTENNA_3725,added,sky130_fd_sc_hd__diode_2,59.8,1632.0,rebuffer3318/Y,0,0.693,0.325,6.007,5.553,2.138,2.565,0.697,0.839
ANTENNA_3726,added,sky130_fd_sc_hd__diode_2,59.8,1457.92,rebuffer3318/Y,0,0.693,0.325,6.007,5.553,2.138,2.565,0.697,0.839
ANTENNA_3727,added,sky130_fd_sc_hd__diode_2,59.8,1460.64,rebuffer3318/Y,0,0.693,0.325,6.007,5.553,2.138,2.565,0.697,0.839
ANTENNA_3728,added,sky130_fd_sc_hd__diode_2,59.8,1463.36,rebuffer3318/Y,0,0.693,0.325,6.007,5.553,2.138,2.565,0.697,0.839
ANTENNA_3729,added,sky130_fd_sc_hd__diode_2,59.8,1466.08,rebuffer3318/Y,0,0.693,0.325,6.007,5.553,2.138,2.565,0.697,0.839
ANTENNA_3730,added,sky130_fd_sc_hd__diode_2,59.8,1468.8,rebuffer3318/Y,0,0.693,0.325,6.007,5.553,2.138,2.565,0.697,0.839
ANTENNA_3731,added,sky130_fd_sc_hd__diode_2,59.8,1471.52,rebuffer3318/Y,0,0.693,0.325,6.007,5.553,2.138,2.565,0.697,0.839
ANTENNA_3732,added,sky130_fd_sc_hd__diode_2,59.8,1474.24,rebuffer3318/Y,0,0.693,0.325,6.007,5.553,2.138,2.565,0.697,0.839
ANTENNA_3733,added,sky130_fd_sc_hd__diode_2,59.8,1476.96,rebuffer3318/Y,0,0.693,0.325,6.007,5.553,2.138,2.565,0.697,0.839
ANTENNA_3734,added,sky130_fd_sc_hd__diode_2,59.8,1479.68,rebuffer3318/Y,0,0.693,0.325,6.007,5.553,2.138,2.565,0.697,0.839
ANTENNA_3735,added,sky130_fd_sc_hd__diode_2,59.8,1482.4,rebuffer3318/Y,0,0.693,0.325,6.007,5.553,2.138,2.565,0.697,0.839
