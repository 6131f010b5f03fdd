# The log cut off at the twentieth frame of port A, which must print "the log has no end line, so the simulation did not finish"
/^frame port=A index=20 /,$d
