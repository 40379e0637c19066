# defines: -DLANE=1
connect -set u_lane.g_context[4].u_job_gate.reset_q 1'1
