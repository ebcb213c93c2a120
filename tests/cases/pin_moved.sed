# ahb_haddr[0] one M6 track (0.064 um) up
/^    - ahb_haddr\[0\] + NET/,/PLACED/s/+ PLACED ( 273853 47376 ) N ;/+ PLACED ( 273853 47440 ) N ;/
