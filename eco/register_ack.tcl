# The acknowledge keeps its value through a uclk reset while the request level is seen:
# next = base next state | (acknowledge & request_seen). Both registers give QN only, so
# next = OAI21(QN of acknowledge, QN of request_seen, INV(base next state)).
set eco_register {u_regs.acknowledge$_DFFE_PP_}

# name, cell, inputs (pin and source), output pin. A source {PIN INSTANCE} is the net on that
# pin in the base layout, and {gate NAME} the output of an earlier gate.
set eco_gates {
    {acknowledge_next_base_low INVx2_ASAP7_75t_L {A {D u_regs.acknowledge$_DFFE_PP_}} Y}
    {acknowledge_next OAI21x1_ASAP7_75t_L {A1 {QN u_regs.acknowledge$_DFFE_PP_}
        A2 {QN u_regs.u_request_sync.stage2$_DFF_P_} B {gate acknowledge_next_base_low}} Y}
}

# The last gate drives this pin in place of its base net.
set eco_load {D u_regs.acknowledge$_DFFE_PP_}
