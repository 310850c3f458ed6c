# Physical flow of the array

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/..)
TOOLS_DIR := $(ROOT)/tools
BUILD ?= $(ROOT)/build
include $(TOOLS_DIR)/tools.mk

THREADS ?= 4
export THREADS
export FLOW_HOME

LEVELS := row_encoder stream_writer cabac_array
STAGES := synth floorplan pdn scan place stitch placed cts grt route final
PARTITIONS := row_encoder stream_writer
PYTHON ?= python3

# A grade of the part
# The 800 MHz part leaves these empty. A grade builds every level in a build
# folder of its own (BUILD), from the RTL under RTL_ROOT, with the settings
# in GRADE_SETTINGS read over the level's own, the constraints that EXTRA_SDC
# lists read after the level's, and the functional core period CORE_PERIOD_PS.
RTL_ROOT ?= $(ROOT)
GRADE_SETTINGS ?=
EXTRA_SDC ?=
CORE_PERIOD_PS ?=
EXTRA_DONT_USE ?=
export GRADE_SETTINGS EXTRA_DONT_USE
export EXTRA_SDC_FILE := $(EXTRA_SDC)
ifneq ($(CORE_PERIOD_PS),)
export CORE_PERIOD_PS
endif
# Words and files that a grade adds to each stage's stamp
GRADE_WORDS := $(CORE_PERIOD_PS) $(EXTRA_DONT_USE)
PIN_REFERENCE ?=
export PIN_REFERENCE
# Settings files of another grade that GRADE_SETTINGS reads, for the stamps
SETTINGS_SHARED ?=
# A level's synthesis period, where it differs from the flow's
# (SYNTH_PERIOD_PS_stream_writer, for example): synthesis alone reads it.
grade_files = $(if $(GRADE_SETTINGS),$(GRADE_SETTINGS)/$(1).tcl $(GRADE_SETTINGS)/spares.tcl) $(SETTINGS_SHARED) $(EXTRA_SDC) \
    $(if $(PIN_REFERENCE),$(PIN_REFERENCE)/$(1)/2_1_floorplan.def)

