# Top logic patch settings

# Clear these registers while the fabric side's synchronized core reset is low, by an AND gate at each one's D pin
# The gate that drives that reset's net merges the synchronizer's QN with test_mode's bypass, so its output is the reset as the register file sees it in both modes.
set patch_logic_clear_registers {
    {u_register_file.status_wait[0]$_SDFFE_PP0P_}
    {u_register_file.status_wait[1]$_SDFFE_PN0P_}
}
set patch_logic_reset_driver _21322_
set patch_logic_gate_cell AND2x2_ASAP7_75t_R

# Unroute the net of this pin before the route, since the router stopped on it without an access point (DRT-1231) though the patch had not touched its net
dict set eco_unroute_pins patch_logic {{u_dispatcher.entry\[1\].data\[3\]$_DFF_P_/SE}}
