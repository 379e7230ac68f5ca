# ECO DETAILED ROUTE
# Antennas are cured with metal bridges alone, since the ECO adds no cells. The route runs without timing, as the
# held wiring leaves it nothing to trade.
detailed_route -output_drc $dir/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
    -bridge_antennas -no_timing -verbose 1
