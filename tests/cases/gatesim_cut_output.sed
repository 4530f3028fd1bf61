# cuts ch0_tx_valid from the cell that drives it in a synthesized netlist, so that the output floats
s/\.Y(ch0_tx_valid)/.Y(gatesim_cut_ch0_tx_valid)/
