# Registers that revisions 1.3 and 1.4 add; a layout built on every layer holds each on a core scan chain
u_hub.after_end_q
u_hub.cut_q[0]
u_hub.cut_q[1]
u_hub.cut_q[2]
u_hub.cut_q[3]
u_hub.dropped_q[0]
u_hub.dropped_q[1]
u_hub.dropped_q[2]
u_hub.dropped_q[3]
u_hub.end_q
u_hub.going_on_q
u_hub.header_q
u_hub.push_q[0]
u_hub.push_q[1]
u_hub.push_q[2]
u_hub.push_q[3]
u_hub.skip_q[0]
u_hub.skip_q[1]
u_hub.skip_q[2]
u_hub.skip_q[3]
u_hub.usable_q[0]
u_hub.usable_q[1]
u_hub.usable_q[2]
u_hub.usable_q[3]
u_merge.disabled_wait_q
u_merge.usable_q[0]
u_merge.usable_q[1]
u_merge.usable_q[2]
u_merge.usable_q[3]
u_regs.die_enable[0]
u_regs.die_enable[1]
u_regs.die_enable[2]
u_regs.die_enable[3]
