# rsp_bank: routing of the second revision's changed nets

# The changed nets stay below M5, so that the masks of M5 and up are
# those of the base layout wherever the changed nets' old wires were too.
set eco_routing_layers M2-M4

# A round that ends with violations is followed by another, which goes on
# from its wires.
set eco_route_rounds 3

# Cells added under the base wires can find their pins covered. A pass
# that leaves violations then releases the held nets that crowd them, if
# their wires lie on the routing layers above, and routes again.
set eco_release_limit 20
