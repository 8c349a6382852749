# spare_c05_nand2 of the lane put 20 um from the west edge of the core
s/^\( *- spare_c05_nand2 sg13g2_nand2_1 + FIXED ( \)[0-9]* /\121920 /
