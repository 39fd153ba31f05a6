# expect: keep-outs: no placement blockage covers tile row 1
/^ *- PLACEMENT RECT ( 10872 128520 )/d
