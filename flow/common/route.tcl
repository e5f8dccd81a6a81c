# rows are filled before routing, since decap cells added later can break spacing to the wires
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/route.drc.rpt
