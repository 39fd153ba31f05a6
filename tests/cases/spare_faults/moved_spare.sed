# The first spare_ component moves a few nanometres along x, off its listed
# point, as the last digit of its x changes.
0,/^ *- spare_[^ ]* [^ ]*_ASAP7_75t_/{
  /^ *- spare_[^ ]* [^ ]*_ASAP7_75t_/{
    /;/!N
    s/\(+ \(PLACED\|FIXED\) ( -\?[0-9]*\)0 /\11 /
    t
    s/\(+ \(PLACED\|FIXED\) ( -\?[0-9]*\)[1-9] /\10 /
  }
}
