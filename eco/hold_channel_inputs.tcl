# Hold at FF on two of the worst input-port paths of run k1: a spare buffer pair in front of each register
buffer_pair {g_channel[3].u_channel.rx_data_q[47]} D
buffer_pair {g_channel[3].u_channel.rx_data_q[2]} D
