# Registers whose next state the LLR scaling patch changes, by RTL name.
# The new registers (LLRCFG and the lane copies) are found by the script.

# AHB slave: 0x008 is mapped, which changes the refused-access branch
# (IDLE, DONE and ERROR_LAST go to ERROR_FIRST or to ISSUE, which differ in
# bits 0 and 2; bit 1 is 0 either way)
u_host.u_ahb.state[0]
u_host.u_ahb.state[2]

# Core registers: LLRCFG in the response and in the busy refusal
u_host.u_regs.ack_rdata[0]
u_host.u_regs.ack_rdata[1]
u_host.u_regs.ack_error

# LLR stage: the shift joins the saturation
g_lane[*].u_lane.u_llr.llr[*]
