# Layout fixes of this block

# Cells that the fix stage mirrors
# The router reached SET_B of this spare flop with an mcon beside the cell's own, which the
# kit's deck read as one contact over 0.17 um (ct.1_b, run 46).
set ECO_FIX_MIRRORED_CELLS {spare_east_55_dffr1_0}
