# LOW-POWER DERIVATIVE (make FLOW_VARIANT=lp)
# The base's settings, with the derivative's own after them. The netlist,
# constraints, outline and libraries reach both through the variables of
# flow/flow.mk, which picks the derivative's RTL, build folder and Liberty
# files. Hook scripts of the derivative alone belong in this folder: every
# file in it is a setting of the derivative's stage results, and none is one
# of the base's.
include $(FLOW_DIR)/config.mk

# OVERRIDES
# None yet.

# FLOORPLAN
# The derivative drops into the chip where the base sits, so it keeps the
# base's die and core, not the outline that its own smaller netlist would give.
export DIE_AREA = 0 0 3024.96 1905.12
export CORE_AREA = 10.08 11.34 3014.88 1893.78
