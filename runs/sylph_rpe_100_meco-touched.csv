# Nets and spare cells touched by the metal revision, written by eco/metal_touched.py from make
# metal-touched. Figures are the worst over each net's pins or each cell's used pins, in the
# grade's functional constraints with the layout's additions, at ss_100C_1v60 (max RC) and
# ff_n40C_1v95 (min RC): before on the grade's routed layout, after on the metal revision's.
# A dash stands for a net that did not exist before, or a pin with no timed path (a tied input).
kind,name,transition_ss_before_ns,transition_ss_after_ns,setup_ss_before_ns,setup_ss_after_ns,hold_ss_before_ns,hold_ss_after_ns,hold_ff_before_ns,hold_ff_after_ns
net,_030933_,0.269,0.699,3.944,3.378,2.192,2.617,0.614,0.73
net,_030939_,0.294,0.559,4.016,3.235,2.622,2.787,0.744,0.81
net,_039419_,0.102,0.474,2.884,1.853,2.072,2.831,0.555,0.794
net,meco_dropped_event,-,0.442,-,1.188,-,1.797,-,0.504
net,meco_dropped_full,-,0.124,-,1.188,-,2.467,-,0.708
net,meco_full_four,-,0.106,-,5.037,-,2.595,-,0.731
net,meco_full_high_n,-,0.203,-,5.037,-,2.766,-,0.786
net,meco_full_low_n,-,0.196,-,5.117,-,2.595,-,0.731
net,meco_incomplete_event_n,-,0.392,-,1.143,-,1.819,-,0.516
net,meco_order_err_event,-,0.199,-,1.926,-,1.94,-,0.545
net,meco_overrun_event_n,-,0.551,-,1.135,-,2.366,-,0.692
net,meco_overrun_full,-,0.229,-,1.774,-,2.366,-,0.71
net,meco_read_bit1,-,0.522,-,2.616,-,1.989,-,0.551
net,meco_read_bit4,-,0.386,-,1.853,-,2.464,-,0.656
net,meco_read_bit4_n,-,0.104,-,1.853,-,2.831,-,0.794
net,meco_ring_err_full,-,0.268,-,1.781,-,2.811,-,0.772
net,meco_ring_err_open,-,0.34,-,1.781,-,2.386,-,0.689
net,meco_status_full_n,-,0.226,-,3.459,-,2.464,-,0.656
net,net2021,0.307,0.375,2.771,2.096,1.44,1.498,0.413,0.432
net,net2139,0.288,0.318,2.376,1.926,1.577,1.967,0.48,0.608
net,net2972,0.279,0.311,2.05,1.143,1.209,1.819,0.317,0.516
net,net4949,0.356,0.279,2.049,1.135,1.782,2.373,0.501,0.692
net,net6905,0.291,0.178,3.254,2.616,1.483,1.989,0.406,0.551
net,spare_10_22_low,0.004,0.006,-,-,-,-,-,-
net,spare_6_22_low,0.002,0.003,-,-,-,-,-,-
net,spare_8_22_high,0.0,0.007,-,-,-,-,-,-
net,spare_8_22_low,0.003,0.002,-,-,-,-,-,-
net,spare_8_24_low,0.005,0.005,-,-,-,-,-,-
net,u_buffer_ctrl.dropped,0.203,0.314,2.771,1.906,1.058,1.18,0.277,0.319
net,u_regs.dropped[15],0.254,0.77,6.261,1.188,1.105,1.582,0.293,0.452
net,u_regs.incomplete[15],0.217,0.804,5.767,2.182,1.084,1.616,0.293,0.457
net,u_regs.order_err[15],0.213,0.6,6.577,2.588,1.079,1.45,0.29,0.403
net,u_regs.overrun[15],0.177,0.447,6.445,1.774,1.033,1.304,0.277,0.362
net,u_regs.ring_err[15],0.191,0.605,6.245,1.781,1.064,1.455,0.286,0.423
cell,spare_8_22_nor0,0.002,0.77,-,5.117,-,2.595,-,0.731
cell,spare_8_22_nor1,0.002,0.804,-,5.037,-,2.766,-,0.786
cell,spare_8_22_nand0,0.002,0.203,-,5.037,-,2.595,-,0.731
cell,spare_8_22_oai0,0.002,0.605,-,3.459,-,2.464,-,0.656
cell,spare_8_22_inv1,0.002,0.474,-,1.853,-,2.831,-,0.794
cell,spare_8_22_nand1,0.002,0.386,-,1.853,-,2.464,-,0.656
cell,spare_8_22_mux0,0.003,0.6,-,1.926,-,1.94,-,0.545
cell,spare_8_22_or0,0.002,0.804,-,1.143,-,1.819,-,0.516
cell,spare_8_22_and0,0.003,0.699,-,2.616,-,1.989,-,0.551
cell,spare_8_22_buf0,0.003,0.605,-,1.781,-,2.811,-,0.772
cell,spare_8_22_buf1,0.003,0.77,-,1.188,-,2.467,-,0.708
cell,spare_8_24_buf1,0.004,0.447,-,1.774,-,2.366,-,0.71
cell,spare_10_22_mux0,0.003,0.441,-,1.188,-,1.797,-,0.504
cell,spare_10_22_or0,0.003,0.551,-,1.135,-,2.366,-,0.692
cell,spare_6_22_mux0,0.002,0.375,-,1.781,-,2.386,-,0.689
