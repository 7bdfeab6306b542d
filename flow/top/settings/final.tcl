# Top final stage settings

# Fill with every flavour that the ECO may place, since the filler placer matches each gap's implant to its neighbours
set final_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
