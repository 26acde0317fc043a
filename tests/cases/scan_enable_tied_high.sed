# ring bit 7's scan enable gate takes its group's tie-high for the update, so the enable is 1 in every mode
s/ ( spare_4_1_nor0 B ) + USE SIGNAL/ + USE SIGNAL/
s/( spare_4_1_tiehi0 L_HI )/& ( spare_4_1_nor0 B )/
