# The activity loses the entries of every synthesized cell (_NNNNN_), whose
# pins are then left unannotated.
/^   (INSTANCE _[0-9]*_$/,/^   )$/d
