# Parasitics of the first fix round's result for the second round: the
# extraction script of the route stage
source [file join [file dirname [info script]] spef.tcl]
