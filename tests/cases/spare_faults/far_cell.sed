# The first own logic cell moves to x = 9999.936 um, outside the die and far
# from every spare group.
/^ *- [^ ]* \(NAND\|NOR\|AND\|OR\|XOR\|XNOR\|AO\|OA\|INV\|BUF\|DFF\|SDF\)[^ ]*_ASAP7_75t_/{
  /^ *- spare_/b
  x
  /^done$/{
    x
    b
  }
  s/.*/done/
  x
  /;/!N
  s/\(+ \(PLACED\|FIXED\) ( \)-\?[0-9]* /\19999936 /
}
