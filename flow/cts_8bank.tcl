# WRITE CLOCK LEAD
# The type buffers' write clocks are aimed 35 ps ahead of their launching registers, as in the
# trimmed revision, because the routed clock wires took 16 ps of a 15 ps lead back in run
# 8bank-full (type buffer 2's write clock 1.4 ps after the register mean at SS). flow/cts.tcl
# sets the four-bank lead as it starts, so a write trace replaces it.
trace add variable ::write_lead write {apply {{args} {set ::write_lead 35}}}

source [file dirname [info script]]/cts.tcl
