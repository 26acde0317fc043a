/gen_lane\\\[0\\\]\.u_lane\.u_tail_ram\.u_low /s/ FS ;$/ N ;/
