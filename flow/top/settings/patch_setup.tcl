# Top setup swap settings

# Win back setup on each path under this margin in ps, one faster flavour at a time, while worst hold stays at the floor in ps or at its own level if lower
# The first patch's flavour swaps mended chest_valid's hold at FF and left its setup at SS 1.2 ps, under the 1.5 ps by which the sign-off read such input paths worse on top-signoff-6.
set patch_setup_margin 4
# The floor covers the 2.2 ps by which the sign-off read chest_valid's hold at FF worse than the flow did, -0.7 ps where the flow read 1.5 ps after a swap on top-signoff-7.
set patch_setup_hold_floor 4
set patch_setup_swaps 20
