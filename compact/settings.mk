# Outline and floorplan of the compact derivative, read by the layout scripts from the
# environment. Doc: block specification, Compact derivative.
export FLOORPLAN_CORE = 178.470 118.800
export FLOORPLAN_UTILIZATION = 0.65
FLOORPLAN_TARGET_PCT = 65.0

# VDD pads centred at (3.9 + 50i, 11.56 + 50j) um from the die's lower left corner, VSS 25 um
# east of them (integration notes, Compact derivative)
export PAD_ORIGIN = 3.9 11.56

# Spare islands at release 1.1's pitch, starting clear of the 12 um port strips by about an
# island's spread (up to 5 um)
export SPARE_PITCH = 18.0
export SPARE_EDGE_CLEARANCE = 17.0

# Every signal pin on release 1.2's edge, in its order, layer and size
export PIN_ORDER = views/$(DESIGN).lef

# The feeds check must fail on release 1.2's feeds, whose points lie off this die.
FEEDS_SELFTEST_CASE = signoff/$(DESIGN).feeds.toml
