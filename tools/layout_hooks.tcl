# laypnr's hold repair also pads ends that meet the margin narrowly, unlike OpenROAD's. That
# took 3,057 hold buffers for 274 failing ends at global routing, and 524 with this option (run 10b).
set hold_repair_options {-hold_missed_only}
