source [file join [file dirname [info script]] .. weevil_b0 setup.tcl]

# B1 keeps B0's outline and every B0 cell in place
set eco_strip 0
