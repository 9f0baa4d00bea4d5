/ scan_out\[7\]$/ s/[0-9.]*\(  *scan_out\)/150.00\1/
