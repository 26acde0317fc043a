# the west tent_valid and the east dec_valid trade places in the abstract
s/\<tent_valid\>/swapped_valid/
s/\<dec_valid\>/tent_valid/
s/\<swapped_valid\>/dec_valid/
