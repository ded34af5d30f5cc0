SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= srm_tile
THREADS ?= 4

PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_LIBS = $(PLATFORM)/lib/NLDM
# Runs side by side keep their databases apart with BUILD_ROOT.
BUILD_ROOT ?= build
BUILD = $(BUILD_ROOT)/$(LEVEL)
STAMPS = $(BUILD)/stamps
# The top reads the tile's views from TILE_VIEWS, by default those that the tile's
# own rules write. Given on the command line, the folder is read as it is and
# nothing rebuilds it, so that a top can go on against an earlier tile's views
# while the tile is rebuilt.
TILE_VIEWS ?= $(BUILD_ROOT)/srm_tile/abstract
export TILE_VIEWS
VIEWS = $(TILE_VIEWS)/srm_tile.lef $(TILE_VIEWS)/srm_tile_ss.lib $(TILE_VIEWS)/srm_tile_tt.lib \
	$(TILE_VIEWS)/srm_tile_ff.lib $(TILE_VIEWS)/srm_tile_reference_ss.txt

include flow/$(LEVEL).mk

DESIGN_srm_tile = designs/srm_tile.json
DESIGN_srm_top = design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_$(LEVEL)))

export LEVEL BUILD BUILD_ROOT THREADS DONT_USE

.PHONY: all synth floorplan pdn scan gpl place cts grt route eco final gds pictures engine-picture abstract ci latency xcheck FORCE
all: place

