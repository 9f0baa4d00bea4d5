/^    - ahb_hsel + NET/,/FIXED/ s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 600000 )/
/^    - chan_en\[5\] + NET/,/FIXED/ s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 160000 \1 )/
