# ============================================================================
# flow.mk : physical-design targets of tlb_slice and bannerfish_tlb
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
BUILD_DIR    ?= build
PAIR_ENTRIES ?= 8
SLICE_RTL    ?= $(sort $(wildcard rtl/slice/*.v))

export FLOW_HOME

# Eight threads a run, so that results repeat and two runs fit side by side
FLOW_THREADS := 8

# The platform sets DONT_USE_CELLS itself, so this goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_BUILD  := $(BUILD_DIR)/tlb_slice$(if $(filter-out 8,$(PAIR_ENTRIES)),_pe$(PAIR_ENTRIES))
TOP_BUILD    := $(BUILD_DIR)/bannerfish_tlb

STAGE        := flow/stage.sh
ORFS         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
OPENROAD     := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# ORFS arguments for block $(1) in folder $(2)
orfs_args = DESIGN_CONFIG=flow/$(1)/config.mk \
    WORK_HOME=$(CURDIR)/$(2) \
    RESULTS_DIR=$(CURDIR)/$(2)/results \
    LOG_DIR=$(CURDIR)/$(2)/logs \
    REPORTS_DIR=$(CURDIR)/$(2)/reports \
    OBJECTS_DIR=$(CURDIR)/$(2)/objects \
    NUM_CORES=$(FLOW_THREADS) \
    PAIR_ENTRIES=$(PAIR_ENTRIES) \
    'SLICE_RTL=$(SLICE_RTL)' \
    SLICE_ABSTRACT=$(CURDIR)/$(SLICE_BUILD)/abstract \
    'DONT_USE_CELLS=$(FLOW_DONT_USE)'

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

SYNTH_INPUTS  = $(wildcard rtl/lib/*.v) flow/synth/clock_gate.v \
    flow/common.mk:Synthesis constraints/$(1)/common.sdc constraints/$(1)/flow.sdc \
    flow/$(1)/config.mk:Synthesis
FLOOR_INPUTS  = flow/common.mk:Floorplan flow/$(1)/config.mk:Floorplan \
    flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pdn.tcl $(wildcard flow/$(1)/blockages.tcl) \
    flow/common.tcl scripts/scan_replace.tcl
PLACE_INPUTS  = flow/common.mk:Placement flow/$(1)/config.mk:Placement \
    flow/$(1)/pins.tcl flow/$(1)/place.tcl flow/repair.tcl flow/common.tcl \
    scripts/scan_stitch.tcl scripts/spare_cells.tcl
CTS_INPUTS    = flow/common.mk:CTS flow/$(1)/config.mk:CTS flow/cts.tcl $(wildcard flow/$(1)/clock.tcl)
GRT_INPUTS    = flow/$(1)/config.mk:Routing

SETTINGS      = $(FLOW_THREADS) $(PAIR_ENTRIES) $(FLOW_DONT_USE)

# ----------------------------------------------------------------------------
# tlb_slice
# ----------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-abstract slice-picture slice-check slice-ci

slice-synth:
	$(STAGE) $(SLICE_BUILD) synth "" \
	    "$(SLICE_RTL) $(call SYNTH_INPUTS,tlb_slice)" "$(SETTINGS)" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) do-yosys-canonicalize do-yosys do-1_synth

slice-floorplan: slice-synth
	$(STAGE) $(SLICE_BUILD) floorplan synth "$(call FLOOR_INPUTS,tlb_slice)" "" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) do-floorplan

slice-place: slice-floorplan
	$(STAGE) $(SLICE_BUILD) place floorplan "$(call PLACE_INPUTS,tlb_slice)" "" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) do-place

slice-cts: slice-place
	$(STAGE) $(SLICE_BUILD) cts place "$(call CTS_INPUTS,tlb_slice)" "" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) do-cts

slice-grt: slice-cts
	$(STAGE) $(SLICE_BUILD) grt cts "$(call GRT_INPUTS,tlb_slice)" "" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) do-grt

# LEF and Liberty of the slice after its clock tree, for the top, one
# corner a session
slice-abstract: slice-cts
	$(STAGE) $(SLICE_BUILD) abstract cts "scripts/write_abstract.tcl constraints/tlb_slice/func.sdc" "" \
	    env ODB=$(SLICE_BUILD)/results/4_cts.odb SDC=constraints/tlb_slice/func.sdc OUT=$(SLICE_BUILD)/abstract \
	    sh -c 'for corner in SS TT FF; do CORNER=$$corner $(OPENROAD) scripts/write_abstract.tcl || exit 1; done'

# Placement picture
slice-picture: slice-place
	ODB=$(SLICE_BUILD)/results/3_place.odb BOXES=$(SLICE_BUILD)/reports/place_boxes.txt \
	    $(OPENROAD) scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(SLICE_BUILD)/reports/place_boxes.txt \
	    -rd png=$(SLICE_BUILD)/reports/tlb_slice_placed.png

# Floorplan and scan targets on the placed slice
SLICE_CHECK = BLOCK=tlb_slice ODB=$(SLICE_BUILD)/results/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

slice-check: slice-place
	$(SLICE_CHECK)

# CI: constraints, placement and supplies, then the targets
slice-ci: slice-place
	BLOCK=tlb_slice ODB=$(SLICE_BUILD)/results/3_place.odb SDC=constraints/tlb_slice/flow.sdc \
	    $(OPENROAD) scripts/check_setup.tcl
	$(SLICE_CHECK)

# ----------------------------------------------------------------------------
# bannerfish_tlb
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-picture top-check top-ci

top-synth: slice-abstract
	$(STAGE) $(TOP_BUILD) synth "" \
	    "$(wildcard rtl/top/*.v) $(SLICE_BUILD)/abstract/tlb_slice.lef $(SLICE_BUILD)/abstract/tlb_slice_ss.lib \
	    $(call SYNTH_INPUTS,bannerfish_tlb)" "$(SETTINGS)" \
	    $(ORFS) $(call orfs_args,bannerfish_tlb,$(TOP_BUILD)) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(STAGE) $(TOP_BUILD) floorplan synth "$(call FLOOR_INPUTS,bannerfish_tlb)" "" \
	    $(ORFS) $(call orfs_args,bannerfish_tlb,$(TOP_BUILD)) do-floorplan

top-place: top-floorplan
	$(STAGE) $(TOP_BUILD) place floorplan "$(call PLACE_INPUTS,bannerfish_tlb)" "" \
	    $(ORFS) $(call orfs_args,bannerfish_tlb,$(TOP_BUILD)) do-place

top-cts: top-place
	$(STAGE) $(TOP_BUILD) cts place "$(call CTS_INPUTS,bannerfish_tlb) flow/bannerfish_tlb/slice_clock.tcl" "" \
	    $(ORFS) $(call orfs_args,bannerfish_tlb,$(TOP_BUILD)) do-cts

top-grt: top-cts
	$(STAGE) $(TOP_BUILD) grt cts "$(call GRT_INPUTS,bannerfish_tlb)" "" \
	    $(ORFS) $(call orfs_args,bannerfish_tlb,$(TOP_BUILD)) do-grt

top-picture: top-place
	ODB=$(TOP_BUILD)/results/3_place.odb BOXES=$(TOP_BUILD)/reports/place_boxes.txt \
	    $(OPENROAD) scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(TOP_BUILD)/reports/place_boxes.txt \
	    -rd png=$(TOP_BUILD)/reports/bannerfish_tlb_placed.png

TOP_CHECK = BLOCK=bannerfish_tlb ODB=$(TOP_BUILD)/results/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

top-check: top-place
	$(TOP_CHECK)

top-ci: top-place
	BLOCK=bannerfish_tlb ODB=$(TOP_BUILD)/results/3_place.odb SDC=constraints/bannerfish_tlb/flow.sdc \
	    EXTRA_LIBS=$(SLICE_BUILD)/abstract/tlb_slice_ss.lib $(OPENROAD) scripts/check_setup.tcl
	$(TOP_CHECK)
