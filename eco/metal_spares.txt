# Spares that the ICMP punt uses, as eco/metal.tcl chose them
spare_c11_inv_0
spare_c11_nand2_0
spare_c11_nor2_0
spare_c13_and2_0
spare_c13_inv_0
spare_c13_nand2_0
spare_c13_nand2_1
spare_c21_nand2_1
spare_c23_inv_1
spare_c23_nand2_1
spare_c23_nor2_1
