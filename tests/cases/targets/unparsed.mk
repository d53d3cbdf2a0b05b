# Settings with a conditional

# Floorplan
CORE_UTILIZATION = 48
CORE_ASPECT = 1.3
ifeq ($(SLOTS),64)
CORE_ASPECT = 1.2
endif
ROUTING_LAYERS = Metal2-Metal5
