# The listing loses the last flip-flop of its last chain.
$d
