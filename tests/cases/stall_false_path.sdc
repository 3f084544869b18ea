# Deliberate bad input for the stall and broadcast slack script: a false path
# from the stall register, which the constraints must never hold
set_false_path -from [get_cells -hierarchical *run_q*]
