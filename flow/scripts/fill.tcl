# Filler cells

source [file join [file dirname [info script]] settings.tcl]
open_stage 5_3_eco

# Fill the empty sites of every row
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement
global_connect

save_stage 5_4_fill
