# The first spare pin on a net of ECO 2 is taken off that net and left
# floating, against the ECO's connections.
/^NETS /,/^END NETS/{
  /^ *- eco2_/,/;/{
    / ( spare_[^ ]* [A-Z0-9]* )/{
      x
      /^done$/{
        x
        b
      }
      s/.*/done/
      x
      s/ ( spare_[^ ]* [A-Z0-9]* )//
    }
  }
}
