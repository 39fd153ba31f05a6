# expect: scan: the chain from scan_in[19] holds 186 registers, the listing 185
$d
