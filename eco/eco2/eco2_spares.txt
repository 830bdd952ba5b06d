# Spare cells that ECO 2 puts to use, all of group g23
spare_g23_sdfh_0
spare_g23_inv_0
spare_g23_nand2_0
spare_g23_xor2_0
spare_g23_nor2_0
spare_g23_aoi21_0
spare_g23_ao22_0
