# pins whose fan-in the patch changes, by RTL name without the cell-kind suffix

# decision registers, cleared by the core reset
u_front.u_egress.dec_data[*] D
u_front.u_egress.dec_metric_q[*] D
u_front.u_egress.dec_tag[*] D
u_front.u_egress.dec_status[*] D

# the decision gate opens during reset through its test enable, off the dec_ready cone of its enable
u_front.u_egress.u_decision_gate.u_cell SE
