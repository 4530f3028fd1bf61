# a patch that leaves a buffer without a load: the D pin of a response register
# moves from the buffer's output to its input, which carries the same value, so
# the stage must cut the buffer off its nets and tie it (1.1 GHz base only)
set pin [register_pin {u_regs.response_data[1]} D]
set buffer ""
foreach iterm [net_pins [$pin getNet]] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
  error "eco: the response register's D pin is not driven by a buffer"
}
move_pin $pin [[$buffer findITerm A] getNet]
