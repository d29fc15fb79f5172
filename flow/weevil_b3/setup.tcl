source [file join [file dirname [info script]] .. weevil_b1 setup.tcl]

# B3 keeps B2's outline and every B2 cell in place, and routes its changed nets on every layer as B1
