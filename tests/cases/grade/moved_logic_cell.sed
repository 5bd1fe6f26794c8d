# Moves the first placed cell of a DEF that is not a filler far to the east.
/^ *- [^ ]* FILLER/b
0,/PLACED ( [0-9]*/s/PLACED ( \([0-9]*\)/PLACED ( 1\1/
