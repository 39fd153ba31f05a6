# expect: vt: SLVT is
s/^\( *- [^ ]* [A-Za-z0-9]*\)_ASAP7_75t_L + /\1_ASAP7_75t_SL + /
