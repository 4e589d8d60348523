# Flow settings by level and stage

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Clocks (ps)
CLOCK_PERIOD_PS := 888.89

# Synthesis
SRAM_MODELS := fakeram_256x64 fakeram_256x128 fakeram7_256x256
# Both levels map with Yosys's own ABC script against the period. In the partition,
# ORFS's abc_area.script placed at +10 ps where this one places at -33 ps, but it took
# 43,600 cells against 27,400 and the plan's 24,000. The remaining paths are left to
# repair after the clock tree.
ABC_SCRIPT :=
ifeq ($(LEVEL),hank_channel)
MACROS := fakeram_256x64 fakeram_256x128
BLACKBOX_MODULES :=
BLACKBOX_PARAMETERS :=
else
MACROS := fakeram7_256x256
BLACKBOX_MODULES := hank_channel
BLACKBOX_PARAMETERS := MULTIPLIERS SCAN_CHAINS
endif

# Floorplan
ifeq ($(LEVEL),hank_channel)
CORE_UTILIZATION := 54
ASPECT_RATIO := 1.5
# Set empty so that a partition build nested in the top's does not inherit the top's values
WEST_BAND :=
NORTH_STRIP :=
PARTITION_CHANNEL :=
OUTLINE_RATIO :=
MACRO_HALO := 2.0
else
WEST_BAND := 30
NORTH_STRIP := 30
PARTITION_CHANNEL := 12
OUTLINE_RATIO := 3.0
MACRO_HALO := 2.0
endif

# Scan
ifeq ($(LEVEL),hank_channel)
SCAN_CHAINS := 5
else
SCAN_CHAINS := 8
endif
SCAN_MAX_LENGTH := 1100

# Routing layers
ifeq ($(LEVEL),hank_channel)
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
else
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
endif

# Placement
PLACE_DENSITY := 0.62
