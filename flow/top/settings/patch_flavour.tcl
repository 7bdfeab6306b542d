# Top flavour patch settings

# Give these cells of chest_valid's paths into u_dispatcher.accept_tone these flavours, which keep every wire
# On top-signoff-8 the sign-off read u_dispatcher.accept_tone[10] at -1.6 ps of setup at SS and +2.2 ps of hold at FF, 2.5 ps and 0.8 ps worse than the flow did.
# On the flow's reading the last gate, one flavour faster, gains that endpoint 11.7 ps of setup for 1.8 ps of hold, and the inverter after the input buffer, one flavour slower, gives back 0.7 ps of hold for 2.3 ps of setup.
set patch_flavour_cells {
    _20684_ OA21x2_ASAP7_75t_L
    _20675_ INVx2_ASAP7_75t_L
}
