# The compact derivative, release 2.0: the release 1.1 netlist laid out by
# the same stages as release 1.0, in an outline sized at 65% utilization.
# Only the settings below differ from flow/config.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan: 65% of the synthesized cells and macros, 1.3:1, the same
# margin; the outline was fixed from the release 1.1 netlist, 13,287.3 um2
# of synthesized cells and 26,982.2 um2 of macros
export CFM_UTILIZATION = 65
export CFM_CORE_WIDTH = 283.824
export CFM_CORE_HEIGHT = 218.430

# adjacent banks of a row stand back to back
export CFM_BANK_ABUT = 1

# pins: the east and south edges keep release 1.0's order, which the pin
# placer would otherwise choose afresh; the west edge keeps it by its spans
export CFM_PIN_REFERENCE = $(CFM_FLOW)/pins_release_1_0.txt
export CFM_PIN_REFERENCE_EDGES = east south

# placement
export PLACE_DENSITY = 0.68
