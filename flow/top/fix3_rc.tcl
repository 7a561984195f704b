# Parasitics of the second fix round's result for the third round: the
# extraction script of the route stage
source [file join [file dirname [info script]] spef.tcl]
