# Flow settings of the slsd block

DESIGN := slsd
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_THREADS := 8
SYNTH_THREADS := 8

# outline
# The floorplan sizes the L from the netlist: cells with scan flops and spares
# at the starting utilization, plus the memories. The bounding box keeps the
# plan's first estimate of 270 x 350 um in shape.
START_UTILIZATION := 58
SPARE_SHARE := 1.5
OUTLINE_ASPECT := 1.296

# placement
PLACE_DENSITY := 0.62

# routing
# Detailed routing stops at this wall time in seconds, with any violations
# left, so that a CI run ends in its slot.
ROUTE_TIME_LIMIT := 5400
