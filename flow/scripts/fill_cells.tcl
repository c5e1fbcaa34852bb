# Filler cells of the fill stage and the ECO stage
# The rows carry each cell's threshold implant, so a gap takes a filler of its
# neighbours' flavour (DPL-0050 otherwise): all three flavours are given.
# Fillers count in no flavour share. No decap: it was not part of the power
# plan.
set fill_cells {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
