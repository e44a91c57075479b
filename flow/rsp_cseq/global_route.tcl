# rsp_cseq: global routing

# Clock trunks run on the upper layers, as they were estimated, and the
# router holds back a share of every layer for detailed routing and pin
# access. At 0.25 one track stayed over in the band below an SRAM, where
# its read data leave and the macro leaves few vertical tracks.
set clock_trunk_layers M4-M6
set routing_reserve 0.22
