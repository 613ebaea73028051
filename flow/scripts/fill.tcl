# Filler cells

source [file join [file dirname [info script]] settings.tcl]
open_stage 5_3_eco

# Fill the empty sites of every row
# The filler takes the Vt of its neighbours, so each Vt needs its own.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

save_stage 5_4_fill
