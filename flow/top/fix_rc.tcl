# Parasitics of the patched top for the fix stage: the extraction script of
# the route stage, on the patch stage's database
source [file join [file dirname [info script]] spef.tcl]
