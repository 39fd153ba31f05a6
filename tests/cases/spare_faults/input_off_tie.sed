# The first spare input in NETS is taken off its tie net and left floating.
/^NETS /,/^END NETS/{
  / ( spare_[^ ]* \([A-D][0-9]\?\|SI\|SE\|CLK\|ENA\) )/{
    x
    /^done$/{
      x
      b
    }
    s/.*/done/
    x
    s/ ( spare_[^ ]* \([A-D][0-9]\?\|SI\|SE\|CLK\|ENA\) )//
  }
}