# STAMPS
# A stamp holds the hashes of a stage's inputs and the values of its settings.
# It is rewritten only when they change, so a stage reruns on a change of
# content and never on a date alone.
stamp = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } > $@.new && \
	{ cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# RUN-TIME LIBERTY
# Yosys reads no compressed Liberty, so the cell libraries are unpacked once.
LIB_CORNERS = SS TT FF
LIB_NAMES = $(foreach vt,LVT RVT SLVT,$(foreach corner,$(LIB_CORNERS), \
	AO_$(vt)_$(corner)_nldm_211120 INVBUF_$(vt)_$(corner)_nldm_220122 \
	OA_$(vt)_$(corner)_nldm_211120 SIMPLE_$(vt)_$(corner)_nldm_211120))
LIBERTY = $(LIB_NAMES:%=build/lib/asap7sc7p5t_%.lib)

build/lib/%.lib: $(KIT_LIBS)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@

# SYNTHESIS
SYNTH_SETTINGS = $(SYNTH_PERIOD) / $(SYNTH_VT) / $(SYNTH_MACROS) / $(SYNTH_BLACKBOXES) / \
	$(SYNTH_KEEP_MODULES) / $(SYNTH_ADDERS) / $(DONT_USE)

$(STAMPS)/synth: FORCE
	@$(call stamp,$(RTL_FILES) flow/synth.tcl,$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(STAMPS)/synth | $(LIBERTY)
	mkdir -p $(BUILD)
	RTL_FILES='$(RTL_FILES)' SYNTH_PERIOD='$(SYNTH_PERIOD)' SYNTH_VT='$(SYNTH_VT)' \
	SYNTH_MACROS='$(SYNTH_MACROS)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
	SYNTH_KEEP_MODULES='$(SYNTH_KEEP_MODULES)' SYNTH_ADDERS='$(SYNTH_ADDERS)' \
	yosys -q -l $(BUILD)/1_synth.log -c flow/synth.tcl
	cat $(BUILD)/reports/synth_stat.txt

synth: $(BUILD)/1_synth.v

# PHYSICAL STAGES
# Every stage reads the result of the one before it, the shared platform
# script, the functional constraints, the level's settings and the scripts
# that it runs.
STAGE_INPUTS = flow/common.tcl constraints/$(LEVEL).func.sdc flow/$(LEVEL).cfg.tcl
ifeq ($(LEVEL),srm_top)
STAGE_INPUTS += $(VIEWS)
endif

# stage(result, script, input, scripts that the stage runs)
define stage
$(STAMPS)/$(2): $(3) $(STAGE_INPUTS) $(4) FORCE
	@$$(call stamp,$(3) flow/$(2).tcl $(STAGE_INPUTS) $(4),$(DONT_USE))

$(BUILD)/$(1): $(STAMPS)/$(2) | $(LIBERTY)
	mkdir -p $(BUILD)/reports
	openroad -threads $(THREADS) -exit -no_init flow/$(2).tcl 2>&1 | tee $(BUILD)/$(basename $(1)).log

$(2): $(BUILD)/$(1)
endef

$(eval $(call stage,2_floorplan.odb,floorplan,$(BUILD)/1_synth.v,flow/macros.py flow/pins.py))
$(eval $(call stage,3_pdn.odb,pdn,$(BUILD)/2_floorplan.odb))
$(eval $(call stage,4_scan.odb,scan,$(BUILD)/3_pdn.odb,flow/scan.py))
$(eval $(call stage,5_gpl.odb,gpl,$(BUILD)/4_scan.odb))
$(eval $(call stage,6_place.odb,place,$(BUILD)/5_gpl.odb))
$(eval $(call stage,7_cts.odb,cts,$(BUILD)/6_place.odb,flow/report.tcl flow/cts_top.tcl flow/tile_clock_paths.tcl))
$(eval $(call stage,8_grt.odb,grt,$(BUILD)/7_cts.odb,flow/report.tcl))
$(eval $(call stage,9_route.odb,route,$(BUILD)/8_grt.odb,flow/report.tcl))
# The top's ECO times its legs against the tile's port budgets in signoff/srm_tile.toml.
ECO_INPUTS_srm_top = signoff/srm_tile.toml scripts/tile_pins.py
$(eval $(call stage,9_eco.odb,eco,$(BUILD)/9_route.odb,flow/report.tcl $(ECO_INPUTS_$(LEVEL))))
$(eval $(call stage,10_final.odb,final,$(BUILD)/9_eco.odb,flow/report.tcl))

# GDS
# The kit's cell layouts are merged into the final DEF. The top also takes the tile's GDS.
ifeq ($(LEVEL),srm_top)
GDS_BLOCKS = $(TILE_VIEWS)/srm_tile.lef $(BUILD_ROOT)/srm_tile/srm_tile.gds

$(BUILD_ROOT)/srm_tile/srm_tile.gds: FORCE
	$(MAKE) LEVEL=srm_tile gds
endif

$(STAMPS)/gds: $(BUILD)/10_final.odb flow/gds.py $(GDS_BLOCKS) FORCE
	@$(call stamp,$(BUILD)/10_final.def flow/gds.py $(GDS_BLOCKS),)

$(BUILD)/$(LEVEL).gds: $(STAMPS)/gds
	$(PYTHON_EXE) flow/gds.py $(BUILD)/10_final.def $@ $(LEVEL) $(GDS_BLOCKS) 2>&1 | tee $(BUILD)/gds.log

gds: $(BUILD)/$(LEVEL).gds

# PICTURES
# Each stage that places or routes writes a DEF for its picture. A global route's
# picture shows its congested gcells.
PICTURE_LEFS_srm_top = $(TILE_VIEWS)/srm_tile.lef
$(BUILD)/reports/%.png: $(BUILD)/%.def flow/picture.py
	$(PYTHON_EXE) flow/picture.py $< $@ $(PICTURE_LEFS_$(LEVEL)) $(wildcard $(BUILD)/reports/$*_congestion.rpt)

pictures: $(patsubst $(BUILD)/%.def,$(BUILD)/reports/%.png,$(wildcard $(BUILD)/*.def))

# The README's picture of the whole engine, with the spine's units in colours of their own.
$(BUILD)/reports/engine.png: $(BUILD)/10_final.def flow/unit_picture.py
	$(PYTHON_EXE) flow/unit_picture.py $< $@ 800 $(TILE_VIEWS)/srm_tile.lef

engine-picture: $(BUILD)/reports/engine.png

# TILE VIEWS
# The top is built against the tile's LEF, Liberty, netlist and parasitics,
# written from the routed tile. The top asks the tile's own rules for them, so
# they follow its changes. An early top may be placed against a placed tile with
# TILE_VIEW_STAGE=6_place.
TILE_VIEW_STAGE ?= 10_final
export TILE_VIEW_STAGE

ifeq ($(LEVEL),srm_tile)
$(STAMPS)/abstract: $(BUILD)/$(TILE_VIEW_STAGE).odb $(STAGE_INPUTS) FORCE
	@$(call stamp,$(BUILD)/$(TILE_VIEW_STAGE).odb flow/abstract.tcl flow/report.tcl $(STAGE_INPUTS),$(DONT_USE) $(TILE_VIEW_STAGE))

$(VIEWS) &: $(STAMPS)/abstract | $(LIBERTY)
	mkdir -p $(TILE_VIEWS) $(BUILD)/reports
	openroad -threads $(THREADS) -exit -no_init flow/abstract.tcl 2>&1 | tee $(BUILD)/abstract.log

abstract: $(VIEWS)
else ifeq ($(origin TILE_VIEWS),command line)
$(VIEWS):
	@test -f $@ || { echo "no tile view $@"; exit 1; }
else
$(VIEWS) &: FORCE
	$(MAKE) LEVEL=srm_tile abstract
endif

# TOP VIEWS
# The top's own hand-off views, written from its final database as the tile's are.
ifeq ($(LEVEL),srm_top)
TOP_VIEWS = $(BUILD)/views/srm_top.lef $(BUILD)/views/srm_top_ss.lib $(BUILD)/views/srm_top_tt.lib \
	$(BUILD)/views/srm_top_ff.lib

$(STAMPS)/abstract: $(BUILD)/10_final.odb $(STAGE_INPUTS) FORCE
	@$(call stamp,$(BUILD)/10_final.odb flow/abstract.tcl flow/report.tcl $(STAGE_INPUTS),$(DONT_USE))

$(TOP_VIEWS) &: $(STAMPS)/abstract | $(LIBERTY)
	mkdir -p $(BUILD)/views $(BUILD)/reports
	openroad -threads $(THREADS) -exit -no_init flow/abstract.tcl 2>&1 | tee $(BUILD)/abstract.log

abstract: $(TOP_VIEWS)
endif

# LEVEL TARGETS
tile-%: FORCE
	$(MAKE) LEVEL=srm_tile $*

top-%: FORCE
	$(MAKE) LEVEL=srm_top $*

# CONTINUOUS INTEGRATION
# The model tests, the latency and four-state simulations, bench, design,
# coverage and mutant checks of both levels, the tile through global placement with its
# floorplan check, and the early constraint and tap checks on the placed tile
# and the synthesized top.
ci:
	scripts/ci.sh

# OWN SIMULATIONS
latency:
	tests/latency/run

xcheck:
	tests/xcheck/run

# SIGN-OFF
# Both levels rebuilt from nothing to GDS, the sign-off command on each, and the
# project's own checks. It takes hours, so it runs outside CI.
.PHONY: signoff
signoff:
	scripts/signoff.sh

FORCE:

# PORT BUDGETS
# The top's leg at every pin of the eight tile copies against the tile's budgets, setup at SS
# and hold at FF. It reads the top's sign-off folder (OUT, by default build/signoff/srm_top)
# and the tile views that the top was built against (TILE_VIEWS).
.PHONY: port-budgets
port-budgets:
	openroad -no_init -exit scripts/port_budgets.tcl

# HAND-OFF
# Each level's views are written by its own rules and copied into one folder a level, with
# their checksums and the commit that they were built from. handoff-files copies what is there.
HANDOFF = $(BUILD_ROOT)/handoff
HANDOFF_srm_tile = $(BUILD_ROOT)/srm_tile/srm_tile.gds $(BUILD_ROOT)/srm_tile/10_final_power.v \
	$(addprefix $(TILE_VIEWS)/,srm_tile.lef srm_tile_ss.lib srm_tile_tt.lib srm_tile_ff.lib srm_tile.v \
	srm_tile_SS.spef srm_tile_TT.spef srm_tile_FF.spef srm_tile.func.sdc srm_tile.shift.sdc)
HANDOFF_srm_top = $(BUILD_ROOT)/srm_top/srm_top.gds $(BUILD_ROOT)/srm_top/10_final_power.v \
	$(addprefix $(BUILD_ROOT)/srm_top/views/,srm_top.lef srm_top_ss.lib srm_top_tt.lib srm_top_ff.lib srm_top.v \
	srm_top_SS.spef srm_top_TT.spef srm_top_FF.spef srm_top.func.sdc srm_top.shift.sdc)

# The netlist with supplies and physical cells, for LVS, is handed over as LEVEL_power.v.
define handoff_level
	for file in $(HANDOFF_$(1)); do \
	  test -s $$file || { echo "handoff: $(1) has no $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	for file in $(HANDOFF_$(1)); do \
	  name=$$(basename $$file); \
	  if [ $$name = 10_final_power.v ]; then name=$(2)_power.v; fi; \
	  cp $$file $(HANDOFF)/$(1)/$$name; \
	done
	cd $(HANDOFF)/$(1) && sha256sum $$(ls | sort) > files.sha256
	{ echo "commit $$(git rev-parse HEAD)"; \
	  changes=$$(git status --porcelain | wc -l); \
	  if [ $$changes = 0 ]; then echo "tree clean"; else echo "tree dirty, $$changes changed or untracked files"; fi; \
	  echo "tile views $(TILE_VIEWS)"; } > $(HANDOFF)/$(1)/commit.txt
	cat $(HANDOFF)/$(1)/commit.txt
endef

.PHONY: handoff handoff-files
handoff:
	$(MAKE) LEVEL=srm_tile gds abstract
	$(MAKE) LEVEL=srm_top gds abstract
	$(MAKE) handoff-files

handoff-files:
	$(call handoff_level,srm_tile,srm_tile)
	$(call handoff_level,srm_top,srm_top)