# Sources of each level
COMMON_RTL := $(RTL_ROOT)/rtl/common/cabac_pkg.sv $(filter-out %/cabac_pkg.sv,$(sort $(wildcard $(RTL_ROOT)/rtl/common/*.sv)))
RTL_row_encoder := $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/rtl/row_encoder/*.sv))
RTL_stream_writer := $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/rtl/stream_writer/*.sv))
RTL_cabac_array := $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/rtl/top/*.sv)) \
    $(RTL_ROOT)/rtl/row_encoder/row_encoder.sv $(RTL_ROOT)/rtl/stream_writer/stream_writer.sv
BLACKBOXES_cabac_array := row_encoder stream_writer

# Views of the partitions, for the top
# The top is built on the routed partitions' views. PARTITION_VIEWS=placed
# takes the placed partitions' estimates instead, to try a floorplan early.
PARTITION_VIEWS ?= final
ifeq ($(PARTITION_VIEWS),placed)
BLOCK_LEF_cabac_array := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/placed_views/$(part).lef)
BLOCK_LIB_cabac_array := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/placed_views/$(part)_SS.lib)
else
BLOCK_LEF_cabac_array := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/$(part).lef)
BLOCK_LIB_cabac_array := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/$(part)_SS.lib)
endif
BLOCK_GDS_cabac_array := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/6_final.gds)
# The tree and the stages after it time the slow and fast corners
CORNER_LIBS_cabac_array := $(BLOCK_LIB_cabac_array) $(patsubst %_SS.lib,%_FF.lib,$(BLOCK_LIB_cabac_array))

# Files that every stage of the router reads
PNR_COMMON := $(FLOW_DIR)/common.tcl

.PHONY: all help FORCE layout views $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(LEVELS))) \
    $(addprefix views-,$(PARTITIONS)) $(addprefix placed-views-,$(PARTITIONS)) \
    $(foreach target,check gds clock picture layout,$(addprefix $(target)-,$(LEVELS)))

all: $(addprefix placed-,$(LEVELS))

# Every level to GDS, partitions first
layout: $(addprefix layout-,$(LEVELS))

# Timing views and abstracts of the routed partitions
views: $(addprefix views-,$(PARTITIONS))

help:
	@echo "targets: STAGE-LEVEL, gds-LEVEL, clock-LEVEL, picture-LEVEL, layout-LEVEL,"
	@echo "         views-PARTITION, placed-views-PARTITION, check-LEVEL, layout, views"
	@echo "stages:  $(STAGES)"
	@echo "levels:  $(LEVELS)"

FORCE:

# Stage rules of one level
# Each stage reads the previous stage's database and saves its own under
# build/LEVEL/. Its database depends only on a content stamp of its inputs,
# so a stage is redone when what it reads changes, not when a date does.
# $(1) level
define level_rules
$(1)_ENV := LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) SDC_FILE=$(ROOT)/constraints/$(1).sdc \
    BLOCK_LEF="$(BLOCK_LEF_$(1))" BLOCK_LIB="$(BLOCK_LIB_$(1))"

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_1_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/2_2_pdn.odb
scan-$(1): $(BUILD)/$(1)/2_3_scan.odb
place-$(1): $(BUILD)/$(1)/3_1_place.odb
stitch-$(1): $(BUILD)/$(1)/3_2_stitch.odb
placed-$(1): $(BUILD)/$(1)/3_3_placed.def
cts-$(1): $(BUILD)/$(1)/4_cts.odb
grt-$(1): $(BUILD)/$(1)/5_1_grt.odb
route-$(1): $(BUILD)/$(1)/5_2_route.odb
final-$(1): $(BUILD)/$(1)/6_final.def
check-$(1): $(BUILD)/$(1)/3_3_placed.def
	$(PYTHON) $(FLOW_DIR)/check_targets.py --level $(1) --def $$< --settings $(FLOW_DIR)/settings/$(1).tcl

$(BUILD)/$(1)/stamps/synth: FORCE
	@sh $(FLOW_DIR)/stamp.sh $$@ $(THREADS) "$(GRADE_WORDS)" $(BLACKBOXES_$(1)) $(SYNTH_PERIOD_PS_$(1)) -- $(RTL_$(1)) \
	    $(ROOT)/constraints/$(1).sdc $(SYNTH_SCRIPT) $(BLOCK_LIB_$(1))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== synth $(1)"
	$(if $(SYNTH_PERIOD_PS_$(1)),CORE_PERIOD_PS=$(SYNTH_PERIOD_PS_$(1))) DESIGN=$(1) RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
	    BLOCK_LIBS="$(BLOCK_LIB_$(1))" SDC_FILE=$(ROOT)/constraints/$(1).sdc \
	    OUT_DIR=$(BUILD)/$(1)/synth \
	    $(SYNTH_RUN) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	cp $(BUILD)/$(1)/synth/synth.v $$@
	@grep -E "^(cells|registers|area|worst slack|total negative)" $(BUILD)/$(1)/logs/1_synth.log

$(call stage_rule,$(1),floorplan,2_1_floorplan,1_synth.v,floorplan.tcl floorplan_$(1).tcl settings/$(1).tcl $(ROOT)/constraints/$(1).sdc $(BLOCK_LEF_$(1)))
$(call stage_rule,$(1),pdn,2_2_pdn,2_1_floorplan.odb,pdn.tcl settings/$(1).tcl)
$(call stage_rule,$(1),scan,2_3_scan,2_2_pdn.odb,scan.tcl)
$(call stage_rule,$(1),place,3_1_place,2_3_scan.odb,place.tcl settings/$(1).tcl)
$(call stage_rule,$(1),stitch,3_2_stitch,3_1_place.odb,stitch.tcl settings/$(1).tcl)
$(call stage_rule,$(1),placed,3_3_placed,3_2_stitch.odb,placed.tcl spares.tcl settings/spares.tcl settings/$(1).tcl)
$(call stage_rule,$(1),cts,4_cts,3_3_placed.odb,cts.tcl corners.tcl settings/$(1).tcl $(ROOT)/constraints/$(1).sdc $(CORNER_LIBS_$(1)))
$(call stage_rule,$(1),grt,5_1_grt,4_cts.odb,grt.tcl corners.tcl settings/$(1).tcl $(CORNER_LIBS_$(1)))
$(call stage_rule,$(1),route,5_2_route,5_1_grt.odb,route.tcl corners.tcl settings/$(1).tcl $(CORNER_LIBS_$(1)))
$(call stage_rule,$(1),final,6_final,5_2_route.odb,final.tcl corners.tcl $(CORNER_LIBS_$(1)))

$(BUILD)/$(1)/3_3_placed.def: $(BUILD)/$(1)/3_3_placed.odb
$(BUILD)/$(1)/6_final.def: $(BUILD)/$(1)/6_final.odb
$(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/6_final.odb
$(BUILD)/$(1)/reports/6_final_clock_arrivals.txt: $(BUILD)/$(1)/6_final.odb

gds-$(1): $(BUILD)/$(1)/6_final.gds
clock-$(1): $(BUILD)/$(1)/reports/clock.txt
picture-$(1): $(BUILD)/$(1)/reports/layout.png
layout-$(1): gds-$(1) clock-$(1) picture-$(1)

# Stream the final DEF with the cells' and blocks' layouts
$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/6_final.def FORCE
	@sh $(FLOW_DIR)/stamp.sh $$@ -- $(BUILD)/$(1)/6_final.def $(FLOW_DIR)/def2gds.py \
	    $(BLOCK_LEF_$(1)) $(BLOCK_GDS_$(1))

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/stamps/gds
	@echo "== gds $(1)"
	$(PYTHON) $(FLOW_DIR)/def2gds.py --def $(BUILD)/$(1)/6_final.def --top $(1) \
	    $(addprefix --lef ,$(BLOCK_LEF_$(1))) $(addprefix --block-gds ,$(BLOCK_GDS_$(1))) \
	    --allow-empty 'fakeram.*' --out $$@ > $(BUILD)/$(1)/logs/6_gds.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/$(1)/logs/6_gds.log

# Report the clock tree of the routed level
$(BUILD)/$(1)/reports/clock.txt: $(BUILD)/$(1)/reports/6_final_clock_arrivals.txt $(FLOW_DIR)/report_clock.py
	$(PYTHON) $(FLOW_DIR)/report_clock.py --level $(1) --arrivals $$< --out $$@

# Draw the routed level
$(BUILD)/$(1)/reports/layout.png: $(BUILD)/$(1)/6_final.def $(FLOW_DIR)/picture.tcl
	LEVEL=$(1) DEF_FILE=$$< IMAGE_FILE=$$@ BLOCK_LEF="$(BLOCK_LEF_$(1))" \
	    $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/picture.log; exit 1; }
endef

# One stage of the router
# $(1) level, $(2) stage, $(3) output, $(4) input, $(5) scripts and settings
define stage_rule
$(BUILD)/$(1)/stamps/$(2): $(BUILD)/$(1)/$(4) FORCE
	@sh $(FLOW_DIR)/stamp.sh $$@ $(THREADS) "$(GRADE_WORDS)" -- $(BUILD)/$(1)/$(4) $(PNR_COMMON) \
	    $(addprefix $(FLOW_DIR)/,$(filter-out /%,$(5))) $(filter /%,$(5)) $(call grade_files,$(1))

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "== $(2) $(1)"
	$$($(1)_ENV) $(PNR_RUN) $(FLOW_DIR)/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
	@grep -E "^($(2)|floorplan|scan|stitch|placed):" $(BUILD)/$(1)/logs/$(3).log || true
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Views of a partition for the top
# The abstract and one timing model a corner, each corner in a session of its
# own, from the routed database and its extracted parasitics.
# $(1) partition
define view_rules
views-$(1): $(BUILD)/$(1)/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/$(1)_$(corner).lib)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/6_final.odb $(FLOW_DIR)/abstract.tcl
	@echo "== abstract $(1)"
	LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) SDC_FILE=$(ROOT)/constraints/$(1).sdc \
	    $(PNR_RUN) $(FLOW_DIR)/abstract.tcl > $(BUILD)/$(1)/logs/abstract.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/abstract.log; exit 1; }

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(FLOW_DIR)/timing_model.tcl \
    $(FLOW_DIR)/corners.tcl $(ROOT)/constraints/$(1).sdc
	@echo "== timing model $(1) $$*"
	LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) SDC_FILE=$(ROOT)/constraints/$(1).sdc SDC_FOR_VIEWS=1 CORNER=$$* \
	    $(PNR_RUN) $(FLOW_DIR)/timing_model.tcl > $(BUILD)/$(1)/logs/timing_model_$$*.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/timing_model_$$*.log; exit 1; }
	@grep "^timing model:" $(BUILD)/$(1)/logs/timing_model_$$*.log

# Views of the placed partition, for an early floorplan of the top
placed-views-$(1): $(BUILD)/$(1)/placed_views/$(1).lef

$(BUILD)/$(1)/placed_views/$(1).lef: $(BUILD)/$(1)/3_3_placed.odb $(FLOW_DIR)/views.tcl
	@mkdir -p $(BUILD)/$(1)/placed_views
	@echo "== views $(1)"
	LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) SDC_FILE=$(ROOT)/constraints/$(1).sdc SDC_FOR_VIEWS=1 \
	    $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(BUILD)/$(1)/logs/views.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/views.log; exit 1; }

$(BUILD)/$(1)/placed_views/$(1)_SS.lib: $(BUILD)/$(1)/placed_views/$(1).lef
endef

$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition))))

$(foreach stage,cts grt route final,$(BUILD)/cabac_array/stamps/$(stage)): $(CORNER_LIBS_cabac_array)

# B stepping
# The ECO reads a level's routed A database and writes the B database,
# netlist, DEF, SPEF, GDS and picture into build/LEVEL/b/. The B top starts
# from the A top and reads the B partitions' views. The partitions' outlines
# and pins are frozen, so the top keeps the abstracts of its start.
B_SDC := $(ROOT)/constraints/b_stepping.sdc
B_BLOCK_LEF_cabac_array := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/b/$(part).lef)
B_BLOCK_LIB_cabac_array := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/b/$(part)_SS.lib)
B_BLOCK_GDS_cabac_array := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/b/6_final.gds)
B_CORNER_LIBS_cabac_array := $(B_BLOCK_LIB_cabac_array) $(patsubst %_SS.lib,%_FF.lib,$(B_BLOCK_LIB_cabac_array))

.PHONY: layout-b views-b $(foreach target,eco gds-b picture-b layout-b,$(addprefix $(target)-,$(LEVELS))) \
    $(addprefix views-b-,$(PARTITIONS))

# Every level's B stepping, partitions first
layout-b: $(addprefix layout-b-,$(LEVELS))
views-b: $(addprefix views-b-,$(PARTITIONS))

# $(1) level
define eco_rules
eco-$(1): $(BUILD)/$(1)/b/6_final.odb
gds-b-$(1): $(BUILD)/$(1)/b/6_final.gds
picture-b-$(1): $(BUILD)/$(1)/b/reports/layout.png
layout-b-$(1): gds-b-$(1) picture-b-$(1)

$(BUILD)/$(1)/b/stamps/eco: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef FORCE
	@sh $(FLOW_DIR)/stamp.sh $$@ $(THREADS) -- $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
	    $(PNR_COMMON) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/settings/eco_b.tcl \
	    $(FLOW_DIR)/settings/$(1).tcl $(ROOT)/constraints/$(1).sdc $(B_SDC) $(B_CORNER_LIBS_$(1))

$(BUILD)/$(1)/b/6_final.odb: $(BUILD)/$(1)/b/stamps/eco
	@mkdir -p $(BUILD)/$(1)/b/logs
	@echo "== eco $(1)"
	LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) SDC_FILE=$(ROOT)/constraints/$(1).sdc B_SDC_FILE=$(B_SDC) \
	    BLOCK_LEF="$(BLOCK_LEF_$(1))" BLOCK_LIB="$(B_BLOCK_LIB_$(1))" \
	    $(PNR_RUN) $(FLOW_DIR)/eco.tcl > $(BUILD)/$(1)/b/logs/eco.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/b/logs/eco.log; exit 1; }
	@grep "^eco:" $(BUILD)/$(1)/b/logs/eco.log

$(BUILD)/$(1)/b/6_final.def $(BUILD)/$(1)/b/6_final.spef $(BUILD)/$(1)/b/6_final.v: $(BUILD)/$(1)/b/6_final.odb

# Stream the B database with the cells' and blocks' layouts
$(BUILD)/$(1)/b/stamps/gds: $(BUILD)/$(1)/b/6_final.def FORCE
	@sh $(FLOW_DIR)/stamp.sh $$@ -- $(BUILD)/$(1)/b/6_final.def $(FLOW_DIR)/def2gds.py \
	    $(B_BLOCK_LEF_$(1)) $(B_BLOCK_GDS_$(1))

$(BUILD)/$(1)/b/6_final.gds: $(BUILD)/$(1)/b/stamps/gds
	@echo "== gds $(1) B stepping"
	$(PYTHON) $(FLOW_DIR)/def2gds.py --def $(BUILD)/$(1)/b/6_final.def --top $(1) \
	    $(addprefix --lef ,$(B_BLOCK_LEF_$(1))) $(addprefix --block-gds ,$(B_BLOCK_GDS_$(1))) \
	    --allow-empty 'fakeram.*' --out $$@ > $(BUILD)/$(1)/b/logs/6_gds.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/b/logs/6_gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/$(1)/b/logs/6_gds.log

# Draw the B database
$(BUILD)/$(1)/b/reports/layout.png: $(BUILD)/$(1)/b/6_final.def $(FLOW_DIR)/picture.tcl
	LEVEL=$(1) DEF_FILE=$$< IMAGE_FILE=$$@ BLOCK_LEF="$(B_BLOCK_LEF_$(1))" \
	    $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl > $(BUILD)/$(1)/b/logs/picture.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/b/logs/picture.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# Views of a partition's B database, for the top and for hand-off
# $(1) partition
define eco_view_rules
views-b-$(1): $(BUILD)/$(1)/b/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/b/$(1)_$(corner).lib)

$(BUILD)/$(1)/b/$(1).lef: $(BUILD)/$(1)/b/6_final.odb $(FLOW_DIR)/abstract.tcl
	@echo "== abstract $(1) B stepping"
	LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1)/b SDC_FILE=$(ROOT)/constraints/$(1).sdc \
	    $(PNR_RUN) $(FLOW_DIR)/abstract.tcl > $(BUILD)/$(1)/b/logs/abstract.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/b/logs/abstract.log; exit 1; }

$(BUILD)/$(1)/b/$(1)_%.lib: $(BUILD)/$(1)/b/6_final.odb $(BUILD)/$(1)/b/6_final.spef $(FLOW_DIR)/timing_model.tcl \
    $(FLOW_DIR)/corners.tcl $(ROOT)/constraints/$(1).sdc
	@echo "== timing model $(1) B stepping $$*"
	LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1)/b SDC_FILE=$(ROOT)/constraints/$(1).sdc SDC_FOR_VIEWS=1 CORNER=$$* \
	    $(PNR_RUN) $(FLOW_DIR)/timing_model.tcl > $(BUILD)/$(1)/b/logs/timing_model_$$*.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/b/logs/timing_model_$$*.log; exit 1; }
	@grep "^timing model:" $(BUILD)/$(1)/b/logs/timing_model_$$*.log
endef

$(foreach partition,$(PARTITIONS),$(eval $(call eco_view_rules,$(partition))))

# Views of the top, for hand-off
# $(1) folder under build/cabac_array (empty for A, b/ for B), $(2) its
# partitions' slow views
define top_view_rules
$(BUILD)/cabac_array/$(1)cabac_array.lef: $(BUILD)/cabac_array/$(1)6_final.odb $(FLOW_DIR)/abstract.tcl
	@echo "== abstract cabac_array $(1)"
	LEVEL=cabac_array LEVEL_BUILD=$(BUILD)/cabac_array/$(1) SDC_FILE=$(ROOT)/constraints/cabac_array.sdc \
	    BLOCK_LEF="$(BLOCK_LEF_cabac_array)" BLOCK_LIB="$(2)" \
	    $(PNR_RUN) $(FLOW_DIR)/abstract.tcl > $(BUILD)/cabac_array/$(1)logs/abstract.log 2>&1 \
	    || { tail -30 $(BUILD)/cabac_array/$(1)logs/abstract.log; exit 1; }

$(BUILD)/cabac_array/$(1)cabac_array_%.lib: $(BUILD)/cabac_array/$(1)6_final.odb $(BUILD)/cabac_array/$(1)6_final.spef \
    $(FLOW_DIR)/timing_model.tcl $(FLOW_DIR)/corners.tcl $(ROOT)/constraints/cabac_array.sdc $(2)
	@echo "== timing model cabac_array $(1) $$*"
	LEVEL=cabac_array LEVEL_BUILD=$(BUILD)/cabac_array/$(1) SDC_FILE=$(ROOT)/constraints/cabac_array.sdc \
	    SDC_FOR_VIEWS=1 CORNER=$$* BLOCK_LEF="$(BLOCK_LEF_cabac_array)" BLOCK_LIB="$(2)" \
	    $(PNR_RUN) $(FLOW_DIR)/timing_model.tcl > $(BUILD)/cabac_array/$(1)logs/timing_model_$$*.log 2>&1 \
	    || { tail -30 $(BUILD)/cabac_array/$(1)logs/timing_model_$$*.log; exit 1; }
endef

$(eval $(call top_view_rules,,$(BLOCK_LIB_cabac_array)))
$(eval $(call top_view_rules,b/,$(B_BLOCK_LIB_cabac_array)))

.PHONY: handoff
TOP_VIEWS := cabac_array.lef cabac_array_SS.lib cabac_array_TT.lib cabac_array_FF.lib

# Hand-off views of every level at every stepping
handoff: layout layout-b layout-c layout-d $(addprefix $(BUILD)/cabac_array/,$(TOP_VIEWS)) $(addprefix $(BUILD)/cabac_array/b/,$(TOP_VIEWS)) \
    $(addprefix $(BUILD)/cabac_array/c/,$(TOP_VIEWS)) $(addprefix $(BUILD)/cabac_array/d/,$(TOP_VIEWS))
	@for stepping in a b c; do \
	  for level in $(LEVELS); do \
	    THREADS=$(THREADS) BUILD=$(BUILD) sh $(FLOW_DIR)/handoff.sh $$stepping $$level || exit 1; \
	  done; \
	done
	THREADS=$(THREADS) BUILD=$(BUILD) sh $(FLOW_DIR)/handoff.sh d cabac_array

# Hand-off views of every level of a grade, from its own BUILD
# HANDOFF_NAME names the views' folder: g900 for the 900 MHz grade, compact
# for the compact derivative.
HANDOFF_NAME ?= g900
.PHONY: handoff-grade
handoff-grade: layout $(addprefix $(BUILD)/cabac_array/,$(TOP_VIEWS))
	@for level in $(LEVELS); do \
	  THREADS=$(THREADS) BUILD=$(BUILD) sh $(FLOW_DIR)/handoff.sh $(HANDOFF_NAME) $$level || exit 1; \
	done

$(BUILD)/cabac_array/b/stamps/eco: $(B_CORNER_LIBS_cabac_array)
$(BUILD)/cabac_array/b/stamps/gds: $(B_BLOCK_GDS_cabac_array)
layout-b-cabac_array: $(addprefix layout-b-,$(PARTITIONS))
layout-b-row_encoder layout-b-stream_writer: layout-b-%: views-b-%

# The top routes over the partitions' own GDS
$(BUILD)/cabac_array/stamps/gds: $(BLOCK_GDS_cabac_array)
layout-cabac_array: $(addprefix layout-,$(PARTITIONS))
layout-row_encoder layout-stream_writer: layout-%: views-%

# The top starts from the partitions' views
$(BUILD)/cabac_array/stamps/synth: $(BLOCK_LIB_cabac_array)
$(BUILD)/cabac_array/stamps/floorplan: $(BLOCK_LEF_cabac_array)

# C stepping
# The RTL, model and bench changes are patches in eco/c_stepping/, which a
# copy of the project under build/c/src takes. The ECO reads a level's routed
# B database and writes the C database into build/LEVEL/c/. The row encoder
# also takes a function patch, made from the patched RTL's netlist. Every
# level gets spare cells. The C top starts from the B top and reads the C
# partitions' views.
C_SRC := $(BUILD)/c/src
# The patches change files and add none, so the copy's file list follows
# the release's, which make reads before the copy exists.
C_RTL_row_encoder := $(patsubst $(ROOT)/%,$(C_SRC)/%,$(RTL_row_encoder))
C_BLOCK_LIB_cabac_array := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/c/$(part)_SS.lib)
C_BLOCK_GDS_cabac_array := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/c/6_final.gds)
C_CORNER_LIBS_cabac_array := $(C_BLOCK_LIB_cabac_array) $(patsubst %_SS.lib,%_FF.lib,$(C_BLOCK_LIB_cabac_array))
C_FUNCTION_PATCH_row_encoder := $(BUILD)/row_encoder/c/function_patch.tcl
C_SCRIPTS := $(FLOW_DIR)/eco_c.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/function_patch.tcl \
    $(FLOW_DIR)/settings/eco_c.tcl $(FLOW_DIR)/settings/spares.tcl

.PHONY: c-source layout-c views-c synth-c-row_encoder patch-c-row_encoder \
    $(foreach target,eco-c gds-c picture-c layout-c,$(addprefix $(target)-,$(LEVELS))) \
    $(addprefix views-c-,$(PARTITIONS))

# Every level's C stepping, partitions first
layout-c: $(addprefix layout-c-,$(LEVELS))
views-c: $(addprefix views-c-,$(PARTITIONS))

# Make the patched copy
c-source:
	@sh $(ROOT)/eco/make_copy.sh c $(C_SRC)

# Synthesize the patched row encoder
synth-c-row_encoder: $(BUILD)/row_encoder/c/1_synth.v

$(BUILD)/row_encoder/c/stamps/synth: c-source FORCE
	@sh $(FLOW_DIR)/stamp.sh $@ $(THREADS) -- $(C_RTL_row_encoder) \
	    $(ROOT)/constraints/row_encoder.sdc $(SYNTH_SCRIPT)

$(BUILD)/row_encoder/c/1_synth.v: $(BUILD)/row_encoder/c/stamps/synth
	@mkdir -p $(BUILD)/row_encoder/c/logs
	@echo "== synth row_encoder C stepping"
	DESIGN=row_encoder RTL_FILES="$(C_RTL_row_encoder)" BLACKBOXES= BLOCK_LIBS= \
	    SDC_FILE=$(ROOT)/constraints/row_encoder.sdc OUT_DIR=$(BUILD)/row_encoder/c/synth \
	    $(SYNTH_RUN) > $(BUILD)/row_encoder/c/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/row_encoder/c/logs/1_synth.log; exit 1; }
	cp $(BUILD)/row_encoder/c/synth/synth.v $@
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD)/row_encoder/c/logs/1_synth.log

# Find the changed registers and write their cones as a patch
# The cells' functions come from the slow corner's Liberty of every flavour.
# The scan outputs stay as in the start, because the synthesized netlist has
# no chains.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PATCH_LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(foreach group,INVBUF SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
        $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64 fakeram7_64x28,$(LIB_DIR)/$(macro).lib)
patch-c-row_encoder: $(C_FUNCTION_PATCH_row_encoder)

$(C_FUNCTION_PATCH_row_encoder): $(BUILD)/row_encoder/b/6_final.v $(BUILD)/row_encoder/c/1_synth.v $(FLOW_DIR)/function_patch.py
	@echo "== function patch row_encoder"
	@mkdir -p $(BUILD)/row_encoder/c/logs $(BUILD)/row_encoder/c/reports
	$(PYTHON) $(FLOW_DIR)/function_patch.py --start $(BUILD)/row_encoder/b/6_final.v \
	    --new $(BUILD)/row_encoder/c/1_synth.v --liberty $(PATCH_LIBERTY) --patch $@ --keep 'scan_out*' \
	    --report $(BUILD)/row_encoder/c/reports/function_patch.txt \
	    > $(BUILD)/row_encoder/c/logs/function_patch.log 2>&1 \
	    || { tail -30 $(BUILD)/row_encoder/c/logs/function_patch.log; exit 1; }
	@grep "^function_patch:" $(BUILD)/row_encoder/c/logs/function_patch.log | tail -n 8

# $(1) level
define c_rules
eco-c-$(1): $(BUILD)/$(1)/c/6_final.odb
gds-c-$(1): $(BUILD)/$(1)/c/6_final.gds
picture-c-$(1): $(BUILD)/$(1)/c/reports/layout.png
layout-c-$(1): gds-c-$(1) picture-c-$(1)

$(BUILD)/$(1)/c/stamps/eco: $(BUILD)/$(1)/b/6_final.odb $(BUILD)/$(1)/b/6_final.spef $(C_FUNCTION_PATCH_$(1)) FORCE
	@sh $(FLOW_DIR)/stamp.sh $$@ $(THREADS) -- $(BUILD)/$(1)/b/6_final.odb $(BUILD)/$(1)/b/6_final.spef \
	    $(PNR_COMMON) $(C_SCRIPTS) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/settings/$(1).tcl \
	    $(ROOT)/constraints/$(1).sdc $(B_SDC) $(C_FUNCTION_PATCH_$(1)) $(C_CORNER_LIBS_$(1))

$(BUILD)/$(1)/c/6_final.odb: $(BUILD)/$(1)/c/stamps/eco
	@mkdir -p $(BUILD)/$(1)/c/logs
	@echo "== eco $(1) C stepping"
	LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) SDC_FILE=$(ROOT)/constraints/$(1).sdc B_SDC_FILE=$(B_SDC) \
	    BLOCK_LEF="$(BLOCK_LEF_$(1))" BLOCK_LIB="$(C_BLOCK_LIB_$(1))" FUNCTION_PATCH=$(C_FUNCTION_PATCH_$(1)) \
	    $(PNR_RUN) $(FLOW_DIR)/eco_c.tcl > $(BUILD)/$(1)/c/logs/eco.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/c/logs/eco.log; exit 1; }
	@grep "^eco:" $(BUILD)/$(1)/c/logs/eco.log

$(BUILD)/$(1)/c/6_final.def $(BUILD)/$(1)/c/6_final.spef $(BUILD)/$(1)/c/6_final.v: $(BUILD)/$(1)/c/6_final.odb

# Stream the C database with the cells' and blocks' layouts
$(BUILD)/$(1)/c/stamps/gds: $(BUILD)/$(1)/c/6_final.def FORCE
	@sh $(FLOW_DIR)/stamp.sh $$@ -- $(BUILD)/$(1)/c/6_final.def $(FLOW_DIR)/def2gds.py \
	    $(BLOCK_LEF_$(1)) $(C_BLOCK_GDS_$(1))

$(BUILD)/$(1)/c/6_final.gds: $(BUILD)/$(1)/c/stamps/gds
	@echo "== gds $(1) C stepping"
	$(PYTHON) $(FLOW_DIR)/def2gds.py --def $(BUILD)/$(1)/c/6_final.def --top $(1) \
	    $(addprefix --lef ,$(BLOCK_LEF_$(1))) $(addprefix --block-gds ,$(C_BLOCK_GDS_$(1))) \
	    --allow-empty 'fakeram.*' --out $$@ > $(BUILD)/$(1)/c/logs/6_gds.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/c/logs/6_gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/$(1)/c/logs/6_gds.log

# Draw the C database
$(BUILD)/$(1)/c/reports/layout.png: $(BUILD)/$(1)/c/6_final.def $(FLOW_DIR)/picture.tcl
	LEVEL=$(1) DEF_FILE=$$< IMAGE_FILE=$$@ BLOCK_LEF="$(BLOCK_LEF_$(1))" \
	    $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl > $(BUILD)/$(1)/c/logs/picture.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/c/logs/picture.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call c_rules,$(level))))

# Views of a partition's C database, for the top and for hand-off
# $(1) partition
define c_view_rules
views-c-$(1): $(BUILD)/$(1)/c/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/c/$(1)_$(corner).lib)

$(BUILD)/$(1)/c/$(1).lef: $(BUILD)/$(1)/c/6_final.odb $(FLOW_DIR)/abstract.tcl
	@echo "== abstract $(1) C stepping"
	LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1)/c SDC_FILE=$(ROOT)/constraints/$(1).sdc \
	    $(PNR_RUN) $(FLOW_DIR)/abstract.tcl > $(BUILD)/$(1)/c/logs/abstract.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/c/logs/abstract.log; exit 1; }

$(BUILD)/$(1)/c/$(1)_%.lib: $(BUILD)/$(1)/c/6_final.odb $(BUILD)/$(1)/c/6_final.spef $(FLOW_DIR)/timing_model.tcl \
    $(FLOW_DIR)/corners.tcl $(ROOT)/constraints/$(1).sdc
	@echo "== timing model $(1) C stepping $$*"
	LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1)/c SDC_FILE=$(ROOT)/constraints/$(1).sdc SDC_FOR_VIEWS=1 CORNER=$$* \
	    $(PNR_RUN) $(FLOW_DIR)/timing_model.tcl > $(BUILD)/$(1)/c/logs/timing_model_$$*.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/c/logs/timing_model_$$*.log; exit 1; }
	@grep "^timing model:" $(BUILD)/$(1)/c/logs/timing_model_$$*.log
endef

$(foreach partition,$(PARTITIONS),$(eval $(call c_view_rules,$(partition))))
$(eval $(call top_view_rules,c/,$(C_BLOCK_LIB_cabac_array)))

$(BUILD)/cabac_array/c/stamps/eco: $(C_CORNER_LIBS_cabac_array)
$(BUILD)/cabac_array/c/stamps/gds: $(C_BLOCK_GDS_cabac_array)
layout-c-cabac_array: $(addprefix layout-c-,$(PARTITIONS))
layout-c-row_encoder layout-c-stream_writer: layout-c-%: views-c-%

# D stepping
# A metal-only change of the top's own logic. The RTL, model and bench
# changes are patches in eco/d_stepping/, which a copy under build/d/src
# takes after the C stepping's. The D netlist's change is synthesized onto
# the spare types (d_patch.sv) and mapped onto free spares of the routed C
# top within 20 um of the centre of what each gate joins or of any one
# point that it joins, each input taken from the copy of its net nearest
# the gate (spare_patch.py). A product of registers that the C top decodes
# far from all of them is built from its literals beside them. A patch net
# of 15 um or more, and a net of the C top whose patch loads lie 10 um or
# more from its driver, gets a spare BUFx4, which drives at most 70 um of
# wire, so a longer net gets a chain of them, the longest nets first. The
# first buffer lies within 22 um of a logic driver (Manhattan), and the
# taps of a C top net come from whichever copy of it gives the least wire.
# A net left without its buffers fails the mapping. A routed trial judges
# the mapping with extracted transitions, and the D database is built from
# it only if the trial passes. The partitions stay at the C stepping.
D_SRC := $(BUILD)/d/src
D_RTL_cabac_array := $(patsubst $(ROOT)/%,$(D_SRC)/%,$(RTL_cabac_array))
D_DIR := $(BUILD)/cabac_array/d
D_SCRIPTS := $(FLOW_DIR)/eco_d_spares.tcl $(FLOW_DIR)/settings/eco_d.tcl

.PHONY: d-source synth-d-cabac_array layout-d layout-d-cabac_array eco-d-cabac_array \
    gds-d-cabac_array picture-d-cabac_array spares-d-cabac_array trial-d-cabac_array

layout-d: layout-d-cabac_array
layout-d-cabac_array: gds-d-cabac_array picture-d-cabac_array
picture-d-cabac_array: $(D_DIR)/reports/layout.png
eco-d-cabac_array: $(D_DIR)/6_final.odb
gds-d-cabac_array: $(D_DIR)/6_final.gds

# Make the patched copy
d-source:
	@sh $(ROOT)/eco/make_copy.sh d $(D_SRC)

# Synthesize the D top, the D sign-off's synthesized netlist
synth-d-cabac_array: $(D_DIR)/1_synth.v

$(D_DIR)/stamps/synth: d-source $(C_BLOCK_LIB_cabac_array) FORCE
	@sh $(FLOW_DIR)/stamp.sh $@ $(THREADS) row_encoder stream_writer -- $(D_RTL_cabac_array) \
	    $(ROOT)/constraints/cabac_array.sdc $(SYNTH_SCRIPT) $(C_BLOCK_LIB_cabac_array)

$(D_DIR)/1_synth.v: $(D_DIR)/stamps/synth
	@mkdir -p $(D_DIR)/logs
	@echo "== synth cabac_array D stepping"
	DESIGN=cabac_array RTL_FILES="$(D_RTL_cabac_array)" BLACKBOXES="$(BLACKBOXES_cabac_array)" \
	    BLOCK_LIBS="$(C_BLOCK_LIB_cabac_array)" SDC_FILE=$(ROOT)/constraints/cabac_array.sdc \
	    OUT_DIR=$(D_DIR)/synth \
	    $(SYNTH_RUN) > $(D_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(D_DIR)/logs/1_synth.log; exit 1; }
	cp $(D_DIR)/synth/synth.v $@
	@grep -E "^(cells|registers|area|worst slack)" $(D_DIR)/logs/1_synth.log

# The D netlist's cells and the C top's patch cells
D_LIBERTY := $(PATCH_LIBERTY) $(C_BLOCK_LIB_cabac_array)

# Map the change onto the routed C top's spare cells
SPARE_LEF := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_CELLS := BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L \
    OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L
D_REACH := 20
D_TAP := 10
D_STAGE := 70
D_GATE_STAGE := 22
SPARE_ARGS = --start $(BUILD)/cabac_array/c/6_final.v --new $(D_DIR)/1_synth.v --def $(BUILD)/cabac_array/c/6_final.def \
    --lef $(SPARE_LEF) --liberty $(D_LIBERTY) --settings $(FLOW_DIR)/settings/d_patch.json \
    --binding $(D_DIR)/spares/binding.json
D_MAP_ARGS = --reach $(D_REACH) --buffer BUFx4_ASAP7_75t_L --buffer-length 15 --nearest-copies --near-ends \
    --net-centres --tap-length $(D_TAP) --stage-length $(D_STAGE) --gate-stage $(D_GATE_STAGE) --longest-first \
    --substitute-cost 2 --settle
spares-d-cabac_array: $(D_DIR)/spares/patch.tcl

$(D_DIR)/spares/patch.tcl: $(BUILD)/cabac_array/c/6_final.odb $(BUILD)/cabac_array/c/6_final.v $(D_DIR)/1_synth.v \
    $(FLOW_DIR)/spare_patch.py $(FLOW_DIR)/function_patch.py $(FLOW_DIR)/d_patch.sv $(FLOW_DIR)/settings/d_patch.json \
    $(SPARES_SYNTH_SCRIPT)
	@echo "== cabac_array D stepping: the change mapped onto spare cells"
	@mkdir -p $(D_DIR)/spares/logs $(D_DIR)/spares/reports
	$(PYTHON) $(FLOW_DIR)/spare_patch.py bind $(SPARE_ARGS) --local-products --wrapper $(D_DIR)/spares/d_patch_bound.sv \
	    > $(D_DIR)/spares/logs/bind.log 2>&1 || { tail -20 $(D_DIR)/spares/logs/bind.log; exit 1; }
	OUT_DIR=$(D_DIR)/spares/synth PATCH_TOP=d_patch_bound \
	    PATCH_FILES="$(FLOW_DIR)/d_patch.sv $(D_DIR)/spares/d_patch_bound.sv" SPARE_CELLS="$(SPARE_CELLS)" \
	    $(SPARES_SYNTH_RUN) > $(D_DIR)/spares/logs/synth.log 2>&1 || { tail -20 $(D_DIR)/spares/logs/synth.log; exit 1; }
	$(PYTHON) $(FLOW_DIR)/spare_patch.py map $(SPARE_ARGS) $(D_MAP_ARGS) \
	    --patch-netlist $(D_DIR)/spares/synth/patch.v --tcl $@ --report $(D_DIR)/spares/reports/map.txt \
	    > $(D_DIR)/spares/logs/map.log 2>&1 || { tail -20 $(D_DIR)/spares/logs/map.log; rm -f $@; exit 1; }
	@grep -E "^spare_patch: (the patch has|copies|copy|mapped|buffer|the patched)" $(D_DIR)/spares/logs/map.log

# Route the mapping on a copy in memory and time it on extracted wires
# The trial fails on a patch net or a net whose pins it changed over 90 ps,
# on any new transition miss, on router violations, on an unrouted net and
# on any figure it cannot read. A failed report is kept as routed.txt.failed.
trial-d-cabac_array: $(D_DIR)/spares/reports/routed.txt

$(D_DIR)/spares/reports/routed.txt: $(D_DIR)/spares/patch.tcl $(BUILD)/cabac_array/c/6_final.odb \
    $(BUILD)/cabac_array/c/6_final.spef $(FLOW_DIR)/spare_trial_routed.tcl $(FLOW_DIR)/settings/eco_d.tcl
	@echo "== cabac_array D stepping: routed trial of the mapping"
	@mkdir -p $(D_DIR)/spares/routed
	@rm -f $@.failed
	LEVEL=cabac_array LEVEL_BUILD=$(BUILD)/cabac_array/c SDC_FILE=$(ROOT)/constraints/cabac_array.sdc \
	    EXTRA_SDC_FILE=$(B_SDC) BLOCK_LEF="$(BLOCK_LEF_cabac_array)" BLOCK_LIB="$(C_BLOCK_LIB_cabac_array)" \
	    SPARE_PATCH=$(D_DIR)/spares/patch.tcl TRIAL_DIR=$(D_DIR)/spares TRIAL_REPORT=$@ \
	    TRIAL_ROUTED_DIR=$(D_DIR)/spares/routed \
	    $(PNR_RUN) $(FLOW_DIR)/spare_trial_routed.tcl > $(D_DIR)/spares/logs/routed.log 2>&1 \
	    || { grep "^spare_trial_routed:" $(D_DIR)/spares/logs/routed.log; tail -5 $(D_DIR)/spares/logs/routed.log; \
	    if [ -f $@ ]; then mv -f $@ $@.failed; fi; exit 1; }
	@grep "^spare_trial_routed:" $(D_DIR)/spares/logs/routed.log | grep -v "database was not written"

# Build the D database from the mapping, on the routed C top
$(D_DIR)/stamps/eco: $(BUILD)/cabac_array/c/6_final.odb $(BUILD)/cabac_array/c/6_final.spef \
    $(D_DIR)/spares/patch.tcl $(D_DIR)/spares/reports/routed.txt FORCE
	@sh $(FLOW_DIR)/stamp.sh $@ $(THREADS) -- $(BUILD)/cabac_array/c/6_final.odb $(BUILD)/cabac_array/c/6_final.spef \
	    $(PNR_COMMON) $(D_SCRIPTS) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/settings/cabac_array.tcl \
	    $(ROOT)/constraints/cabac_array.sdc $(B_SDC) $(D_DIR)/spares/patch.tcl $(C_CORNER_LIBS_cabac_array)

$(D_DIR)/6_final.odb: $(D_DIR)/stamps/eco
	@mkdir -p $(D_DIR)/logs
	@echo "== eco cabac_array D stepping, from the spare mapping"
	@grep -q "^result: PASS" $(D_DIR)/spares/reports/routed.txt || \
	    { echo "eco: FAIL the mapping's routed trial did not pass"; grep "^result:" $(D_DIR)/spares/reports/routed.txt; exit 1; }
	LEVEL=cabac_array LEVEL_BUILD=$(BUILD)/cabac_array SDC_FILE=$(ROOT)/constraints/cabac_array.sdc B_SDC_FILE=$(B_SDC) \
	    BLOCK_LEF="$(BLOCK_LEF_cabac_array)" BLOCK_LIB="$(C_BLOCK_LIB_cabac_array)" \
	    SPARE_PATCH=$(D_DIR)/spares/patch.tcl ECO_DIR=$(D_DIR) \
	    $(PNR_RUN) $(FLOW_DIR)/eco_d_spares.tcl > $(D_DIR)/logs/eco.log 2>&1 \
	    || { tail -30 $(D_DIR)/logs/eco.log; exit 1; }
	@grep "^eco:" $(D_DIR)/logs/eco.log | grep -v "nets rerouted"

$(D_DIR)/6_final.def $(D_DIR)/6_final.spef $(D_DIR)/6_final.v: $(D_DIR)/6_final.odb

# Stream the D database with the C partitions' layouts
$(D_DIR)/stamps/gds: $(D_DIR)/6_final.def $(C_BLOCK_GDS_cabac_array) FORCE
	@sh $(FLOW_DIR)/stamp.sh $@ -- $(D_DIR)/6_final.def $(FLOW_DIR)/def2gds.py \
	    $(BLOCK_LEF_cabac_array) $(C_BLOCK_GDS_cabac_array)

$(D_DIR)/6_final.gds: $(D_DIR)/stamps/gds
	@echo "== gds cabac_array D stepping"
	$(PYTHON) $(FLOW_DIR)/def2gds.py --def $(D_DIR)/6_final.def --top cabac_array \
	    $(addprefix --lef ,$(BLOCK_LEF_cabac_array)) $(addprefix --block-gds ,$(C_BLOCK_GDS_cabac_array)) \
	    --allow-empty 'fakeram.*' --out $@ > $(D_DIR)/logs/6_gds.log 2>&1 \
	    || { tail -30 $(D_DIR)/logs/6_gds.log; exit 1; }
	@grep "^gds:" $(D_DIR)/logs/6_gds.log

# Draw the D database
$(D_DIR)/reports/layout.png: $(D_DIR)/6_final.def $(FLOW_DIR)/picture.tcl
	LEVEL=cabac_array DEF_FILE=$< IMAGE_FILE=$@ BLOCK_LEF="$(BLOCK_LEF_cabac_array)" \
	    $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl > $(D_DIR)/logs/picture.log 2>&1 \
	    || { tail -30 $(D_DIR)/logs/picture.log; exit 1; }

# Draw a close-up of the D change
PYTHON_EXE ?= python3
CLOSEUP = $(PYTHON_EXE) $(FLOW_DIR)/closeup.py --lef $(SPARE_LEF)
picture-d-cabac_array: $(D_DIR)/reports/closeup.png

$(D_DIR)/reports/closeup.png: $(D_DIR)/6_final.def $(BUILD)/cabac_array/c/6_final.def $(FLOW_DIR)/closeup.py $(FLOW_DIR)/layer_changes.py
	$(PYTHON) $(FLOW_DIR)/layer_changes.py --start $(BUILD)/cabac_array/c/6_final.def --final $(D_DIR)/6_final.def \
	    --report $(D_DIR)/reports/layers.txt --marks $(D_DIR)/reports/marks.txt --lengths $(D_DIR)/reports/lengths.txt > /dev/null
	$(CLOSEUP) --def $(D_DIR)/6_final.def --marks $(D_DIR)/reports/marks.txt --out $@

# Views of the D top, for hand-off; the C partitions' views serve it
$(eval $(call top_view_rules,d/,$(C_BLOCK_LIB_cabac_array)))
layout-d-cabac_array: layout-c-cabac_array

# Trial of the D change on a grade's spares
# The D change's patch, synthesized onto the D stepping's spare types, is
# mapped onto the free spares of the grade's routed top, which already holds
# the D function, within 20 um of what each gate joins. A patch net that
# reaches 15 um from its driver gets a spare BUFx4 (or a stand-in), and an
# x2 gate stands in for an x1 one at a 2 um cost. Its nets are then
# estimated in a router session that writes nothing back, so the database
# stays as routed.
TRIAL_DIR := $(BUILD)/cabac_array/spare_trial
TRIAL_REACH := 20
TRIAL_MAP_ARGS = $(subst --reach $(D_REACH),--reach $(TRIAL_REACH),$(D_MAP_ARGS))
TRIAL_ARGS = --start $(BUILD)/cabac_array/6_final.v --new $(BUILD)/cabac_array/1_synth.v \
    --def $(BUILD)/cabac_array/6_final.def --lef $(SPARE_LEF) --liberty $(PATCH_LIBERTY) $(BLOCK_LIB_cabac_array) \
    --settings $(FLOW_DIR)/settings/d_patch.json --binding $(TRIAL_DIR)/binding.json
.PHONY: spare-trial
spare-trial: $(TRIAL_DIR)/reports/trial.txt

# Print a variable, for the tests that run one step of a rule by hand
print-%:
	@echo $($*)

# Stamp the mapping's arguments, so that a change of them maps again
$(TRIAL_DIR)/stamps/map: FORCE
	@sh $(FLOW_DIR)/stamp.sh $@ $(TRIAL_MAP_ARGS) --

$(TRIAL_DIR)/reports/trial.txt: $(TRIAL_DIR)/stamps/map $(BUILD)/cabac_array/6_final.odb $(BUILD)/cabac_array/6_final.v \
    $(BUILD)/cabac_array/1_synth.v $(FLOW_DIR)/spare_patch.py $(FLOW_DIR)/function_patch.py $(FLOW_DIR)/d_patch.sv $(FLOW_DIR)/settings/d_patch.json \
    $(FLOW_DIR)/spare_trial.tcl $(SPARES_SYNTH_SCRIPT)
	@echo "== the D change on the spares of $(BUILD)"
	@mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports
	$(PYTHON) $(FLOW_DIR)/spare_patch.py bind --trial $(TRIAL_ARGS) --wrapper $(TRIAL_DIR)/d_patch_bound.sv \
	    > $(TRIAL_DIR)/logs/bind.log 2>&1 || { tail -20 $(TRIAL_DIR)/logs/bind.log; exit 1; }
	OUT_DIR=$(TRIAL_DIR)/synth PATCH_TOP=d_patch_bound \
	    PATCH_FILES="$(FLOW_DIR)/d_patch.sv $(TRIAL_DIR)/d_patch_bound.sv" SPARE_CELLS="$(SPARE_CELLS)" \
	    $(SPARES_SYNTH_RUN) > $(TRIAL_DIR)/logs/synth.log 2>&1 || { tail -20 $(TRIAL_DIR)/logs/synth.log; exit 1; }
	$(PYTHON) $(FLOW_DIR)/spare_patch.py map $(TRIAL_ARGS) $(TRIAL_MAP_ARGS) \
	    --patch-netlist $(TRIAL_DIR)/synth/patch.v --tcl $(TRIAL_DIR)/patch.tcl --report $(TRIAL_DIR)/reports/map.txt \
	    > $(TRIAL_DIR)/logs/map.log 2>&1 || { tail -20 $(TRIAL_DIR)/logs/map.log; exit 1; }
	@grep -E "^spare_patch: (the patch has|mapped|buffer|the patched)" $(TRIAL_DIR)/logs/map.log
	LEVEL=cabac_array LEVEL_BUILD=$(BUILD)/cabac_array SDC_FILE=$(ROOT)/constraints/cabac_array.sdc \
	    BLOCK_LEF="$(BLOCK_LEF_cabac_array)" BLOCK_LIB="$(BLOCK_LIB_cabac_array)" SPARE_PATCH=$(TRIAL_DIR)/patch.tcl \
	    TRIAL_REPORT=$(TRIAL_DIR)/reports/trial.txt \
	    $(PNR_RUN) $(FLOW_DIR)/spare_trial.tcl > $(TRIAL_DIR)/logs/trial.log 2>&1 \
	    || { tail -30 $(TRIAL_DIR)/logs/trial.log; exit 1; }
	@grep "^spare_trial:" $(TRIAL_DIR)/logs/trial.log

# Route the trial's patch and time it on extracted wires
# The patch is routed in a router session that writes nothing back. The
# trial fails on a net of the patch, or one whose pins it changed, over
# TRIAL_SLEW_LIMIT_PS (90 by default), on router violations, on an unrouted
# net and on any figure it cannot read. A failed report is kept as
# routed.txt.failed.
.PHONY: spare-trial-routed
spare-trial-routed: $(TRIAL_DIR)/reports/routed.txt

$(TRIAL_DIR)/reports/routed.txt: $(TRIAL_DIR)/reports/trial.txt $(FLOW_DIR)/spare_trial_routed.tcl \
    $(BUILD)/cabac_array/6_final.odb $(BUILD)/cabac_array/6_final.spef $(FLOW_DIR)/settings/eco_d.tcl
	@echo "== routed trial of the D change on the spares of $(BUILD)"
	@mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports $(TRIAL_DIR)/routed
	@rm -f $@.failed
	LEVEL=cabac_array LEVEL_BUILD=$(BUILD)/cabac_array SDC_FILE=$(ROOT)/constraints/cabac_array.sdc \
	    BLOCK_LEF="$(BLOCK_LEF_cabac_array)" BLOCK_LIB="$(BLOCK_LIB_cabac_array)" SPARE_PATCH=$(TRIAL_DIR)/patch.tcl \
	    TRIAL_DIR=$(TRIAL_DIR) TRIAL_REPORT=$@ TRIAL_ROUTED_DIR=$(TRIAL_DIR)/routed \
	    $(PNR_RUN) $(FLOW_DIR)/spare_trial_routed.tcl > $(TRIAL_DIR)/logs/routed.log 2>&1 \
	    || { grep "^spare_trial_routed:" $(TRIAL_DIR)/logs/routed.log; tail -5 $(TRIAL_DIR)/logs/routed.log; \
	    if [ -f $@ ]; then mv -f $@ $@.failed; fi; exit 1; }
	@grep "^spare_trial_routed:" $(TRIAL_DIR)/logs/routed.log
