s/(scan_in\[5\])/(scan_in[6])/
