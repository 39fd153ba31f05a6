# The listing gives the tile's flip-flops of the top's chain 0 twice, so that
# the chain is far longer than the other clk chains.
/^0 [0-9]* [^ ]*\/[^ ]* \(true\|inverted\)$/p
