# gve_top timing repair on the routed layout
# The slice's route repair, with the top's setup repair in the functional mode. The merged clock
# gates' enable nets are renamed first, so that the extraction that starts the repair covers them.
source flow/gve_top/func_setup.tcl
source flow/lib/net_names.tcl
source flow/lib/route_repair.tcl
