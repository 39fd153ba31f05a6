# The listing gives the first flip-flop of its first chain the wrong polarity.
1s/inverted$/true/
