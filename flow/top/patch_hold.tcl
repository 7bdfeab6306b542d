# Top sign-off hold patch

# Patch hold on the first patch's extracted wires, since the clock nets that it delayed lost their wires until it routed them again
set patch_stage patch_hold
set patch_source patch
source flow/top/patch.tcl
