# Mirror cells for wire length, in a session of its own
# The stages that legalize after repair call this through save_stage_mirrored:
# it reads the database that they wrote, mirrors cells where that shortens
# the nets, and writes the stage's database.

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(MIRROR_IN)
optimize_mirroring
write_db $::env(MIRROR_OUT)
