# Timer settings of the place-and-route tool, sourced at the start of each of its sessions
# (flow/common.tcl reads the file that PNR_SESSION in tools/tools.mk names).
#
# By default the tool's timer takes the inputs of one gate that carry the same signal as switching
# together, which slows that gate's edge. The sign-off timer takes each input alone. On the layout
# of run r17 this alone put the flow's worst setup slack in shift mode at SS 9.0 ps below
# sign-off's (166.8 against 175.8 ps, 7.4 ps of it on one AO32x2 whose A2 and A3 share a net);
# with each input taken alone the flow read 175.7 ps, and every other mode and corner within
# 0.8 ps of sign-off. Every step therefore times and repairs the inputs one by one, as sign-off does.
set_joint_inputs 0
