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
# One job: ORFS's goals of a stage (canonicalize, then synthesis) must run in
# order, and a parallel make above would otherwise run them side by side.
ORFS         := $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile
OPENROAD     := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# ORFS arguments for block $(1) in folder $(2), with the slice views in
# folder $(3) (by default the routed slice's)
orfs_args = DESIGN_CONFIG=flow/$(1)/config.mk \
    WORK_HOME=$(CURDIR)/$(2) \
    RESULTS_DIR=$(CURDIR)/$(2)/results \
    LOG_DIR=$(CURDIR)/$(2)/logs \
    REPORTS_DIR=$(CURDIR)/$(2)/reports \
    OBJECTS_DIR=$(CURDIR)/$(2)/objects \
    NUM_CORES=$(FLOW_THREADS) \
    PAIR_ENTRIES=$(PAIR_ENTRIES) \
    'SLICE_RTL=$(SLICE_RTL)' \
    SLICE_ABSTRACT=$(CURDIR)/$(if $(3),$(3),$(SLICE_BUILD)/abstract) \
    SLICE_GDS=$(CURDIR)/$(SLICE_BUILD)/results/6_final.gds \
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
    flow/$(1)/pins.tcl flow/$(1)/place.tcl $(wildcard flow/$(1)/resize*.tcl flow/$(1)/spare_gaps.tcl flow/$(1)/scan_order.tcl flow/$(1)/anchor.tcl) flow/repair.tcl flow/common.tcl \
    scripts/scan_stitch.tcl scripts/spare_cells.tcl
CTS_INPUTS    = flow/common.mk:CTS flow/$(1)/config.mk:CTS flow/cts.tcl scripts/spare_cells.tcl $(wildcard flow/$(1)/clock.tcl)
GRT_INPUTS    = flow/$(1)/config.mk:Routing $(wildcard flow/$(1)/grt_layers.tcl flow/$(1)/edge_trunks.tcl)
FINAL_INPUTS  = flow/$(1)/config.mk:Finishing flow/final_timing.tcl

SETTINGS      = $(FLOW_THREADS) $(PAIR_ENTRIES) $(FLOW_DONT_USE)

# ----------------------------------------------------------------------------
# tlb_slice
# ----------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-abstract \
    slice-repair slice-eco slice-swap slice-resize slice-picture slice-check slice-ci slice-abstract-cts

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
	$(STAGE) $(SLICE_BUILD) cts place "$(call CTS_INPUTS,tlb_slice) flow/tlb_slice/cts.tcl flow/macro_hold.tcl" "" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) do-cts

slice-grt: slice-cts
	$(STAGE) $(SLICE_BUILD) grt cts "$(call GRT_INPUTS,tlb_slice)" "" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) do-grt

slice-route: slice-grt
	$(STAGE) $(SLICE_BUILD) route grt "" "" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing repair on the extracted routing, and routing of the touched nets
slice-repair: slice-route
	$(STAGE) $(SLICE_BUILD) repair route "flow/extract.tcl flow/route_repair.tcl flow/macro_hold.tcl" "" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) run RUN_SCRIPT=flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair

# Hold fixes on the repaired block's extraction, written as 5_route.odb
slice-eco: slice-repair
	$(STAGE) $(SLICE_BUILD) eco repair "flow/eco_extract.tcl flow/hold_eco.tcl" "" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) run RUN_SCRIPT=flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_5_hold_eco

# Threshold swaps for the setup that extraction still misses, written as
# 5_route.odb
slice-swap: slice-eco
	$(STAGE) $(SLICE_BUILD) swap eco "flow/eco_extract.tcl flow/setup_swap.tcl" "" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) run RUN_SCRIPT=flow/setup_swap.tcl RUN_LOG_NAME_STEM=5_6_setup_swap

# Cell sizes for the setup that the swaps leave, with the resized cells'
# nets routed again, written as 5_route.odb
slice-resize: slice-swap
	$(STAGE) $(SLICE_BUILD) resize swap "flow/eco_extract.tcl flow/setup_resize.tcl" "" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) run RUN_SCRIPT=flow/setup_resize.tcl RUN_LOG_NAME_STEM=5_7_setup_resize

