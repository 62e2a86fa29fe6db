# Cells touched by the timing ECO, written by eco/cells_table.py from make eco-cells.
# Figures are the worst over the start pins around each cell (its driver and loads) in the
# functional constraints with the layout's additions, at ss_100C_1v60 (max RC) and
# ff_n40C_1v95 (min RC), with 60 ps of hold uncertainty both before and after.
cell,change,master,x_um,y_um,driver,loads,transition_ss_before_ns,transition_ss_after_ns,setup_ss_before_ns,setup_ss_after_ns,hold_ss_before_ns,hold_ss_after_ns,hold_ff_before_ns,hold_ff_after_ns
load_slew14976,added,sky130_fd_sc_hd__buf_8,2375.9,274.72,load_slew11331/X,3,0.009,0.011,inf,inf,inf,inf,inf,inf
load_slew14977,added,sky130_fd_sc_hd__buf_2,2610.96,538.56,rebuffer1764/Y,19,0.924,0.516,8.506,8.086,1.365,1.723,0.481,0.588
load_slew14978,added,sky130_fd_sc_hd__buf_2,2391.08,476.0,rebuffer9920/X,6,0.966,0.914,8.234,7.834,1.523,1.858,0.509,0.611
load_slew14979,added,sky130_fd_sc_hd__buf_2,1677.16,495.04,_072053_/X,16,1.220,0.663,7.620,7.279,1.660,1.988,0.537,0.635
load_slew14980,added,sky130_fd_sc_hd__buf_2,1647.72,383.52,_072054_/X,14,1.068,0.499,7.704,7.349,1.939,2.260,0.659,0.743
load_slew14981,added,sky130_fd_sc_hd__buf_6,1580.56,495.04,rebuffer6750/Y,1,0.949,0.812,8.262,8.014,1.664,1.864,0.597,0.653
load_slew14982,added,sky130_fd_sc_hd__buf_2,1679.0,546.72,_072052_/X,6,1.036,0.957,6.901,6.480,2.087,2.440,0.660,0.766
load_slew14983,added,sky130_fd_sc_hd__buf_4,1638.98,552.16,rebuffer1592/Y,1,1.067,0.645,6.474,6.732,2.052,2.435,0.754,0.873
load_slew14984,added,sky130_fd_sc_hd__buf_4,1649.56,2056.32,rebuffer2293/Y,1,0.930,0.755,7.786,7.318,1.989,1.905,0.691,0.641
load_slew14985,added,sky130_fd_sc_hd__buf_4,1690.96,552.16,rebuffer6830/X,1,1.041,0.604,7.523,7.573,2.205,2.285,0.680,0.712
load_slew14986,added,sky130_fd_sc_hd__clkbuf_2,2488.14,383.52,_072075_/X,10,0.934,0.568,7.816,7.476,1.309,1.613,0.425,0.526
load_slew14987,added,sky130_fd_sc_hd__buf_2,2491.36,541.28,_072079_/X,5,1.011,0.513,7.716,7.664,1.205,1.250,0.404,0.417
load_slew14988,added,sky130_fd_sc_hd__buf_2,873.08,557.6,rebuffer2235/Y,6,0.927,0.889,7.118,6.686,2.668,3.011,0.919,1.019
load_slew14989,added,sky130_fd_sc_hd__buf_2,3187.8,1729.92,rebuffer2862/Y,19,1.030,0.598,8.526,8.051,1.155,1.524,0.396,0.498
load_slew14990,added,sky130_fd_sc_hd__buf_2,2496.88,1588.48,rebuffer3301/Y,16,0.951,0.602,6.456,6.468,2.039,2.028,0.647,0.622
load_slew14991,added,sky130_fd_sc_hd__buf_6,1671.64,631.04,rebuffer7708/X,1,0.957,0.629,2.748,2.602,3.518,3.630,1.109,1.138
hold14992,added,sky130_fd_sc_hd__dlygate4sd1_1,571.32,658.24,input8025/X,1,0.452,0.453,2.145,1.639,0.272,0.687,0.014,0.126
hold14993,added,sky130_fd_sc_hd__clkbuf_2,1683.6,97.92,input7982/X,1,0.238,0.242,18.825,18.652,0.249,0.421,0.023,0.085
hold14994,added,sky130_fd_sc_hd__dlygate4sd1_1,12.88,845.92,-,1,0.045,0.072,2.099,1.603,0.314,0.746,0.034,0.153
hold14995,added,sky130_fd_sc_hd__clkbuf_2,605.82,650.08,input8026/X,1,0.515,0.507,2.094,1.742,0.319,0.636,0.036,0.152
hold14996,added,sky130_fd_sc_hd__clkbuf_4,1000.04,758.88,u_resampler.u_length_cordic.tag[0][19]$_DFF_P_/Q,1,0.140,0.158,9.514,9.307,0.453,0.669,0.065,0.144
hold14997,added,sky130_fd_sc_hd__clkbuf_2,525.32,636.48,hold12766/X,1,0.072,0.090,1.987,1.807,0.413,0.576,0.045,0.106
hold14998,added,sky130_fd_sc_hd__clkbuf_2,620.54,633.76,input8022/X,1,0.522,0.522,2.086,1.893,0.326,0.499,0.045,0.111
hold14999,added,sky130_fd_sc_hd__clkbuf_2,986.7,756.16,u_resampler.u_length_cordic.tag[1][4]$_DFF_P_/Q,1,0.114,0.113,9.417,9.242,0.503,0.654,0.077,0.131
hold15000,added,sky130_fd_sc_hd__clkbuf_2,1040.52,737.12,u_resampler.u_length_cordic.tag[4][9]$_DFF_P_/Q,1,0.107,0.120,9.418,9.233,0.500,0.668,0.079,0.138
hold15001,added,sky130_fd_sc_hd__clkbuf_2,1026.72,767.04,u_resampler.u_length_cordic.tag[2][14]$_DFF_P_/Q,1,0.130,0.135,9.391,9.216,0.532,0.689,0.090,0.147
hold15002,added,sky130_fd_sc_hd__clkbuf_2,1705.22,1017.28,u_resampler.u_arc_divider.g_stage[3].remainder[6]$_DFF_P_/Q,1,0.227,0.235,3.075,3.070,0.460,0.628,0.091,0.154
hold15003,added,sky130_fd_sc_hd__clkbuf_2,631.58,631.04,input8031/X,1,0.642,0.646,2.022,1.775,0.374,0.542,0.066,0.123
hold15004,added,sky130_fd_sc_hd__clkbuf_2,468.74,707.2,hold12748/X,1,0.068,0.080,1.923,1.750,0.472,0.628,0.066,0.124
hold15005,added,sky130_fd_sc_hd__clkbuf_2,606.28,658.24,hold12811/X,1,0.067,0.085,1.937,1.755,0.459,0.624,0.067,0.128
hold15006,added,sky130_fd_sc_hd__clkbuf_2,955.88,756.16,u_resampler.u_length_cordic.tag[1][17]$_DFF_P_/Q,1,0.163,0.158,9.366,9.259,0.547,0.612,0.096,0.123
hold15007,added,sky130_fd_sc_hd__clkbuf_2,1659.22,114.24,rebuffer11/X,1,0.099,0.085,9.059,8.897,0.029,0.198,0.035,0.095
hold15008,added,sky130_fd_sc_hd__clkbuf_2,1661.98,95.2,input7993/X,1,0.261,0.278,18.809,18.623,0.271,0.447,0.033,0.101
hold15009,added,sky130_fd_sc_hd__clkbuf_2,1650.48,76.16,input7988/X,1,0.266,0.282,18.804,18.617,0.278,0.452,0.033,0.101
hold15010,added,sky130_fd_sc_hd__clkbuf_2,1676.24,106.08,input7994/X,1,0.272,0.277,18.802,18.625,0.281,0.445,0.034,0.098
hold15011,added,sky130_fd_sc_hd__clkbuf_2,1643.58,73.44,input7981/X,1,0.289,0.307,18.790,18.602,0.297,0.466,0.037,0.106
hold15012,added,sky130_fd_sc_hd__clkbuf_2,12.88,843.2,-,1,0.044,0.047,1.946,1.777,0.454,0.608,0.068,0.122
hold15013,added,sky130_fd_sc_hd__clkbuf_2,1690.04,987.36,u_resampler.u_arc_divider.g_stage[3].remainder[2]$_DFF_P_/Q,1,0.255,0.272,1.060,1.040,0.516,0.691,0.098,0.163
hold15014,added,sky130_fd_sc_hd__clkbuf_2,1607.7,1161.44,u_resampler.u_fifo.end_memory[14][25]$_DFFE_PP_/Q,1,0.178,0.185,7.399,7.394,0.544,0.703,0.098,0.158
hold15015,added,sky130_fd_sc_hd__clkbuf_2,1681.76,1022.72,u_resampler.u_arc_divider.g_stage[3].remainder[8]$_DFF_P_/Q,1,0.237,0.236,4.640,4.641,0.509,0.671,0.098,0.158
hold15016,added,sky130_fd_sc_hd__clkbuf_2,3174.0,1052.64,u_wear_tx.skid_data[12]$_DFFE_PP_/Q,1,0.197,0.200,8.775,8.774,0.575,0.733,0.100,0.159
hold15017,added,sky130_fd_sc_hd__clkbuf_2,3174.46,1049.92,u_wear_tx.skid_data[6]$_DFFE_PP_/Q,1,0.196,0.210,8.833,8.824,0.603,0.769,0.101,0.163
hold15018,added,sky130_fd_sc_hd__clkbuf_2,468.74,688.16,hold12758/X,1,0.068,0.090,1.910,1.725,0.484,0.651,0.073,0.135
hold15019,added,sky130_fd_sc_hd__clkbuf_2,477.48,715.36,hold12756/X,1,0.069,0.075,1.908,1.737,0.486,0.640,0.074,0.131
hold15020,added,sky130_fd_sc_hd__clkbuf_2,985.78,772.48,hold12822/X,1,0.061,0.079,9.417,9.242,0.570,0.728,0.103,0.162
hold15021,added,sky130_fd_sc_hd__clkbuf_2,1852.42,900.32,u_cal_mapper.marker_pipe[7][2]$_DFF_PP0_/Q,1,0.116,0.127,9.068,8.882,0.584,0.757,0.104,0.165
hold15022,added,sky130_fd_sc_hd__clkbuf_2,2540.12,1028.16,u_gn_refiner.issue_count[0]$_DFFE_PP0P_/Q,1,0.168,0.179,6.310,6.294,0.556,0.731,0.104,0.165
hold15023,added,sky130_fd_sc_hd__clkbuf_2,3174.0,1017.28,u_wear_tx.skid_data[2]$_DFFE_PP_/Q,1,0.192,0.205,8.769,8.759,0.590,0.755,0.105,0.167
hold15024,added,sky130_fd_sc_hd__clkbuf_2,1046.5,734.4,hold12818/X,1,0.094,0.117,9.311,9.232,0.571,0.664,0.105,0.134
hold15025,added,sky130_fd_sc_hd__clkbuf_2,972.9,807.84,u_resampler.previous_y[0]$_DFFE_PP_/Q,1,0.172,0.177,1.295,1.292,0.589,0.746,0.106,0.167
hold15026,added,sky130_fd_sc_hd__clkbuf_2,2488.14,976.48,u_wear_tx.wear_valid$_DFFE_PN0P_/Q,1,0.123,0.132,3.544,3.535,0.563,0.732,0.107,0.166
hold15027,added,sky130_fd_sc_hd__clkbuf_2,952.2,796.96,u_resampler.previous_z[0]$_DFFE_PP_/Q,1,0.242,0.252,0.801,0.790,0.549,0.710,0.107,0.172
hold15028,added,sky130_fd_sc_hd__clkbuf_2,3174.0,1058.08,u_wear_tx.skid_data[11]$_DFFE_PP_/Q,1,0.208,0.217,8.818,8.814,0.615,0.777,0.107,0.168
hold15029,added,sky130_fd_sc_hd__clkbuf_2,2502.86,1093.44,u_buffer_ctrl.meta[1][15]$_DFFE_PP_/Q,1,0.182,0.203,8.666,8.651,0.572,0.743,0.108,0.173
hold15030,added,sky130_fd_sc_hd__clkbuf_2,1047.42,750.72,hold12820/X,1,0.062,0.078,9.418,9.233,0.569,0.735,0.104,0.167
hold15031,added,sky130_fd_sc_hd__clkbuf_2,3175.84,971.04,u_wear_tx.skid_data[24]$_DFFE_PP_/Q,1,0.187,0.186,8.688,8.689,0.616,0.772,0.109,0.166
hold15032,added,sky130_fd_sc_hd__clkbuf_2,1041.44,761.6,hold12819/X,1,0.063,0.070,9.405,9.235,0.582,0.735,0.109,0.165
hold15033,added,sky130_fd_sc_hd__clkbuf_2,979.8,758.88,hold12821/X,1,0.061,0.079,9.399,9.224,0.586,0.744,0.110,0.168
hold15034,added,sky130_fd_sc_hd__clkbuf_2,1004.18,758.88,hold12816/X,1,0.112,0.130,9.293,9.216,0.589,0.676,0.111,0.138
hold15035,added,sky130_fd_sc_hd__clkbuf_2,666.08,639.2,input8030/X,1,0.582,0.569,1.913,1.727,0.484,0.649,0.082,0.143
hold15036,added,sky130_fd_sc_hd__clkbuf_2,2586.12,1025.44,u_gn_refiner.fifo_count[4]$_DFF_PP0_/Q,1,0.191,0.202,2.796,2.781,0.625,0.808,0.111,0.174
hold15037,added,sky130_fd_sc_hd__clkbuf_2,1049.72,750.72,hold12817/X,1,0.104,0.110,9.306,9.232,0.587,0.654,0.112,0.131
hold15038,added,sky130_fd_sc_hd__clkbuf_2,3174.0,1030.88,u_wear_tx.skid_data[3]$_DFFE_PP_/Q,1,0.200,0.212,8.793,8.784,0.610,0.774,0.112,0.174
hold15039,added,sky130_fd_sc_hd__clkbuf_2,1597.58,1207.68,u_resampler.u_divider.tag[3][36]$_DFFE_PP_/Q,1,0.211,0.224,9.224,9.115,0.574,0.738,0.112,0.174
hold15040,added,sky130_fd_sc_hd__clkbuf_2,3176.3,960.16,u_wear_tx.skid_data[29]$_DFFE_PP_/Q,1,0.194,0.216,8.687,8.672,0.622,0.795,0.112,0.178
hold15041,added,sky130_fd_sc_hd__clkbuf_2,574.08,636.48,hold12786/X,1,0.068,0.081,1.913,1.740,0.481,0.637,0.084,0.142
hold15042,added,sky130_fd_sc_hd__clkbuf_2,932.88,756.16,u_cal_mapper.column_low[0][16]$_DFF_P_/Q,1,0.199,0.200,4.138,4.138,0.575,0.732,0.113,0.171
hold15043,added,sky130_fd_sc_hd__clkbuf_2,587.88,671.84,hold12774/X,1,0.070,0.090,1.903,1.719,0.490,0.656,0.085,0.147
hold15044,added,sky130_fd_sc_hd__clkbuf_2,2613.72,1044.48,u_gn_refiner.reserved[4]$_DFF_PP0_/Q,1,0.195,0.209,4.665,4.646,0.636,0.830,0.114,0.180
hold15045,added,sky130_fd_sc_hd__clkbuf_2,874.46,816.0,hold12825/X,1,0.062,0.069,9.389,9.220,0.595,0.748,0.114,0.170
hold15046,added,sky130_fd_sc_hd__clkbuf_2,984.86,761.6,hold12827/X,1,0.062,0.071,9.386,9.218,0.597,0.749,0.115,0.170
hold15047,added,sky130_fd_sc_hd__clkbuf_2,1604.02,1218.56,u_resampler.u_divider.tag[3][38]$_DFFE_PP_/Q,1,0.210,0.213,9.239,9.117,0.578,0.736,0.116,0.174
hold15048,added,sky130_fd_sc_hd__clkbuf_2,1569.98,1419.84,u_resampler.u_divider.tag[5][10]$_DFFE_PP_/Q,1,0.192,0.196,9.201,9.133,0.563,0.722,0.116,0.175
hold15049,added,sky130_fd_sc_hd__clkbuf_2,1774.68,971.04,u_resampler.u_arc_divider.g_stage[2].remainder[4]$_DFF_P_/Q,1,0.262,0.270,1.605,1.596,0.558,0.729,0.118,0.181
hold15050,added,sky130_fd_sc_hd__clkbuf_2,1013.38,761.6,hold12824/X,1,0.063,0.081,9.383,9.203,0.601,0.764,0.118,0.178
hold15051,added,sky130_fd_sc_hd__clkbuf_2,1989.5,1349.12,u_resampler.u_angle_cordic.tag[5][7]$_DFFE_PP_/Q,1,0.182,0.184,9.002,9.002,0.573,0.730,0.119,0.175
hold15052,added,sky130_fd_sc_hd__clkbuf_2,1035.0,764.32,hold12823/X,1,0.061,0.074,9.391,9.216,0.594,0.752,0.115,0.174
hold15053,added,sky130_fd_sc_hd__clkbuf_2,2584.28,1058.08,u_gn_refiner.reserved[1]$_DFF_PP0_/Q,1,0.209,0.220,7.670,7.659,0.654,0.833,0.121,0.182
hold15054,added,sky130_fd_sc_hd__clkbuf_2,1592.06,1278.4,u_resampler.u_divider.tag[3][9]$_DFFE_PP_/Q,1,0.190,0.201,9.250,9.120,0.570,0.734,0.121,0.183
hold15055,added,sky130_fd_sc_hd__clkbuf_2,2656.96,1025.44,u_gn_refiner.fifo_read_ptr[0]$_DFFE_PP0P_/Q,1,0.261,0.276,3.598,3.585,0.676,0.873,0.122,0.189
hold15056,added,sky130_fd_sc_hd__clkbuf_2,1593.9,1414.4,u_resampler.u_divider.tag[5][30]$_DFFE_PP_/Q,1,0.210,0.223,2.545,2.536,0.576,0.741,0.123,0.185
hold15057,added,sky130_fd_sc_hd__clkbuf_2,1518.92,1433.44,u_resampler.u_divider.length[4][17]$_DFFE_PP_/Q,1,0.208,0.205,6.338,6.340,0.577,0.732,0.123,0.179
hold15058,added,sky130_fd_sc_hd__clkbuf_2,1959.6,1354.56,u_resampler.scaled_angle[1]$_DFF_P_/Q,1,0.202,0.203,9.238,9.116,0.590,0.656,0.124,0.147
hold15059,added,sky130_fd_sc_hd__clkbuf_2,1702.92,1006.4,hold12792/X,1,0.062,0.078,9.241,9.066,0.619,0.777,0.124,0.182
hold15060,added,sky130_fd_sc_hd__clkbuf_2,2844.18,1082.56,u_wear_tx.skid_data[15]$_DFFE_PP_/Q,1,0.266,0.280,8.186,8.175,0.659,0.830,0.125,0.188
hold15061,added,sky130_fd_sc_hd__clkbuf_2,511.98,699.04,hold12764/X,1,0.068,0.097,1.844,1.647,0.543,0.722,0.096,0.160
hold15062,added,sky130_fd_sc_hd__clkbuf_2,1694.18,992.8,hold12795/X,1,0.063,0.089,9.221,9.030,0.637,0.810,0.126,0.190
hold15063,added,sky130_fd_sc_hd__clkbuf_2,1609.08,1379.04,u_resampler.hold_delta[12]$_DFFE_PP_/Q,1,0.235,0.248,2.691,2.676,0.583,0.751,0.127,0.190
hold15064,added,sky130_fd_sc_hd__clkbuf_2,2500.56,1286.56,u_dist_even.p0_rdata[1]$_DFFE_PP_/Q,1,0.209,0.228,0.839,0.826,0.593,0.762,0.127,0.191
hold15065,added,sky130_fd_sc_hd__clkbuf_2,1591.6,1289.28,u_resampler.u_divider.tag[4][47]$_DFFE_PP_/Q,1,0.209,0.235,9.170,9.093,0.583,0.758,0.127,0.194
hold15066,added,sky130_fd_sc_hd__clkbuf_2,1932.0,1221.28,u_resampler.scaled_product[17]$_DFF_P_/Q,1,0.200,0.206,2.645,2.638,0.604,0.764,0.128,0.187
hold15067,added,sky130_fd_sc_hd__clkbuf_2,2568.64,957.44,u_gn_refiner.off_grid_flag$_DFFE_PP0P_/Q,1,0.237,0.246,7.847,7.840,0.693,0.872,0.128,0.189
hold15068,added,sky130_fd_sc_hd__clkbuf_2,1699.7,995.52,hold12805/X,1,0.063,0.070,9.215,9.045,0.643,0.796,0.129,0.184
hold15069,added,sky130_fd_sc_hd__clkbuf_2,2566.34,932.96,u_gn_refiner.launch_timer[2]$_DFFE_PP0P_/Q,1,0.224,0.236,7.359,7.349,0.680,0.863,0.129,0.191
hold15070,added,sky130_fd_sc_hd__clkbuf_2,2687.78,949.28,hold12759/X,1,0.062,0.069,8.994,8.825,0.712,0.867,0.130,0.185
hold15071,added,sky130_fd_sc_hd__clkbuf_2,3174.0,1036.32,u_wear_tx.wear_data[6]$_DFFE_PP_/Q,1,0.283,0.303,4.162,4.142,0.658,0.680,0.131,0.198
hold15072,added,sky130_fd_sc_hd__clkbuf_2,2697.44,946.56,hold12777/X,1,0.061,0.082,9.006,8.826,0.699,0.869,0.131,0.191
hold15073,added,sky130_fd_sc_hd__clkbuf_2,603.98,650.08,input8026/X,1,0.515,0.507,2.094,1.742,0.319,0.636,0.036,0.152
hold15074,added,sky130_fd_sc_hd__clkbuf_2,877.22,805.12,u_cal_mapper.column_start[0][7]$_DFF_P_/Q,1,0.104,0.118,9.400,9.329,0.491,0.570,0.087,0.113
hold15075,added,sky130_fd_sc_hd__clkbuf_2,835.36,807.84,u_cal_mapper.lower_start[0][9]$_DFF_P_/Q,1,0.108,0.111,9.524,9.382,0.542,0.690,0.091,0.147
hold15076,added,sky130_fd_sc_hd__clkbuf_2,882.28,802.4,u_cal_mapper.column_start[0][8]$_DFF_P_/Q,1,0.118,0.131,9.492,9.316,0.502,0.662,0.092,0.154
hold15077,added,sky130_fd_sc_hd__clkbuf_2,562.58,851.36,u_cal_mapper.lower_low[1][11]$_DFF_P_/Q,1,0.168,0.164,1.839,1.842,0.602,0.757,0.093,0.150
hold15078,added,sky130_fd_sc_hd__clkbuf_2,1503.28,911.2,u_resampler.u_arc_divider.g_stage[1].tag[39]$_DFF_P_/Q,1,0.111,0.125,9.367,9.292,0.609,0.692,0.094,0.120
hold15079,added,sky130_fd_sc_hd__clkbuf_2,595.24,851.36,u_cal_mapper.lower_low[1][12]$_DFF_P_/Q,1,0.184,0.191,2.495,2.487,0.583,0.745,0.096,0.156
hold15080,added,sky130_fd_sc_hd__clkbuf_2,2358.88,1362.72,u_corr_search.candidate_curvature[4]$_DFFE_PP_/Q,1,0.142,0.155,3.014,2.997,0.618,0.783,0.102,0.152
hold15081,added,sky130_fd_sc_hd__clkbuf_2,551.54,851.36,u_cal_mapper.lower_low[1][10]$_DFF_P_/Q,1,0.196,0.198,1.780,1.777,0.619,0.775,0.102,0.159
hold15082,added,sky130_fd_sc_hd__clkbuf_2,559.36,862.24,u_cal_mapper.lower_low[1][9]$_DFF_P_/Q,1,0.207,0.213,1.961,1.957,0.596,0.760,0.104,0.164
hold15083,added,sky130_fd_sc_hd__clkbuf_2,1664.74,122.4,input7991/X,1,0.311,0.332,18.774,18.579,0.312,0.486,0.048,0.118
ANTENNA_3063,added,sky130_fd_sc_hd__diode_2,1579.64,489.6,rebuffer6750/Y,0,0.705,0.196,8.262,8.014,1.664,1.864,0.597,0.653
ANTENNA_3064,added,sky130_fd_sc_hd__diode_2,1579.64,492.32,rebuffer6750/Y,0,0.705,0.196,8.262,8.014,1.664,1.864,0.597,0.653
ANTENNA_3065,added,sky130_fd_sc_hd__diode_2,1579.64,285.6,rebuffer6750/Y,0,0.705,0.196,8.262,8.014,1.664,1.864,0.597,0.653
ANTENNA_3066,added,sky130_fd_sc_hd__diode_2,1576.42,206.72,rebuffer6750/Y,0,0.705,0.196,8.262,8.014,1.664,1.864,0.597,0.653
ANTENNA_3067,added,sky130_fd_sc_hd__diode_2,1185.88,100.64,rebuffer6750/Y,0,0.705,0.196,8.262,8.014,1.664,1.864,0.597,0.653
ANTENNA_3068,added,sky130_fd_sc_hd__diode_2,1185.88,103.36,rebuffer6750/Y,0,0.705,0.196,8.262,8.014,1.664,1.864,0.597,0.653
ANTENNA_3069,added,sky130_fd_sc_hd__diode_2,1044.2,100.64,rebuffer6750/Y,0,0.705,0.196,8.262,8.014,1.664,1.864,0.597,0.653
ANTENNA_3070,added,sky130_fd_sc_hd__diode_2,1044.2,103.36,rebuffer6750/Y,0,0.705,0.196,8.262,8.014,1.664,1.864,0.597,0.653
ANTENNA_3071,added,sky130_fd_sc_hd__diode_2,1044.2,106.08,rebuffer6750/Y,0,0.705,0.196,8.262,8.014,1.664,1.864,0.597,0.653
ANTENNA_3072,added,sky130_fd_sc_hd__diode_2,1047.88,100.64,rebuffer6750/Y,0,0.705,0.196,8.262,8.014,1.664,1.864,0.597,0.653
ANTENNA_3073,added,sky130_fd_sc_hd__diode_2,2375.44,209.44,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3074,added,sky130_fd_sc_hd__diode_2,2376.36,212.16,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3075,added,sky130_fd_sc_hd__diode_2,2376.36,209.44,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3076,added,sky130_fd_sc_hd__diode_2,2377.28,212.16,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3077,added,sky130_fd_sc_hd__diode_2,2377.28,209.44,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3078,added,sky130_fd_sc_hd__diode_2,2375.44,214.88,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3079,added,sky130_fd_sc_hd__diode_2,2378.2,212.16,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3080,added,sky130_fd_sc_hd__diode_2,2375.44,206.72,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3081,added,sky130_fd_sc_hd__diode_2,2378.2,209.44,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3082,added,sky130_fd_sc_hd__diode_2,2376.36,214.88,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3083,added,sky130_fd_sc_hd__diode_2,2379.12,212.16,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3084,added,sky130_fd_sc_hd__diode_2,2376.36,206.72,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3085,added,sky130_fd_sc_hd__diode_2,2379.12,209.44,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3086,added,sky130_fd_sc_hd__diode_2,2377.28,214.88,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3087,added,sky130_fd_sc_hd__diode_2,2380.04,212.16,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3088,added,sky130_fd_sc_hd__diode_2,2377.28,206.72,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3089,added,sky130_fd_sc_hd__diode_2,2380.04,209.44,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3090,added,sky130_fd_sc_hd__diode_2,2375.44,217.6,rebuffer9920/X,0,0.724,0.250,8.234,7.834,1.523,1.858,0.509,0.611
ANTENNA_3091,added,sky130_fd_sc_hd__diode_2,1681.3,263.84,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3092,added,sky130_fd_sc_hd__diode_2,1680.38,263.84,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3093,added,sky130_fd_sc_hd__diode_2,1679.46,263.84,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3094,added,sky130_fd_sc_hd__diode_2,1681.3,266.56,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3095,added,sky130_fd_sc_hd__diode_2,1681.3,261.12,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3096,added,sky130_fd_sc_hd__diode_2,1678.54,263.84,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3097,added,sky130_fd_sc_hd__diode_2,1680.38,261.12,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3098,added,sky130_fd_sc_hd__diode_2,1677.62,263.84,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3099,added,sky130_fd_sc_hd__diode_2,1679.46,261.12,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3100,added,sky130_fd_sc_hd__diode_2,1676.7,263.84,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3101,added,sky130_fd_sc_hd__diode_2,1679.0,266.56,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3102,added,sky130_fd_sc_hd__diode_2,1681.3,269.28,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3103,added,sky130_fd_sc_hd__diode_2,1678.54,261.12,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3104,added,sky130_fd_sc_hd__diode_2,1678.08,266.56,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3105,added,sky130_fd_sc_hd__diode_2,1677.62,261.12,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3106,added,sky130_fd_sc_hd__diode_2,1677.16,266.56,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3107,added,sky130_fd_sc_hd__diode_2,1679.46,269.28,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3108,added,sky130_fd_sc_hd__diode_2,1676.7,261.12,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3109,added,sky130_fd_sc_hd__diode_2,1676.24,266.56,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3110,added,sky130_fd_sc_hd__diode_2,1679.0,258.4,_072052_/X,0,0.776,0.288,6.901,6.480,2.087,2.440,0.660,0.766
ANTENNA_3111,added,sky130_fd_sc_hd__diode_2,870.32,277.44,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3112,added,sky130_fd_sc_hd__diode_2,869.4,277.44,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3113,added,sky130_fd_sc_hd__diode_2,870.32,280.16,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3114,added,sky130_fd_sc_hd__diode_2,868.48,277.44,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3115,added,sky130_fd_sc_hd__diode_2,869.4,280.16,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3116,added,sky130_fd_sc_hd__diode_2,870.32,274.72,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3117,added,sky130_fd_sc_hd__diode_2,867.56,277.44,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3118,added,sky130_fd_sc_hd__diode_2,868.48,280.16,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3119,added,sky130_fd_sc_hd__diode_2,869.4,274.72,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3120,added,sky130_fd_sc_hd__diode_2,866.64,277.44,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3121,added,sky130_fd_sc_hd__diode_2,867.56,280.16,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3122,added,sky130_fd_sc_hd__diode_2,868.48,274.72,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3123,added,sky130_fd_sc_hd__diode_2,865.72,277.44,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3124,added,sky130_fd_sc_hd__diode_2,869.4,282.88,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3125,added,sky130_fd_sc_hd__diode_2,866.64,280.16,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3126,added,sky130_fd_sc_hd__diode_2,870.32,272.0,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3127,added,sky130_fd_sc_hd__diode_2,867.56,274.72,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3128,added,sky130_fd_sc_hd__diode_2,868.48,282.88,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
ANTENNA_3129,added,sky130_fd_sc_hd__diode_2,865.72,280.16,rebuffer2235/Y,0,0.694,0.287,7.118,6.686,2.668,3.011,0.919,1.019
