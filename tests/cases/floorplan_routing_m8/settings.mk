# Signals allowed onto the power mesh layer, which scripts/check_floorplan must refuse
export MAX_ROUTING_LAYER = M8
