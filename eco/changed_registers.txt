# Registers of release 1.0 whose next state changes in 1.1. The read
# multiplexer gains SAT_COUNT and SAT_FLAGS, and LANE_INFO reads REVISION.
u_regs.reg_rdata*
