# Deliberate bad input for the stall and broadcast slack script: a multicycle
# path on the stall net, which the constraints must never hold
set_multicycle_path 2 -setup -from [get_cells -hierarchical *run_q*]
set_multicycle_path 1 -hold -from [get_cells -hierarchical *run_q*]
