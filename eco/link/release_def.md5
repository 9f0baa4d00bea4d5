a54d7698b04bca37dba5a7c8c1767e8f  quagga_lsc.def
