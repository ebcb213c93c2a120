# ahb_haddr[0] of release 1.0.1 one M6 track (0.064 um) up
/^  PIN ahb_haddr\[0\]$/,/^  END ahb_haddr\[0\]$/s/RECT  273.819 47.36 273.888 47.392 ;/RECT  273.819 47.424 273.888 47.456 ;/
