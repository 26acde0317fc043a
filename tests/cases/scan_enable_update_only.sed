# ring bit 7's scan enable gate loses scan_en, both inputs on the update net
s/( spare_4_1_nor0 A ) ( spare_4_1_nand0 A )/( spare_4_1_nand0 A )/
s/( spare_4_1_nor0 B ) + USE SIGNAL/( spare_4_1_nor0 B ) ( spare_4_1_nor0 A ) + USE SIGNAL/
