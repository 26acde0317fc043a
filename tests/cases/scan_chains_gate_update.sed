# ring bit 7's scan data gate takes the update net in place of scan_en
/ spare_4_1_nand0 (/,/;/s/\.A(net39592)/.A(_004437_)/
