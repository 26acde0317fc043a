s/^\(  assign unit_enable = \)sym_start$/\11'b1/
