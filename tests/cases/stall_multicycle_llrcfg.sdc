# Deliberate bad input for the stall and broadcast slack script on the ECO 1
# layout: a multicycle path from LLRCFG and its lane copies
set_multicycle_path 2 -setup -from [get_cells -hierarchical {*llrcfg_shift* *shift_copy*}]
set_multicycle_path 1 -hold -from [get_cells -hierarchical {*llrcfg_shift* *shift_copy*}]
