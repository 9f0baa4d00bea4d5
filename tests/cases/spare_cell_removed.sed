# Takes one spare NAND gate of cluster 00 out of the layout, with its pins.
/^ *- spare_00_nand1 /d
s/ ( spare_00_nand1 [A-Z0-9_]* )//g
