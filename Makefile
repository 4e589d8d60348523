# Hank-PDC implementation flow: make STAGE LEVEL=hank_channel|hank_pdc

LEVEL ?= hank_channel
FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
SHELL := /bin/bash

include flow/config.mk

BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
# The top reads the partition from PARTITION_BUILD; with PARTITION_FROZEN=1 it takes the
# views found there as they are and does not rebuild the partition
PARTITION_BUILD ?= build/hank_channel
PARTITION_FROZEN ?= 0
PARTITION_ABSTRACT := $(PARTITION_BUILD)/abstract

# The partition reads only its own sources, so that an edit of the top's RTL leaves it built
ifeq ($(LEVEL),hank_channel)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hank_channel.json"))["files"]))')
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
SDC_FILE := $(firstword $(wildcard constraints/$(LEVEL).sdc) $(BUILD)/interim.sdc)
FUNC_SDC_FILE := constraints/$(LEVEL)_func.sdc
ABSTRACT_SDC_FILE := $(firstword $(wildcard constraints/$(LEVEL)_abstract.sdc) $(SDC_FILE))

# The top reads the partition's views
EXTRA_LEFS :=
EXTRA_LIBS :=
# The routed partition's LEF where its views stage has written it, else the placement
# abstract's, so that the top can be placed before the partition is routed. Until its
# tree, the top times the partition with the placement abstract's SS view. The top's
# stages hash these views by content (the LEF in the floorplan, the placement view in
# the placement, each corner's routed view from the tree on, the GDS in the final stage),
# so a partition build that writes the same views leaves the top's stages up to date.
ifeq ($(LEVEL),hank_pdc)
EXTRA_LIBS := $(PARTITION_ABSTRACT)/hank_channel.lib
ifneq ($(wildcard $(PARTITION_ABSTRACT)/hank_channel.lef),)
EXTRA_LEFS := $(PARTITION_ABSTRACT)/hank_channel.lef
else
EXTRA_LEFS := $(PARTITION_ABSTRACT)/hank_channel_placed.lef
endif
endif

# After placement the top times the partition with its routed view of each corner
PARTITION_VIEWS :=
PARTITION_VIEW_LIBS :=
PARTITION_GDS :=
CTS_SCRIPT := flow/cts.tcl
PDN_SCRIPT := flow/pdn.tcl
ifeq ($(LEVEL),hank_pdc)
PARTITION_VIEWS := $(PARTITION_ABSTRACT)
PARTITION_VIEW_LIBS := $(wildcard $(foreach corner,slow typical fast ss tt ff,$(PARTITION_VIEWS)/hank_channel_$(corner).lib))
PARTITION_GDS := $(PARTITION_BUILD)/final.gds
CTS_SCRIPT := flow/cts_top.tcl
PDN_SCRIPT := flow/pdn_top.tcl
endif

# Results repeat exactly only at one thread count, so it is fixed here
THREADS ?= 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -no_init -no_splash -threads $(THREADS) -python -exit

export LEVEL FLOW_HOME PLATFORM_DIR CLOCK_PERIOD_PS MACROS SRAM_MODELS BLACKBOX_MODULES BLACKBOX_PARAMETERS RTL_FILES SDC_FILE FUNC_SDC_FILE ABSTRACT_SDC_FILE
export CORE_UTILIZATION ASPECT_RATIO MACRO_HALO WEST_BAND NORTH_STRIP PARTITION_CHANNEL OUTLINE_RATIO
export ABC_SCRIPT SCAN_CHAINS SCAN_MAX_LENGTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY EXTRA_LEFS EXTRA_LIBS
export OUT_DIR := $(BUILD)
export THREADS PARTITION_BUILD PARTITION_VIEWS PARTITION_GDS

SETTINGS = LEVEL=$(LEVEL) MACROS=$(MACROS) BLACKBOX=$(BLACKBOX_MODULES) UTIL=$(CORE_UTILIZATION) \
  ASPECT=$(ASPECT_RATIO) HALO=$(MACRO_HALO) BANDS=$(WEST_BAND)/$(NORTH_STRIP)/$(PARTITION_CHANNEL)/$(OUTLINE_RATIO) \
  SCAN=$(SCAN_CHAINS)/$(SCAN_MAX_LENGTH) LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) DENSITY=$(PLACE_DENSITY) \
  PERIOD=$(CLOCK_PERIOD_PS) SDC=$(SDC_FILE) ABC=$(ABC_SCRIPT) THREADS=$(THREADS)

