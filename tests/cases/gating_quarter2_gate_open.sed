s/\.enable((stream & quarter_active) | update | pkt_init),/.enable((stream \& quarter_active) | update | pkt_init | (q == 2)),/
