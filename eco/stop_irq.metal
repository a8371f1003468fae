# Release 1.4 (ECO 2): IRQ_STATUS and IRQ_ENABLE bit 3 in the metal layers of the 1.3 layout.
# The gates follow the synthesis of the patched RTL (u_tables.stop_status, stop_enable,
# stopped_prev, u_sync_stopped, and the irq port term), mapped onto the spare kinds. Nets of the
# 1.3 decode that lie on its slowest paths are not tapped: the write strobes are rebuilt from
# _03872_, which is low on a decoded write and has 3 ns to spare.
# spare INSTANCE GROUP KIND FUNCTION
# connect INSTANCE PIN FROM_NET TO_NET (FROM_NET "-" for an open output; only an open output may
# start a net that the 1.3 layout lacks)

# SYNCHRONIZER AND EDGE
# net10607 is the core domain's leaf of the chip reset
spare spare_44_dfr_0 44 dfr u_tables.u_sync_stopped.meta_q
spare spare_37_dfr_0 37 dfr u_tables.u_sync_stopped.sync_q
spare spare_24_dfr_0 24 dfr u_tables.stopped_prev
spare spare_24_inv_0 24 inv stopped_prev_n
spare spare_24_nand2_0 24 nand2 stop_begin_n
connect spare_44_dfr_0 D spare_44_low u_stop.stopped
connect spare_44_dfr_0 RESET_B spare_44_high net10607
connect spare_37_dfr_0 D spare_37_low spare_44_dfr_q
connect spare_37_dfr_0 RESET_B spare_37_high net10607
connect spare_24_dfr_0 D spare_24_low spare_37_dfr_q
connect spare_24_dfr_0 RESET_B spare_24_high net10607
connect spare_24_inv_0 A spare_24_low spare_24_dfr_q
connect spare_24_inv_0 Y - stopped_prev_n
connect spare_24_nand2_0 A spare_24_high spare_37_dfr_q
connect spare_24_nand2_0 B spare_24_high stopped_prev_n
connect spare_24_nand2_0 Y - stop_begin_n

# WRITE DATA BIT 3
# The request register's output is too weak for loads 300 um away
spare spare_12_buf_0 12 buf stop_write_data
connect spare_12_buf_0 A spare_12_high u_tables.req_wdata[3]
connect spare_12_buf_0 X - stop_write_data

# SELECTS
# _27244_ selects 0x10C outside the table state and net3346 is the compare with 0x110. Each is
# taken once, by the nearest spare that can repeat it, since both drivers are weak for the distance.
spare spare_23_buf_0 23 buf status_select
spare spare_23_inv_0 23 inv status_select_n
spare spare_12_inv_1 12 inv enable_select_n
connect spare_23_buf_0 A spare_23_high _27244_
connect spare_23_buf_0 X - status_select
connect spare_23_inv_0 A spare_23_low status_select
connect spare_23_inv_0 Y - status_select_n
connect spare_12_inv_1 A spare_12_low net3346
connect spare_12_inv_1 Y - enable_select_n

# IRQ_STATUS BIT 3
# net10768 is a leaf of the core domain reset
spare spare_23_dfr_0 23 dfr u_tables.stop_status
spare spare_23_nor2_0 23 nor2 status_write
spare spare_23_nand2_0 23 nand2 stop_clear_n
spare spare_23_nand2_1 23 nand2 stop_hold_n
spare spare_24_nand2_1 24 nand2 stop_status_next
spare spare_24_buf_0 24 buf stop_status
connect spare_23_nor2_0 A spare_23_low _03872_
connect spare_23_nor2_0 B spare_23_low status_select_n
connect spare_23_nor2_0 Y - status_write
connect spare_23_nand2_0 A spare_23_high status_write
connect spare_23_nand2_0 B spare_23_high stop_write_data
connect spare_23_nand2_0 Y - stop_clear_n
connect spare_23_nand2_1 A spare_23_high spare_23_dfr_q
connect spare_23_nand2_1 B spare_23_high stop_clear_n
connect spare_23_nand2_1 Y - stop_hold_n
connect spare_24_nand2_1 A spare_24_high stop_begin_n
connect spare_24_nand2_1 B spare_24_high stop_hold_n
connect spare_24_nand2_1 Y - stop_status_next
connect spare_23_dfr_0 D spare_23_low stop_status_next
connect spare_23_dfr_0 RESET_B spare_23_high net10768
# The register's own output keeps its local loads; a buffer takes the read and the port term
connect spare_24_buf_0 A spare_24_high spare_23_dfr_q
connect spare_24_buf_0 X - stop_status

