# Moves one released flop a site (0.46 um) east.
/^ *- u_ahb\.access_read\\\[0\\\]\$_DFF_PP0_ /s/( 1059840 \([0-9]*\) )/( 1060300 \1 )/
