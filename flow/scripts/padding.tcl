# Tie cell padding

# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so it gets a
# site on each side before every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
