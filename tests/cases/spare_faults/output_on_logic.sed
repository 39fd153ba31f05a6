# The output Y of the first combinational spare joins the first logic net in
# NETS, against that net's own driver.
0,/^ *- spare_[^ ]* \(NAND\|NOR\|AND\|OR\|XOR\|XNOR\|AO\|OA\|INV\|BUF\)[^ ]*_ASAP7_75t_/{
  /^ *- spare_[^ ]* \(NAND\|NOR\|AND\|OR\|XOR\|XNOR\|AO\|OA\|INV\|BUF\)[^ ]*_ASAP7_75t_/{
    h
    x
    s/^ *- \([^ ]*\) .*/\1/
    x
  }
}
/^NETS /,/^END NETS/{
  /^ *- [^ ]* ( /{
    /spare_/b
    x
    /^spare_/!{
      x
      b
    }
    G
    s/^\([^\n]*\)\n\( *- [^ ]*\)/\2 ( \1 Y )/
    x
    s/.*/done/
    x
  }
}
