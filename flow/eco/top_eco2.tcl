# The top's second ECO round: the first round's repair again, on a new extraction of the first round's result,
# so that the nets that the first round made are judged by extracted wires. Its route ends with antenna repair,
# as every ECO round's does (flow/eco/eco.tcl); that repair was first written for this round, when the first
# round's routing left u_regs/net7519 at an antenna ratio of 326 on Metal4, against 200 (run top-route-3).
source [file join [file dirname [info script]] top_eco.tcl]
