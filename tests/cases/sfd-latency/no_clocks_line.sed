# The log without the line that gives the clock periods, which must print "the log has no clocks line"
/^clocks /d
