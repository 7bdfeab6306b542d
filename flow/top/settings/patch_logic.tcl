# Top logic patch settings

# Clear these registers while the fabric side's synchronized core reset is low, by an AND gate at each one's D pin
# The synchronizer's last stage gives the reset only inverted, at QN, so one inverter serves every gate.
set patch_logic_clear_registers {
    {u_register_file.status_wait[0]$_SDFFE_PP0P_}
    {u_register_file.status_wait[1]$_SDFFE_PN0P_}
}
set patch_logic_reset_register {u_fabric_reset_sync.second_stage$_DFF_P_}
set patch_logic_gate_cell AND2x2_ASAP7_75t_R
set patch_logic_inverter_cell INVx2_ASAP7_75t_R

# Unroute the net of this pin before the route, since the router stopped on it without an access point (DRT-1231) though the patch had not touched its net
dict set eco_unroute_pins patch_logic {{u_dispatcher.entry\[1\].data\[3\]$_DFF_P_/SE}}