# A stage runs again only when the content of its inputs, its settings or the
# stage before it has changed. Stamps hold those hashes, because a fresh
# checkout gives every file a new date. CHECK_ONLY=1 reports the stages that
# would run and runs none. A stage's commands see its hash as STAGE_HASH, by which
# the closure stage resumes after its last whole round.
# $(1) stage, $(2) input files, $(3) stamps of earlier stages, $(4) output, $(5) commands,
# $(6) settings of this stage alone
define run_stage
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@hash=$$( { cat $(2) $(3) 2>/dev/null; echo '$(SETTINGS)'; $(if $(6),echo '$(6)';) } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(LEVEL) $(1): up to date"; \
	elif [ -n "$(CHECK_ONLY)" ]; then \
	  echo "$(LEVEL) $(1): out of date (CHECK_ONLY, not run)"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(LEVEL) $(1): running, log in $(LOGS)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( export STAGE_HASH=$$hash; $(5) ) > $(LOGS)/$(1).log 2>&1; then tail -40 $(LOGS)/$(1).log; exit 1; fi; \
	  echo "$$hash" > $(STAMPS)/$(1); \
	  echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/stage_times.txt; \
	fi
endef

.PHONY: all synth floorplan pdn global_place place abstract cts route eco closure windows holds final views place-ci check-ci partition-abstract clean-level ci scan-sim xcheck cell-shares clock-slew power-ratios mutant-proofs signoff-scripts picture

all: place

synth:
	$(call run_stage,synth,$(RTL_FILES) flow/synth.tcl flow/config.mk,,$(BUILD)/1_synth.v,\
	  yosys -c flow/synth.tcl)

ifeq ($(LEVEL),hank_pdc)
partition-abstract:
ifeq ($(PARTITION_FROZEN),1)
	@test -f $(PARTITION_ABSTRACT)/hank_channel.lef -a -f $(PARTITION_ABSTRACT)/hank_channel.lib || { echo "no partition views in $(PARTITION_ABSTRACT)"; exit 1; }
else
	$(MAKE) abstract LEVEL=hank_channel BUILD=build/hank_channel
endif
floorplan: partition-abstract
endif

floorplan: synth
	$(call run_stage,floorplan,$(SDC_FILE) flow/common.tcl flow/floorplan.tcl flow/floorplan.py flow/macros.py flow/pins.py flow/scan.py $(EXTRA_LEFS),$(STAMPS)/synth,$(BUILD)/2_floorplan.odb,\
	  $(OPENROAD_PYTHON) flow/floorplan.py)

pdn: floorplan
	$(call run_stage,pdn,flow/common.tcl $(PDN_SCRIPT),$(STAMPS)/floorplan,$(BUILD)/3_pdn.odb,\
	  $(OPENROAD) $(PDN_SCRIPT))

global_place: pdn
	$(call run_stage,global_place,$(SDC_FILE) flow/common.tcl flow/global_place.tcl flow/scan.py $(EXTRA_LIBS),$(STAMPS)/pdn,$(BUILD)/4_1_global_place.odb,\
	  $(OPENROAD) flow/global_place.tcl && $(OPENROAD_PYTHON) flow/scan.py stitch)

place: global_place
	$(call run_stage,place,$(SDC_FILE) $(FUNC_SDC_FILE) flow/common.tcl flow/place.tcl $(EXTRA_LIBS),$(STAMPS)/global_place,$(BUILD)/4_place.odb,\
	  $(OPENROAD) flow/place.tcl)

abstract: place
	$(call run_stage,abstract,$(ABSTRACT_SDC_FILE) flow/common.tcl flow/abstract.tcl flow/liberty_buses.py,$(STAMPS)/place,$(BUILD)/abstract/$(LEVEL).lib,\
	  $(OPENROAD) flow/abstract.tcl && python3 flow/liberty_buses.py $(BUILD)/abstract/$(LEVEL).lib)

# Clock tree, routing and the final database
cts: place
	$(call run_stage,cts,$(SDC_FILE) $(FUNC_SDC_FILE) flow/common.tcl flow/corners.tcl $(CTS_SCRIPT) flow/useful_skew.tcl $(PARTITION_VIEW_LIBS),$(STAMPS)/place,$(BUILD)/5_cts.odb,\
	  $(OPENROAD) $(CTS_SCRIPT))

# The top repairs hold after its tree and in the ECO, and slew and setup at global route.
# Its hold repair there, with both corners loaded, read the input paths about 35 ps worse
# at FF than sign-off and added about 25 buffers a legalization round until it was stopped
# after 15 minutes (T7). Its setup repair there crashed twice (signal 11, T10) in the
# router's pin access update, in an OpenMP thread: with that pin access left to detailed
# routing and the repair on one thread, it ran through on T10's tree. The settings go to
# the route command alone, so that they do not reach the tree stage.
# The partition keeps 20 ps of hold at global route: sign-off, one corner a session, read
# its input-port hold paths at FF about 7 ps below the flow's two-corner figure, and run R6
# missed by 10.9 ps with the route stage's default of 10.
ROUTE_HOLD_MARGIN ?= -1000
ifeq ($(LEVEL),hank_pdc)
ROUTE_SETTINGS := PIN_ACCESS=0 REPAIR_THREADS=1 HOLD_MARGIN=$(ROUTE_HOLD_MARGIN)
else
ROUTE_SETTINGS := HOLD_MARGIN=20
endif
ROUTE_ENV := env $(ROUTE_SETTINGS)
route: cts
	$(call run_stage,route,flow/common.tcl flow/corners.tcl flow/route.tcl $(PARTITION_VIEW_LIBS),$(STAMPS)/cts,$(BUILD)/6_route.odb,\
	  $(ROUTE_ENV) $(OPENROAD) flow/route.tcl,$(ROUTE_SETTINGS))

# Timing ECO on the routed database, in sessions of one corner each as sign-off times them
# (flow/eco.tcl): clock nets split and port registers moved to other clock nets, swaps
# between threshold-voltage flavours, and hold buffers, with an incremental route.
# At the top each incremental detailed route took about 35 minutes on eight threads (T12),
# so the top runs flow/eco_top.sh: the swaps, then a slew repair on extracted parasitics
# and hold buffers for the FF and SS hold lists, with one incremental route for both.
# It keeps each whole step (flow/progress.sh), so that make run again after a session's
# end goes on after the last one: T35's ECO took 17,789 s.
ECO_SETTINGS :=
ECO_SCRIPTS := flow/eco.tcl flow/eco.sh flow/eco_route.sh flow/eco_top.tcl
ECO_COMMAND := bash flow/eco.sh
ifeq ($(LEVEL),hank_pdc)
ECO_SCRIPTS += flow/eco_top.sh flow/progress.sh
ECO_COMMAND := bash flow/eco_top.sh
endif
eco: route
	$(call run_stage,eco,$(SDC_FILE) $(FUNC_SDC_FILE) flow/common.tcl flow/corners.tcl $(ECO_SCRIPTS) $(PARTITION_VIEW_LIBS),$(STAMPS)/route,$(BUILD)/6_eco.odb,\
	  env $(ECO_SETTINGS) $(ECO_COMMAND),$(ECO_SETTINGS))

# The top's closing round on the ECO's result (flow/closure_top.sh): input pin registers
# back on their taps, the ECO route's marker nets routed again, slew and hold repaired once
# more on the routed extraction, with its own incremental route
ifeq ($(LEVEL),hank_pdc)
closure: eco
	$(call run_stage,closure,$(SDC_FILE) $(FUNC_SDC_FILE) flow/common.tcl flow/corners.tcl $(ECO_SCRIPTS) flow/closure_top.sh $(PARTITION_VIEW_LIBS),$(STAMPS)/eco,$(BUILD)/6_closure.odb,\
	  bash flow/closure_top.sh)

# The links' input windows on the closure's result (flow/windows.sh): flat timing counts
# their port budgets from the partitions' registers too, about 15 ps later at SS and 6.6 ps
# earlier at FF than sign-off at the top alone
windows: closure
	$(call run_stage,windows,$(SDC_FILE) $(FUNC_SDC_FILE) flow/common.tcl flow/corners.tcl $(ECO_SCRIPTS) flow/windows.sh flow/windows.tcl $(PARTITION_VIEW_LIBS),$(STAMPS)/closure,$(BUILD)/6_windows.odb,\
	  bash flow/windows.sh)
FINAL_AFTER := windows
FINAL_INPUT := 6_windows
else
# The partition's hold chains of faster flavours on the ECO's result (flow/holds.sh)
holds: eco
	$(call run_stage,holds,$(SDC_FILE) $(FUNC_SDC_FILE) flow/common.tcl flow/corners.tcl $(ECO_SCRIPTS) flow/holds.sh,$(STAMPS)/eco,$(BUILD)/6_holds.odb,\
	  bash flow/holds.sh)
FINAL_AFTER := holds
FINAL_INPUT := 6_holds
endif

final: $(FINAL_AFTER)
	$(call run_stage,final,flow/common.tcl flow/final.tcl flow/stream_gds.py $(PARTITION_GDS),$(STAMPS)/$(FINAL_AFTER),$(BUILD)/final.gds,\
	  FINAL_INPUT=$(FINAL_INPUT) $(OPENROAD) flow/final.tcl)

# Hand-off views of the routed level, one corner a session
views: final
	$(call run_stage,views,$(SDC_FILE) $(FUNC_SDC_FILE) constraints/$(LEVEL)_shift.sdc signoff/$(LEVEL).toml $(ABSTRACT_SDC_FILE) flow/common.tcl flow/corners.tcl flow/views.tcl flow/liberty_buses.py $(PARTITION_VIEW_LIBS),$(STAMPS)/final,$(BUILD)/abstract/$(LEVEL)_fast.lib,\
	  VIEW_CORNER=ss $(OPENROAD) flow/views.tcl && VIEW_CORNER=tt $(OPENROAD) flow/views.tcl && \
	  VIEW_CORNER=ff $(OPENROAD) flow/views.tcl)

# CI: the partition through global placement, then the checks that must hold there
place-ci:
	$(MAKE) global_place LEVEL=hank_channel BUILD=build/hank_channel
	$(MAKE) check-ci LEVEL=hank_channel BUILD=build/hank_channel

check-ci:
	@mkdir -p $(LOGS)
	@rm -f $(REPORTS)/check_ci.rpt; $(OPENROAD) flow/check.tcl > $(LOGS)/check_ci.log 2>&1; status=$$?; \
	  cat $(REPORTS)/check_ci.rpt 2>/dev/null || tail -20 $(LOGS)/check_ci.log; exit $$status

# The project's own checks of the targets that signoff does not measure, on the latest stage
STAGE ?= $(if $(wildcard $(BUILD)/final.odb),final,4_place)

scan-sim:
	@mkdir -p $(REPORTS)
	set -o pipefail; python3 scripts/scan_shift_sim.py $(BUILD)/$(STAGE).v | tee $(REPORTS)/scan_sim.txt

xcheck:
	@mkdir -p $(REPORTS)
	set -o pipefail; python3 scripts/reset_xcheck.py $(BUILD)/$(STAGE).v | tee $(REPORTS)/xcheck.txt

cell-shares:
	@mkdir -p $(REPORTS)
	set -o pipefail; python3 scripts/cell_shares.py $(BUILD)/$(STAGE).odb | tee $(REPORTS)/cell_shares.txt

clock-slew:
	@mkdir -p $(REPORTS)
	set -o pipefail; DATABASE=$(BUILD)/$(STAGE).odb $(OPENROAD) scripts/clock_slew.tcl | tee $(REPORTS)/clock_slew.txt

# Own proofs that surviving mutants of the top change no output (scripts/mutant_proofs.py)
mutant-proofs:
	python3 scripts/mutant_proofs.py

power-ratios:
	@mkdir -p $(REPORTS)
	set -o pipefail; python3 scripts/power_ratios.py | tee $(REPORTS)/power_ratios.txt

signoff-scripts: scan-sim xcheck cell-shares clock-slew

# Placement picture of a level for runs/ (flops coloured by unit)
picture:
	@mkdir -p $(REPORTS)
	echo 'read_db $(BUILD)/$(STAGE).odb; write_def $(BUILD)/$(STAGE).def' > $(BUILD)/picture.tcl
	$(OPENROAD) $(BUILD)/picture.tcl > $(LOGS)/picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd placed=$(BUILD)/$(STAGE).def \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(EXTRA_LEFS)" \
	  -rd out=$(REPORTS)/$(LEVEL)_$(STAGE).png

# Landing checks, the test command of the README
ci:
	bash scripts/ci.sh

clean-level:
	rm -rf $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/1_synth.v

# Sign-off from a clean checkout: both levels to GDS and views, signoff on each, then the
# project's own checks on the final results. The top's build must not inherit the
# partition's floorplan settings, which this make exports: they enter the top's stage
# stamps and rebuild it from synthesis. Every step runs even after one has failed,
# and the target fails at the end if any did.
SIGNOFF_LOGS := build/signoff/scripts
# The views stage extracts the final database. Until it has run, the last routing extraction stands in.
newest_spef = $$(ls -t build/$(1)/abstract/$(1).spef build/$(1)/6_windows.spef build/$(1)/6_closure.spef build/$(1)/6_eco.spef build/$(1)/6_route.spef 2>/dev/null | head -1)

define signoff_step
	@mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); \
	if ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "$(1): $$result in $$(( $$(date +%s) - start )) s ($$(tail -1 $(SIGNOFF_LOGS)/$(1).log))" | tee -a $(SIGNOFF_LOGS)/summary.txt
