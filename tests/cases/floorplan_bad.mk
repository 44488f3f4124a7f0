# Settings of a bad floorplan for the floorplan check: signals up to met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export MIN_CLK_ROUTING_LAYER = met1
