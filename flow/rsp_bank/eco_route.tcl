# rsp_bank: routing of the second revision's changed nets

# The changed nets stay below M5, so that the masks of M5 and up are
# those of the base layout wherever the changed nets' old wires were too.
set eco_routing_layers M2-M4

# A round that ends with violations is followed by another, which goes on
# from its wires.
set eco_route_rounds 3

# Every net that the change leaves alone keeps its base wires, so a pass
# that would release a held net beside a violation fails the stage. The
# edit stage passes over spares whose pins the base wires crowd instead.
set eco_release_limit 0