# IRQ_ENABLE BIT 3
# net10766 is a leaf of the core domain reset
spare spare_11_dfr_0 11 dfr u_tables.stop_enable
spare spare_11_buf_0 11 buf stop_enable
spare spare_23_nor2_1 23 nor2 enable_write
spare spare_23_mux2_0 23 mux2 stop_enable_next
connect spare_11_buf_0 A spare_11_high spare_11_dfr_q
connect spare_11_buf_0 X - stop_enable
connect spare_23_nor2_1 A spare_23_low _03872_
connect spare_23_nor2_1 B spare_23_low enable_select_n
connect spare_23_nor2_1 Y - enable_write
connect spare_23_mux2_0 A0 spare_23_low stop_enable
connect spare_23_mux2_0 A1 spare_23_low stop_write_data
connect spare_23_mux2_0 S spare_23_low enable_write
connect spare_23_mux2_0 X - stop_enable_next
connect spare_11_dfr_0 D spare_11_low stop_enable_next
connect spare_11_dfr_0 RESET_B spare_11_high net10766

# READ DATA BIT 3
# _08198_ is the table state, and _27311_ bit 3 of the 1.3 answer data
spare spare_12_nand2_0 12 nand2 stop_read_status_n
spare spare_12_nand2_1 12 nand2 stop_read_enable_n
spare spare_12_oai21_0 12 oai21 stop_read
spare spare_12_nor2_0 12 nor2 answer_data3_n
spare spare_12_inv_0 12 inv answer_data3
connect spare_12_nand2_0 A spare_12_high status_select
connect spare_12_nand2_0 B spare_12_high stop_status
connect spare_12_nand2_0 Y - stop_read_status_n
connect spare_12_nand2_1 A spare_12_high net3346
connect spare_12_nand2_1 B spare_12_high stop_enable
connect spare_12_nand2_1 Y - stop_read_enable_n
connect spare_12_oai21_0 A1 spare_12_low stop_read_enable_n
connect spare_12_oai21_0 A2 spare_12_low _08198_
connect spare_12_oai21_0 B1 spare_12_low stop_read_status_n
connect spare_12_oai21_0 Y - stop_read
connect spare_12_nor2_0 A spare_12_low _27311_
connect spare_12_nor2_0 B spare_12_low stop_read
connect spare_12_nor2_0 Y - answer_data3_n
connect spare_12_inv_0 A spare_12_low answer_data3_n
connect spare_12_inv_0 Y - answer_data3
connect _54913_ A2 _27311_ answer_data3

# IRQ PORT
# The OR goes in beside the port buffer at the die edge, fed from the irq register's buffer
# (net5648), which also drives the next scan input, so that the chain stays as it was and the
# register's path to the port keeps one long wire
spare spare_0_aoi21_0 0 aoi21 irq_n
spare spare_0_inv_0 0 inv irq_out
connect spare_0_aoi21_0 A1 spare_0_high stop_status
connect spare_0_aoi21_0 A2 spare_0_high stop_enable
connect spare_0_aoi21_0 B1 spare_0_high net5648
connect spare_0_aoi21_0 Y - irq_n
connect spare_0_inv_0 A spare_0_low irq_n
connect spare_0_inv_0 Y - irq_out
connect output3530 A net5648 irq_out
