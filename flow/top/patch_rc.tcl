# Parasitics of the ECO's routed top for the patch stage: the extraction
# script of the route stage, on the ECO's database
source [file join [file dirname [info script]] spef.tcl]
