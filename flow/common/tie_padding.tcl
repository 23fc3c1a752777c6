# Tie cells beside some cells break the kit's npc.2 spacing rule, so each
# legalization keeps one site free on both sides of them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
