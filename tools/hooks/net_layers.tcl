# Routing layers of single nets, which the layout tool's estimates, repairs and routers
# keep to. OpenROAD sets layers for all signals or all clocks only, and without this the
# symbol buses are priced on the average signal layer, some 100 ps slower over a column.
set_net_routing -layers $net_layers $layer_nets
