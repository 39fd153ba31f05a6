# The tile's reset port reaches its logic as an unknown value.
s/\.A(rst)/.A(1'bx)/
