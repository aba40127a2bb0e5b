# Registers whose cones are copied whole, without nets of the start database that
# random patterns found equal: the proof of the ECO netlist failed on each of them.
u_sets.g_state[14].shadow_q[26]
u_sets.g_state[15].shadow_q[18]
u_sets.g_state[15].shadow_q[25]
u_sets.g_state[15].shadow_q[27]
u_sets.g_state[15].shadow_q[28]
u_sets.g_state[15].shadow_q[30]
u_sets.g_state[16].shadow_q[27]
u_sets.g_state[16].shadow_q[29]
