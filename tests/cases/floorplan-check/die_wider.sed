# The die 0.48 um wider than the frozen outline, which must print "die 3336.00 x 2744.28 um against"
s/^DIEAREA ( 0 0 ) ( 3335520 2744280 ) ;$/DIEAREA ( 0 0 ) ( 3336000 2744280 ) ;/
