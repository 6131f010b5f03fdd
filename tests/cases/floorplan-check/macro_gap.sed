# The template memory 1 um west, 39.8 um from the FIFO beside it, which must print "u_core.u_template_ram.g_256x64.u_macro are 39.8 um apart"
/^ *- u_core\.u_template_ram\.g_256x64\.u_macro /s/ ( 1354560 2230200 ) N ;$/ ( 1353560 2230200 ) N ;/
