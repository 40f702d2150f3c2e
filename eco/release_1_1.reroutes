# Nets that release 1.1's ECO routes again although the patch leaves their pins alone
# One line each: NET -- reason, or pin:NAME -- reason for every net on a pin of that name.
# eco/apply.tcl takes their wires off before routing, and eco/compare_routes.py allows them.
pin:SE -- the scan-enable nets (165, on the SE pins of 6,908 flip-flops): with their wires kept, the router stopped on an SE pin without an access point (DRT-1231) in each of three trials, at u_solver.partial_q[3][49]$_DFF_P_, u_filter.s2_single[4][4]$_DFFE_PP_ and u_solver.coef_cb[57]$_SDFFE_PP0P_, 100 um and more from the patch; scan_en is held by case analysis in both modes, so these nets carry no timed path
