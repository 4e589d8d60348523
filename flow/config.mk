# Flow settings by level and stage

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Clocks (ps)
CLOCK_PERIOD_PS := 888.89

# Synthesis
SRAM_MODELS := fakeram_256x64 fakeram_256x128 fakeram7_256x256
# In the partition, ORFS's area script maps against the -D target. It gave a placed WNS of
# +12 ps where Yosys's own delay script left -170 ps, for about 60% more cells. The top
# keeps Yosys's script, which already puts it near its cell ceiling.
ifeq ($(LEVEL),hank_channel)
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
else
ABC_SCRIPT :=
endif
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