endef

.PHONY: signoff
signoff: export SCRIPTS_SCRATCH := $(SIGNOFF_LOGS)/work
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/summary.txt
	$(call signoff_step,channel_build,$(MAKE) final views LEVEL=hank_channel)
	$(call signoff_step,top_build,env -u CORE_UTILIZATION -u ASPECT_RATIO $(MAKE) final views LEVEL=hank_pdc)
	$(call signoff_step,channel_signoff,signoff run signoff/hank_channel.toml --out build/signoff/hank_channel)
	$(call signoff_step,top_signoff,signoff run signoff/hank_pdc.toml --out build/signoff/hank_pdc)
	$(call signoff_step,flat_timing,python3 scripts/flat_timing.py --work $(SIGNOFF_LOGS)/flat_timing)
	$(call signoff_step,scan_channel,python3 scripts/scan_shift_sim.py build/hank_channel/final.v)
	$(call signoff_step,scan_top,python3 scripts/scan_shift_sim.py build/hank_pdc/final.v --partition build/hank_channel/final.v)
	$(call signoff_step,reset_xcheck,python3 scripts/reset_xcheck.py build/hank_pdc/final.v --partition build/hank_channel/final.v)
	$(call signoff_step,cell_shares_channel,python3 scripts/cell_shares.py build/hank_channel/final.odb)
	$(call signoff_step,cell_shares_top,python3 scripts/cell_shares.py build/hank_pdc/final.odb --partition build/hank_channel/final.odb)
	$(call signoff_step,clock_slew_channel,spef=$(call newest_spef,hank_channel); \
	  DATABASE=build/hank_channel/final.odb SPEF_SS=$$spef SPEF_FF=$$spef $(OPENROAD) scripts/clock_slew.tcl)
	$(call signoff_step,clock_slew_top,spef=$(call newest_spef,hank_pdc); \
	  DATABASE=build/hank_pdc/final.odb SPEF_SS=$$spef SPEF_FF=$$spef $(OPENROAD) scripts/clock_slew.tcl)
	$(call signoff_step,power_ratios,python3 scripts/power_ratios.py)
	$(call signoff_step,mutant_proofs,python3 scripts/mutant_proofs.py --work $(SIGNOFF_LOGS)/mutant_proofs)
	@echo "summary in $(SIGNOFF_LOGS)/summary.txt"; ! grep -q FAILED $(SIGNOFF_LOGS)/summary.txt
