# ==============================================================================
# abstract.tcl  Abstract of the routed top for the chip
# ==============================================================================
read_db $::env(LAYOUT_IN)

# Every layer that the top uses is closed over its whole outline, as in the
# routed partition's abstract. The supply straps stay pins on TopMetal2.
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_OUT)/rp3a_top.lef
