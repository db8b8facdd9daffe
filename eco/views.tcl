# the flow's views, with the port delays of the flow constraints at the revision B period
set ::clk_period $::env(ECO_PERIOD)
source [file join [file dirname [info script]] .. flow write_views.tcl]
