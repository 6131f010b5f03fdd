# The mux of spare group 0_0 removed, which must print "a mux, a scan flop and a tie cell; short: spare_0_0"
/^ *- spare_0_0_mux2_1 sg13g2_mux2_1 /d
