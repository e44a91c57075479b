# rsp_bank: settings of the ECO stage, which follows routing

# The ECO stage opens the routed database of the base revision, takes in
# the changed cones of the patched RTL's netlist, places the new cells with
# the others held, joins the new flops to existing clock leaves and scan
# chains, and routes only the changed nets. This file will name the ECO's
# patch, its spare room and the cap of 200 cells added or moved.
