source [file join [file dirname [info script]] .. weevil_b1 setup.tcl]

# The fast grade of B1: B1's layout timed with core_clk at 870 ps. Its constraints are B1's with
# the core period replaced (sdc_b1_fast/), and it keeps every B1 setting but the repair's own.

# every cell whose name starts so is one of B1's spare modules, locked where B1 placed it
set spare_prefix spare_

# Setup repair runs Vt swaps to LVT first, then to SLVT within this share of the cells, which
# keeps clear of the specification's 32%, then sizing, then buffering.
set fast_slvt_share 0.30

# at most this share of the standard cells may move in legalization
set fast_move_limit 0.20