# Extraction, timing at both corners, netlist and GDS
slice-final: slice-resize
	$(STAGE) $(SLICE_BUILD) final resize "$(call FINAL_INPUTS,tlb_slice)" "" \
	    $(ORFS) $(call orfs_args,tlb_slice,$(SLICE_BUILD)) do-finish do-gds

# Views of the routed slice for the top, one corner a session: LEF, Liberty
# for SS, TT and FF, and netlist. CI stops at placement, so there
# SLICE_VIEWS = place writes the LEF and Liberty of the placed slice, which
# serve the top's synthesis and its constraint checks.
SLICE_VIEWS      ?= final
SLICE_VIEW_INPUTS = flow/views.tcl constraints/tlb_slice/func.sdc constraints/tlb_slice/common.sdc

ifeq ($(SLICE_VIEWS),place)
slice-abstract: slice-place
	$(STAGE) $(SLICE_BUILD) abstract place "scripts/write_abstract.tcl constraints/tlb_slice/func.sdc" "" \
	    env ODB=$(SLICE_BUILD)/results/3_place.odb SDC=constraints/tlb_slice/func.sdc OUT=$(SLICE_BUILD)/abstract \
	    sh -c 'for corner in SS TT FF; do CORNER=$$corner $(OPENROAD) scripts/write_abstract.tcl || exit 1; done'
else
slice-abstract: slice-final
	$(STAGE) $(SLICE_BUILD) abstract final "$(SLICE_VIEW_INPUTS)" "" \
	    env ODB=$(SLICE_BUILD)/results/6_final.odb SPEF=$(SLICE_BUILD)/results/6_final.spef \
	    SDC=constraints/tlb_slice/func.sdc OUT=$(SLICE_BUILD)/abstract SYMMETRY="X Y" \
	    sh -c 'for corner in SS TT FF; do CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done'
endif

# Views of the slice after its clock tree, in a folder of their own, for
# TOP_EARLY = 1. The placed slice has no tree yet, so its propagated clock
# puts about 2 ns into every output arc, which misleads the top's placement.
slice-abstract-cts: slice-cts
	$(STAGE) $(SLICE_BUILD) abstract-cts cts "scripts/write_abstract.tcl constraints/tlb_slice/func.sdc" "" \
	    env ODB=$(SLICE_BUILD)/results/4_cts.odb SDC=constraints/tlb_slice/func.sdc OUT=$(SLICE_BUILD)/abstract-cts \
	    sh -c 'for corner in SS TT FF; do CORNER=$$corner $(OPENROAD) scripts/write_abstract.tcl || exit 1; done'

# Picture of the routed slice
slice-picture: slice-final
	ODB=$(SLICE_BUILD)/results/6_final.odb BOXES=$(SLICE_BUILD)/reports/final_boxes.txt \
	    $(OPENROAD) scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(SLICE_BUILD)/reports/final_boxes.txt \
	    -rd png=$(SLICE_BUILD)/reports/tlb_slice_routed.png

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

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-picture top-picture-final \
    top-check top-ci

# The slice views that the top's synthesis, floorplan and placement read.
# With TOP_EARLY = 1 they are those of the slice's tree stage, so that the
# top is placed while the slice routes. From the tree on the top reads the
# routed slice's views, and its tree stage runs again whenever they change.
ifeq ($(TOP_EARLY),1)
TOP_VIEWS     := $(SLICE_BUILD)/abstract-cts
TOP_VIEWS_DEP := slice-abstract-cts
else
TOP_VIEWS     := $(SLICE_BUILD)/abstract
TOP_VIEWS_DEP := slice-abstract
endif

