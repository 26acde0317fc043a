s/ ( spare_0_0_flop0 SCD )//
s/( u_chip_input\.packet_amp\\\[0\\\]\$[^ ]* Q )/& ( spare_0_0_flop0 SCD )/
