s/^\(  assign unit_enable = \)chip_valid$/\11'b1/
