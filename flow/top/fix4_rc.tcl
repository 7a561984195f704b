# Parasitics of the third fix round's result for the fourth round: the
# extraction script of the route stage
source [file join [file dirname [info script]] spef.tcl]
