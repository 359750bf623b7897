spare_11_13_andor
spare_11_13_buf
spare_11_13_flop
spare_11_13_inv0
spare_13_13_andor
spare_13_13_flop
spare_13_13_inv0
spare_13_13_inv1
spare_13_13_mux
spare_13_13_nand0
spare_14_12_buf
spare_14_14_buf
spare_14_16_buf
spare_14_16_flop
spare_14_16_inv0
spare_14_16_inv1
spare_14_16_mux
spare_14_18_andor
spare_14_18_buf
spare_14_18_flop
spare_14_18_inv0
spare_14_18_inv1
spare_14_18_mux
spare_14_18_nand0
spare_14_18_nor0
spare_16_12_andor
spare_16_12_buf
spare_16_12_flop
spare_16_12_inv0
spare_16_12_inv1
spare_16_12_mux
spare_16_12_nand0
spare_16_14_buf
spare_16_14_inv0
spare_16_14_inv1
spare_16_16_andor
spare_16_16_buf
spare_16_16_inv0
spare_16_16_inv1
spare_16_16_mux
spare_16_18_andor
spare_16_18_buf
spare_16_18_flop
spare_16_18_inv0
spare_16_18_inv1
spare_16_18_mux
spare_16_18_tie
spare_17_13_buf
spare_17_13_inv0
spare_17_13_inv1
spare_18_12_andor
spare_18_12_flop
spare_18_12_inv0
spare_18_12_inv1
spare_18_12_mux
spare_18_12_nand0
spare_19_13_buf
spare_19_13_inv0
spare_19_13_inv1
spare_20_10_buf
spare_20_12_buf
spare_20_12_inv0
spare_20_12_inv1
spare_22_10_buf
spare_22_10_inv0
spare_22_10_inv1
spare_22_12_buf
spare_22_8_buf
spare_22_8_inv0
spare_22_8_inv1
spare_24_10_buf
spare_24_10_inv0
spare_24_8_andor
spare_24_8_buf
spare_24_8_flop
spare_24_8_mux
