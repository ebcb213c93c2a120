# ------------------------------------------------------------------
# layout_cell_in_keepout.sed: the first placed standard cell moved into
# the keep-out at the southwest corner
# ------------------------------------------------------------------

0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 10000 10800 )/
