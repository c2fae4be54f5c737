# The partition routed up to met5, which the floorplan check must refuse.
set max_layer met5
