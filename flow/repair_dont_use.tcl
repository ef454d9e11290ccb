# CELL BARS FOR THE REPAIR AFTER PLACEMENT
# The stock step sets none, so without this the repair takes barred cells and SLVT flip-flops.
set_dont_use $::env(DONT_USE_CELLS)