top-synth: $(TOP_VIEWS_DEP)
	$(STAGE) $(TOP_BUILD) synth "" \
	    "$(wildcard rtl/top/*.v) $(TOP_VIEWS)/tlb_slice.lef $(TOP_VIEWS)/tlb_slice_ss.lib \
	    $(call SYNTH_INPUTS,bannerfish_tlb)" "$(SETTINGS) $(TOP_VIEWS)" \
	    $(ORFS) $(call orfs_args,bannerfish_tlb,$(TOP_BUILD),$(TOP_VIEWS)) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(STAGE) $(TOP_BUILD) floorplan synth "$(call FLOOR_INPUTS,bannerfish_tlb)" "" \
	    $(ORFS) $(call orfs_args,bannerfish_tlb,$(TOP_BUILD),$(TOP_VIEWS)) do-floorplan

top-place: top-floorplan
	$(STAGE) $(TOP_BUILD) place floorplan "$(call PLACE_INPUTS,bannerfish_tlb)" "" \
	    $(ORFS) $(call orfs_args,bannerfish_tlb,$(TOP_BUILD),$(TOP_VIEWS)) do-place

# From the tree on, repair takes the worst tenth of the top's failing
# endpoints: on all 9,575 it ran for over an hour on its input paths.
TOP_REPAIR := TNS_END_PERCENT=10

top-cts: top-place slice-abstract
	$(STAGE) $(TOP_BUILD) cts place "$(call CTS_INPUTS,bannerfish_tlb) flow/bannerfish_tlb/slice_clock.tcl \
	    flow/bannerfish_tlb/gate_balance.tcl flow/bannerfish_tlb/scan_leaf_order.tcl \
	    $(SLICE_BUILD)/abstract/tlb_slice.lef $(foreach corner,ss tt ff,$(SLICE_BUILD)/abstract/tlb_slice_$(corner).lib)" "$(TOP_REPAIR)" \
	    $(ORFS) $(call orfs_args,bannerfish_tlb,$(TOP_BUILD)) $(TOP_REPAIR) do-cts

top-grt: top-cts
	$(STAGE) $(TOP_BUILD) grt cts "$(call GRT_INPUTS,bannerfish_tlb)" "$(TOP_REPAIR)" \
	    $(ORFS) $(call orfs_args,bannerfish_tlb,$(TOP_BUILD)) $(TOP_REPAIR) do-grt

# The top's detailed routing needs about 32 GB and ten hours of processor
# time: it runs alone on the machine with 14 threads. The count is part of
# the stage's key, since the router's result depends on it.
TOP_ROUTE_THREADS := 14

top-route: top-grt
	$(STAGE) $(TOP_BUILD) route grt "" "threads $(TOP_ROUTE_THREADS)" \
	    $(ORFS) $(call orfs_args,bannerfish_tlb,$(TOP_BUILD)) NUM_CORES=$(TOP_ROUTE_THREADS) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route
	$(STAGE) $(TOP_BUILD) final route "$(call FINAL_INPUTS,bannerfish_tlb) $(SLICE_BUILD)/results/6_final.gds" "" \
	    $(ORFS) $(call orfs_args,bannerfish_tlb,$(TOP_BUILD)) do-finish do-gds

top-picture: top-place
	ODB=$(TOP_BUILD)/results/3_place.odb BOXES=$(TOP_BUILD)/reports/place_boxes.txt \
	    $(OPENROAD) scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(TOP_BUILD)/reports/place_boxes.txt \
	    -rd png=$(TOP_BUILD)/reports/bannerfish_tlb_placed.png

# Picture of the routed top
top-picture-final: top-final
	ODB=$(TOP_BUILD)/results/6_final.odb BOXES=$(TOP_BUILD)/reports/final_boxes.txt \
	    $(OPENROAD) scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(TOP_BUILD)/reports/final_boxes.txt \
	    -rd png=$(TOP_BUILD)/reports/bannerfish_tlb_routed.png

TOP_CHECK = BLOCK=bannerfish_tlb ODB=$(TOP_BUILD)/results/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

top-check: top-place
	$(TOP_CHECK)

top-ci: top-place
	BLOCK=bannerfish_tlb ODB=$(TOP_BUILD)/results/3_place.odb SDC=constraints/bannerfish_tlb/flow.sdc \
	    EXTRA_LIBS=$(SLICE_BUILD)/abstract/tlb_slice_ss.lib $(OPENROAD) scripts/check_setup.tcl
	$(TOP_CHECK)
