# bma_tile abstract for the top, written from the tile's routed database
#
# At the default bloat factor of 10 the tile's obstructions merge with its
# edge pins into one M4 strip along each edge, so the router can reach those
# pins only from below, with jogs in the channels and spacing faults at the
# strip. A factor of 2 keeps every pin clear and every hop a straight M4 wire.

read_db $::env(TILE_DATABASE)
write_abstract_lef -bloat_factor 2 $::env(TILE_ABSTRACT)
