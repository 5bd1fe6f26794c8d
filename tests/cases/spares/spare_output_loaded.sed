# The first island's first NAND drives its own tie net in place of an input.
0,/( spare_\(c[0-9]*r[0-9]*\)_nand2_0 A )/s//( spare_\1_nand2_0 Y )/
