# rsp_bank: global routing

# Clock trunks run on the upper layers, as they were estimated, and the
# router holds back a share of every layer for detailed routing and pin
# access.
set clock_trunk_layers M4-M6
set routing_reserve 0.25
