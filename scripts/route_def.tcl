# Writes a routed database as DEF in the form of the flow's final DEF: the
# final report connects the supply pins again (global_connect) before it
# writes its DEF, so this session does too. PADS_ODB names the database and
# PADS_DEF the DEF to write.
read_db $::env(PADS_ODB)
global_connect
write_def $::env(PADS_DEF)
