# Moves the first placed cell of a DEF far to the east.
0,/PLACED ( [0-9]*/s/PLACED ( \([0-9]*\)/PLACED ( 1\1/
