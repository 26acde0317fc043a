# the traceback gate's test enable takes the update net in place of scan_en
s/^\( *\)( spare_5_1_inv0 A ) + USE SIGNAL/\1+ USE SIGNAL/
s/( spare_4_1_nor0 B ) + USE SIGNAL/( spare_4_1_nor0 B ) ( spare_5_1_inv0 A ) + USE SIGNAL/
