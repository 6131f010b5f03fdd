# The decap of every even row removed, which must print "FAIL decap share"
/^ *- DECAP_[0-9]*[02468]_[0-9]* sg13g2_decap_/d
