# The first spare_ component is deleted, with its connections in NETS. Its
# name waits in the hold space until NETS is reached.
0,/^ *- spare_[^ ]* [^ ]*_ASAP7_75t_/{
  /^ *- spare_[^ ]* [^ ]*_ASAP7_75t_/{
    /;/!N
    s/^ *- \([^ ]*\) .*/\1/
    h
    d
  }
}
/^NETS /,/^END NETS/{
  /^ *\(- \|(\)/{
    G
    :again
    s/ ( \([^ ]*\) [^ ]* )\(.*\n\1\)$/\2/
    t again
    s/\n.*//
  }
}
