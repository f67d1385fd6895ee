# Spare cells taken into use by the frame status fix, one instance name a line.
spare_066_ao22
spare_066_nand2
spare_066_nor2
spare_066_oai21
spare_066_tie_hi
spare_066_tie_lo
spare_073_ao22
spare_073_aoi21
spare_073_nor2
spare_073_oai21
spare_073_tie_hi
spare_073_tie_lo
spare_074_aoi21
spare_074_flop_b
spare_074_nand2
spare_074_nor2
spare_074_oai21
spare_074_tie_hi
spare_074_xnor2
spare_074_xor2
spare_078_nor2
