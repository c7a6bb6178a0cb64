# Pin changes of release 1.5's change in metal (flow/lrb_top/eco.tcl):
# instance, pin, net in 1.4's routed top, net after the change
_63793_ A net10028 net10143
_63763_ B net10028 _04171_
