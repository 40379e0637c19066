connect -set g_lane[1].g_entry[6].u_entry_gate.reset_q 1'0
