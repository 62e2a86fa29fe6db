# Spare-cell patch of the metal revision

# Spare cells used, with their function and the nets on their pins
# A pin that is not listed stays on its group's tie net. Every new net starts
# with meco_. The other nets are named as the grade's routed database names
# them. The count-full logic stands in group spare_8_22, west of the counters
# and beside their event inputs. Each counter's bit 15 runs to one group only:
# a buffer there carries it on where another group blocks that counter's event.
set metal_cells {
    spare_8_22_nor0 {no count full among DROPPED and ORDER_ERR}
        {A u_regs.dropped[15] B u_regs.order_err[15] Y meco_full_low_n}
    spare_8_22_nor1 {no count full among INCOMPLETE and OVERRUN}
        {A u_regs.incomplete[15] B meco_overrun_full Y meco_full_high_n}
    spare_8_22_nand0 {count full among four counters}
        {A meco_full_low_n B meco_full_high_n Y meco_full_four}
    spare_8_22_oai0 {no STATUS read with count full}
        {A1 meco_full_four A2 u_regs.ring_err[15] B1 _030939_ Y meco_status_full_n}
    spare_8_22_inv1 {read value of data bit 4 inverted}
        {A _039419_ Y meco_read_bit4_n}
    spare_8_22_nand1 {read value of data bit 4 with count full}
        {A meco_read_bit4_n B meco_status_full_n Y meco_read_bit4}
    spare_8_22_mux0 {ORDER_ERR event blocked by bit 15}
        {A0 net2139 S u_regs.order_err[15] X meco_order_err_event}
    spare_8_22_or0 {INCOMPLETE event, active low, blocked by bit 15}
        {A net2972 B u_regs.incomplete[15] X meco_incomplete_event_n}
    spare_8_22_and0 {read value of data bit 1, set for ID}
        {A net6905 B _030933_ X meco_read_bit1}
    spare_8_22_buf0 {RING_ERR bit 15 to group spare_6_22}
        {A u_regs.ring_err[15] X meco_ring_err_full}
    spare_8_22_buf1 {DROPPED bit 15 to group spare_10_22}
        {A u_regs.dropped[15] X meco_dropped_full}
    spare_8_24_buf1 {OVERRUN bit 15 to groups spare_8_22 and spare_10_22}
        {A u_regs.overrun[15] X meco_overrun_full}
    spare_10_22_mux0 {DROPPED event blocked by bit 15}
        {A0 u_buffer_ctrl.dropped S meco_dropped_full X meco_dropped_event}
    spare_10_22_or0 {OVERRUN event, active low, blocked by bit 15}
        {A net4949 B meco_overrun_full X meco_overrun_event_n}
    spare_6_22_mux0 {RING_ERR event blocked by bit 15, on its ring-reset term}
        {A0 net2021 S meco_ring_err_full X meco_ring_err_open}
}

# Pins moved onto other nets, as instance and pin
# Bit 0 of ID falls to 0 when the ID term of its read value is tied off, with
# group spare_8_22's tie cell, and no spare cell is needed.
set metal_loads {
    meco_order_err_event {_061751_ A _061752_ A1}
    meco_overrun_event_n {rebuffer4950 A}
    meco_incomplete_event_n {_060214_ A _060215_ B}
    meco_dropped_event {_061739_ A _061740_ A1}
    meco_ring_err_open {_072555_ A}
    meco_read_bit4 {_097645_ A2}
    meco_read_bit1 {_089226_ A2}
    spare_8_22_high {_083368_ C}
}
