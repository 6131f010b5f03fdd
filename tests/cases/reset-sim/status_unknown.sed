# status[1] unknown in every pad line of the netlist run after the reset, which must print "netlist: status[1] is x at"
/^release /,/^end /s/^\(pads [0-9]* [01x]*\)[01]\([01x]\)$/\1x\2/
