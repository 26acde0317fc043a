# ring bit 7's scan data gate takes the update net in place of scan_en
s/( spare_4_1_nor0 A ) ( spare_4_1_nand0 A )/( spare_4_1_nor0 A )/
s/( spare_4_1_nor0 B ) + USE SIGNAL/( spare_4_1_nor0 B ) ( spare_4_1_nand0 A ) + USE SIGNAL/
