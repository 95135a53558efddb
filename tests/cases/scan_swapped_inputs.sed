# Swap the scan inputs of chains 0 and 1, which are of equal length
s/(scan_in\[0\])/(scan_in_swapped)/
s/(scan_in\[1\])/(scan_in[0])/
s/(scan_in_swapped)/(scan_in[1])/
