# Writes the DEF of a database for scripts/layout_picture.py.
# Usage: openroad -exit -no_splash -threads 1 scripts/layout_picture.tcl with DB and DEF in the environment.
read_db $::env(DB)
write_def $::env(DEF)
