# Hold at FF on the three endpoints with the least hold in the sign-off's path table of run k3
# (1.25 GHz): a spare buffer pair in front of each pin
buffer_pair {u_store.g_ring[3].u_ram_low.u_macro} {raddr_in[4]}
buffer_pair {g_channel[3].u_channel.tx_data_q[49]} SI
buffer_pair {g_channel[2].u_channel.tx_data_q[102]} SI
