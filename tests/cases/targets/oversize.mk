# Settings of a derivative of the small floorplan

# Floorplan
CORE_UTILIZATION = 61
CORE_WIDTH = 748.80
CORE_HEIGHT = 975.24
