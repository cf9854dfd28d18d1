# ============================================================================
# top.mk  --  hiz_top rules, synthesis to GDS and sign-off
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow

TOP_BUILD     ?= build/hiz_top
TOP_LOGS      := $(TOP_BUILD)/logs
TOP_REPORTS   := $(TOP_BUILD)/reports
TOP_ORFS      := $(abspath $(TOP_BUILD))/orfs
TOP_SYNTH     := $(TOP_ORFS)/results/asap7/hiz_top/base
TOP_VARS      := $(TOP_ORFS)/objects/asap7/hiz_top/base/vars.tcl
TOP_ABSTRACT  := $(TOP_BUILD)/abstract
TOP_STAGE     := scripts/stage.sh

TOP_RTL       := rtl/common rtl/top
TOP_SDC       := constraints/hiz_top_func.sdc
TOP_COMMON    := flow/common/timing.tcl flow/common/reports.tcl
TOP_BUMPS     := flow/top/hiz_top_bumps.toml

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# TOP_TILE_VIEWS picks the tile's views: routed (the tile flow's LEF, Liberty
# and GDS), or an abstract written here from the tile's database after its
# clock tree (cts) or its placement (placed), with no GDS. TOP_TILE_DEPS can
# be emptied on the command line to run the top on views already in place.
TOP_TILE_VIEWS ?= routed

ifeq ($(TOP_TILE_VIEWS),routed)
TOP_TILE_LEF     := build/hiz_tile/hiz_tile.lef
TOP_TILE_SLOW    := build/hiz_tile/hiz_tile_slow.lib
TOP_TILE_FAST    := build/hiz_tile/hiz_tile_fast.lib
TOP_TILE_TYPICAL := build/hiz_tile/hiz_tile_typical.lib
TOP_TILE_GDS     := build/hiz_tile/6_final.gds
TOP_TILE_DEPS    ?= views-tile gds-tile
else ifeq ($(TOP_TILE_VIEWS),cts)
TOP_ABSTRACT     := $(TOP_BUILD)/abstract_cts
TOP_TILE_ODB     := build/hiz_tile/4_cts.odb
TOP_TILE_STAGE   := cts-tile
TOP_TREE_BUILT   := 1
else ifeq ($(TOP_TILE_VIEWS),placed)
TOP_TILE_ODB     := build/hiz_tile/3_place.odb
TOP_TILE_STAGE   := place-tile
TOP_TREE_BUILT   := 0
else
$(error TOP_TILE_VIEWS is routed, cts or placed, not $(TOP_TILE_VIEWS))
endif

ifneq ($(TOP_TILE_VIEWS),routed)
TOP_TILE_LEF     := $(TOP_ABSTRACT)/hiz_tile.lef
TOP_TILE_SLOW    := $(TOP_ABSTRACT)/hiz_tile_SS.lib
TOP_TILE_FAST    := $(TOP_ABSTRACT)/hiz_tile_FF.lib
TOP_TILE_TYPICAL := $(TOP_ABSTRACT)/hiz_tile_TT.lib
TOP_TILE_GDS     :=
TOP_TILE_DEPS    ?= abstract-top
endif

TOP_TILE_SDC  := constraints/hiz_tile_func.sdc

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
# The platform sets DONT_USE_CELLS itself, so the whole list is given on
# make's command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(abspath flow/top/config.mk) \
                TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW)) \
                WORK_HOME=$(TOP_ORFS) NUM_CORES=6 TMPDIR=/tmp \
                DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# One openroad stage: NAME, SCRIPT, INPUT, other inputs, environment
define top_openroad
	@mkdir -p $(TOP_LOGS)
	$(TOP_STAGE) $(TOP_BUILD)/$(1).stamp $(2) $(TOP_BUILD)/$(3).odb $(4) -- \
	  env PLATFORM_DIR=$(TOP_PLATFORM) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp ORFS_VARS=$(TOP_VARS) \
	    INPUT_ODB=$(TOP_BUILD)/$(3).odb OUTPUT_ODB=$(TOP_BUILD)/$(1).odb $(5) \
	  openroad -no_init -threads $(or $(6),6) -exit -log $(TOP_LOGS)/$(1).log $(2)
endef

.PHONY: abstract-top synth-top floorplan-top place-top bumps-top early-top
.PHONY: scan-top cts-top grt-top route-top eco-top final-top reports-top gds-top image-top views-top top signoff-top

# ----------------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------------
# LEF once, then one session for each corner's Liberty view
abstract-top: $(TOP_TILE_STAGE)
	@mkdir -p $(TOP_LOGS) $(TOP_ABSTRACT)
	$(TOP_STAGE) $(TOP_ABSTRACT)/abstract.stamp flow/top/abstract.tcl $(TOP_TILE_ODB) $(TOP_TILE_SDC) -- \
	  bash -c 'for corner in LEF SS TT FF; do \
	    env PLATFORM_DIR=$(TOP_PLATFORM) TMPDIR=/tmp INPUT_ODB=$(TOP_TILE_ODB) SDC_FILE=$(TOP_TILE_SDC) \
	      ABSTRACT_DIR=$(TOP_ABSTRACT) VIEW=$$corner TREE_BUILT=$(TOP_TREE_BUILT) \
	      openroad -no_init -threads 6 -exit -log $(TOP_LOGS)/abstract_$$corner.log flow/top/abstract.tcl || exit 1; \
	  done'

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth-top: $(TOP_TILE_DEPS)
	@mkdir -p $(TOP_BUILD)
	$(TOP_STAGE) $(TOP_BUILD)/1_synth.stamp flow/top/config.mk $(TOP_RTL) $(TOP_SDC) \
	  $(TOP_TILE_LEF) $(TOP_TILE_SLOW) -- \
	  bash -c 'rm -rf $(TOP_ORFS) && $(TOP_ORFS_MAKE) synth && $(TOP_ORFS_MAKE) vars && \
	    cp $(TOP_SYNTH)/1_synth.odb $(TOP_BUILD)/1_synth.odb && \
	    cp $(TOP_SYNTH)/1_2_yosys.v $(TOP_BUILD)/1_synth.v && \
	    cp $(TOP_ORFS)/reports/asap7/hiz_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt'

# ----------------------------------------------------------------------------
# Floorplan, pins, taps, power grid and scan swap
# ----------------------------------------------------------------------------
# Synchronizer flops (every hiz_sync wrapper's stage1 and sync_out) keep
# their plain masters and stay out of the chains, so no chain can end on a
# first stage. The reset synchronizers' flops have an asynchronous reset and
# are never swapped.
TOP_SYNCHRONIZERS := *_sync.stage1* *_sync.sync_out*

floorplan-top: synth-top
	$(call top_openroad,2_1_floorplan,flow/top/floorplan.tcl,1_synth)
	$(call top_openroad,2_2_pins,flow/top/pins.tcl,2_1_floorplan,flow/top/m5_pairs.tcl)
	$(call top_openroad,2_3_tap,flow/top/tap.tcl,2_2_pins)
	$(call top_openroad,2_4_pdn,flow/top/pdn.tcl,2_3_tap,flow/top/m5_pairs.tcl,BUMP_FILE=$(TOP_BUILD)/hiz_top_bumps.toml)
	$(call top_openroad,2_5_scan,flow/common/scan_swap.tcl,2_4_pdn,,SCAN_ENABLE_PORT=scan_en SCAN_SKIP_INSTANCES='$(TOP_SYNCHRONIZERS)')

# The committed bump list follows the floorplan
bumps-top: floorplan-top
	cp $(TOP_BUILD)/hiz_top_bumps.toml $(TOP_BUMPS)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
TOP_PLACE_TCL := flow/top/clamps.tcl flow/top/pin_cells.tcl flow/top/scan_enable.tcl

place-top: floorplan-top
	$(call top_openroad,3_place,flow/top/place.tcl,2_5_scan,$(TOP_SDC) $(TOP_COMMON) $(TOP_PLACE_TCL) $(TOP_TILE_SLOW),\
	  SDC_FILE=$(TOP_SDC) TILE_LIB=$(TOP_TILE_SLOW) REPORT_DIR=$(TOP_REPORTS) PLACE_DENSITY=0.60)
	$(TOP_STAGE) $(TOP_BUILD)/3_place_image.stamp flow/common/image.tcl $(TOP_BUILD)/3_place.odb -- \
	  env QT_QPA_PLATFORM=offscreen INPUT_ODB=$(TOP_BUILD)/3_place.odb OUTPUT_IMAGE=$(abspath $(TOP_BUILD))/3_place.png \
	  openroad -no_init -threads 6 -exit -log $(TOP_LOGS)/3_place_image.log flow/common/image.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Three chains on the core tree and one on the ring tree, each group found by
# the clock mux output that its flops trace back to. Every top flop is on the
# always-on rail, so a chain stays in one domain.
TOP_CHAINS      := $(TOP_BUILD)/scan_chains.txt
TOP_SCAN_GROUPS := core_clock scan_in scan_out 32 3 ring_clock scan_in scan_out 35 1
TOP_SCAN_BUFFER := BUFx2_ASAP7_75t_L

scan-top: place-top
	$(call top_openroad,4_1_scan,flow/common/scan_stitch.tcl,3_place,,\
	  SCAN_GROUPS='$(TOP_SCAN_GROUPS)' SCAN_PORT_BUFFER=$(TOP_SCAN_BUFFER) SCAN_CHAIN_FILE=$(TOP_CHAINS))
	$(call top_openroad,4_2_scan_out,flow/top/scan_out.tcl,4_1_scan,flow/top/pin_cells.tcl,\
	  SCAN_TOP_CHAINS='32 33 34 35' SCAN_PORT_BUFFER=$(TOP_SCAN_BUFFER))

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Large clock gates split, the trees and the functional repair, then hold
# repair in scan shift, whose paths the functional constraints hold still
TOP_ISO_SDC   := constraints/hiz_top_iso.sdc
TOP_SHIFT_SDC := constraints/hiz_top_shift.sdc
TOP_TIMING    := $(TOP_COMMON) flow/top/sdc_read.tcl flow/top/trees.tcl flow/top/balance.tcl flow/top/pin_cells.tcl flow/top/tile_clock.tcl flow/top/scan_clock.tcl flow/top/leaf_split.tcl $(TOP_TILE_SLOW) $(TOP_TILE_FAST)
TOP_TILE_LIBS  = TILE_SLOW_LIB=$(TOP_TILE_SLOW) TILE_FAST_LIB=$(TOP_TILE_FAST) REPORT_DIR=$(TOP_REPORTS)

cts-top: scan-top
	$(call top_openroad,4_3_gates,flow/top/clock_gates.tcl,4_2_scan_out,,GATE_GROUP_SIZE=48)
	$(call top_openroad,4_4_cts,flow/top/cts.tcl,4_3_gates,$(TOP_SDC) $(TOP_TIMING),\
	  SDC_FILE=$(TOP_SDC) $(TOP_TILE_LIBS))
	$(call top_openroad,4_cts,flow/top/shift_hold.tcl,4_4_cts,$(TOP_SHIFT_SDC) $(TOP_TIMING) flow/top/hold_mend.tcl flow/top/shift_budgets.tcl,\
	  SDC_FILE=$(TOP_SHIFT_SDC) $(TOP_TILE_LIBS))

# ----------------------------------------------------------------------------
# Routing and final database
# ----------------------------------------------------------------------------
grt-top: cts-top
	$(call top_openroad,5_1_grt,flow/top/global_route.tcl,4_cts,$(TOP_SDC) $(TOP_TIMING) flow/top/hold_mend.tcl,\
	  SDC_FILE=$(TOP_SDC) $(TOP_TILE_LIBS))

route-top: grt-top
	$(call top_openroad,5_2_route,flow/top/detail_route.tcl,5_1_grt,,REPORT_DIR=$(TOP_REPORTS),12)

# Repair rounds on the routed top, functional mode first and shift last
# (flow/top/eco.tcl). The functional round moves the west edge's late clock
# subtrees onto earlier nets in up to three passes (flow/top/graft.tcl:
# tolerance 35 ps, 20 ps of lateness kept, donors within 40 um and 15 ps of
# the wanted arrival, directly or through one BUFx4 of about 30 ps),
# upsizes the clock leaves over 45 ps at SS (a leaf upsized for a 60 ps
# target read 60.03 and 60.85 ps at TT against 60 ps after the route,
# top-signoff-10 and top-signoff-11), then repairs setup with 10 ps of
# margin, slew, and hold with 8 ps, each hold delay cell leaving 15 ps of
# setup on its path, and takes the wires off the nets it changed. The
# delay cell recovery then judges every delay cell under 20 ps of setup in
# func and iso against hold in every mode at both corners, and gives it a
# smaller cell or none where each keeps 10 ps (flow/top/recover.tcl). The
# shift round comes last, since the grafts move the launch of scan paths
# out of those subtrees; it repairs hold with 10 ps, each delay cell leaving
# 15 ps of functional setup on an input's path, and routes the whole top
# again in detail.
TOP_ECO_VARS := ECO_ROUTE_ITERATIONS=10 ECO_HOLD_SETUP_MARGIN=15
TOP_ECO_TCL  := flow/top/clamps.tcl flow/top/graft.tcl flow/top/hold_fanin.tcl flow/top/shift_budgets.tcl flow/top/eco_parasitics.tcl
TOP_RECOVER  := RECOVER_MODES='func=$(TOP_SDC) iso=$(TOP_ISO_SDC) shift=$(TOP_SHIFT_SDC)' RECOVER_SETUP_MODES='func iso' \
                RECOVER_SETUP_KEEP=20 RECOVER_HOLD_MARGIN=10

eco-top: route-top
	$(call top_openroad,5_3_1_eco_func,flow/top/eco.tcl,5_2_route,$(TOP_SDC) $(TOP_TIMING) $(TOP_ECO_TCL),\
	  SDC_FILE=$(TOP_SDC) $(TOP_TILE_LIBS) $(TOP_ECO_VARS) ECO_NAME=5_3_1_eco_func \
	  ECO_GRAFT='35 20 40 15 BUFx4_ASAP7_75t_L 30' ECO_GRAFT_PASSES=3 ECO_SETUP_MARGIN=10 ECO_CLOCK_SLEW=45 \
	  ECO_FREE_PORTS='scan_mode=0 scan_en=0 scan_clk=0' ECO_HOLD_MARGIN=8 ECO_DETAIL_ROUTE=0 ECO_SHIFT_BUDGETS=0,12)
	$(call top_openroad,5_3_2_recover,flow/top/recover.tcl,5_3_1_eco_func,\
	  $(TOP_SDC) $(TOP_ISO_SDC) $(TOP_SHIFT_SDC) $(TOP_TIMING) flow/top/recover_slacks.tcl flow/top/eco_parasitics.tcl flow/top/hold_fanin.tcl,\
	  $(TOP_TILE_LIBS) ECO_NAME=5_3_2_recover LOG_DIR=$(TOP_LOGS) $(TOP_RECOVER))
	$(call top_openroad,5_3_eco,flow/top/eco.tcl,5_3_2_recover,$(TOP_SHIFT_SDC) $(TOP_TIMING) $(TOP_ECO_TCL),\
	  SDC_FILE=$(TOP_SHIFT_SDC) $(TOP_TILE_LIBS) $(TOP_ECO_VARS) ECO_NAME=5_3_eco \
	  ECO_GRAFT= ECO_GRAFT_PASSES=0 ECO_SETUP_MARGIN= ECO_CLOCK_SLEW=0 \
	  ECO_FREE_PORTS='scan_mode=1' ECO_HOLD_MARGIN=10 ECO_DETAIL_ROUTE=1 ECO_SHIFT_BUDGETS=1,12)

# The repair rounds are part of the default flow; TOP_ECO=0 takes the
# final database from the route stage instead. The router takes the
# database's wires as obstacles, so the shift round routes the whole top
# again (about as long as the route stage).
TOP_ECO ?= 1
TOP_ROUTED := $(if $(filter 1,$(TOP_ECO)),5_3_eco,5_2_route)

final-top: $(if $(filter 1,$(TOP_ECO)),eco-top,route-top)
	$(call top_openroad,6_final,flow/top/final.tcl,$(TOP_ROUTED),flow/common/reports.tcl flow/top/clamps.tcl,\
	  REPORT_DIR=$(TOP_REPORTS) OUTPUT_DEF=$(TOP_BUILD)/6_final.def \
	  OUTPUT_VERILOG=$(TOP_BUILD)/6_final.v OUTPUT_SPEF=$(TOP_BUILD)/6_final.spef)

# One session that reads a database and writes none: NAME, SCRIPT, DATABASE,
# other inputs, environment
define top_session
	@mkdir -p $(TOP_LOGS)
	$(TOP_STAGE) $(TOP_BUILD)/$(1).stamp $(2) $(TOP_BUILD)/$(3).odb $(4) -- \
	  env PLATFORM_DIR=$(TOP_PLATFORM) TMPDIR=/tmp INPUT_ODB=$(TOP_BUILD)/$(3).odb $(5) \
	  openroad -no_init -threads 6 -exit -log $(TOP_LOGS)/$(1).log $(2)
endef

# Extracted timing of each mode at both corners
reports-top: final-top
	$(call top_session,6_report_func,flow/top/report_mode.tcl,6_final,$(TOP_SDC) $(TOP_TIMING) $(TOP_BUILD)/6_final.spef,\
	  MODE=func SDC_FILE=$(TOP_SDC) INPUT_SPEF=$(TOP_BUILD)/6_final.spef $(TOP_TILE_LIBS))
	$(call top_session,6_report_iso,flow/top/report_mode.tcl,6_final,$(TOP_ISO_SDC) $(TOP_TIMING) $(TOP_BUILD)/6_final.spef,\
	  MODE=iso SDC_FILE=$(TOP_ISO_SDC) INPUT_SPEF=$(TOP_BUILD)/6_final.spef $(TOP_TILE_LIBS))
	$(call top_session,6_report_shift,flow/top/report_mode.tcl,6_final,$(TOP_SHIFT_SDC) $(TOP_TIMING) $(TOP_BUILD)/6_final.spef,\
	  MODE=shift SDC_FILE=$(TOP_SHIFT_SDC) INPUT_SPEF=$(TOP_BUILD)/6_final.spef $(TOP_TILE_LIBS))

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is written there; from elsewhere the GDS loses its vias with a warning only.
# The tiles' cell comes from the tile's GDS. Placed views have none, so the
# cell is then left empty and the GDS says so in its log.
TOP_LEFS     := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(TOP_TILE_LEF)
TOP_CELL_GDS := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_TILE_GDS)
TOP_GDS_EMPTY = $(if $(TOP_TILE_GDS),,hiz_tile)

gds-top: final-top
	$(TOP_STAGE) $(TOP_BUILD)/6_final_gds.stamp $(TOP_BUILD)/6_final.def $(TOP_CELL_GDS) $(TOP_TILE_LEF) -- \
	  bash -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	      --template $(TOP_PLATFORM)/KLayout/asap7.lyt --output $(TOP_BUILD)/klayout.lyt \
	      --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD) && \
	    GDS_ALLOW_EMPTY="$(TOP_GDS_EMPTY)" klayout -zz -rd design_name=hiz_top -rd in_def=$(TOP_BUILD)/6_final.def \
	      -rd in_files="$(TOP_CELL_GDS)" -rd seal_file="" -rd layer_map="" \
	      -rd out_file=$(TOP_BUILD)/6_final.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	      -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/6_final_gds.log 2>&1 && \
	    ! grep -E "ERROR|WARNING" $(TOP_LOGS)/6_final_gds.log | grep -v "Matches GDS_ALLOW_EMPTY"'

image-top: final-top
	$(call top_session,6_final_image,flow/common/image.tcl,6_final,,\
	  QT_QPA_PLATFORM=offscreen OUTPUT_IMAGE=$(abspath $(TOP_BUILD))/6_final.png IMAGE_ROUTING=1)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The abstract LEF, and a Liberty view of each sign-off corner in the
# functional mode on the final stage's extraction, with the tile's view of
# the same corner (flow/top/views.tcl)
TOP_TILE_CORNER_LIBS = TILE_SLOW_LIB=$(TOP_TILE_SLOW) TILE_TYPICAL_LIB=$(TOP_TILE_TYPICAL) TILE_FAST_LIB=$(TOP_TILE_FAST)
TOP_VIEW_INPUTS = $(TOP_SDC) flow/common/timing.tcl flow/common/views_sdc.tcl flow/top/sdc_read.tcl $(TOP_BUILD)/6_final.spef \
                  $(TOP_TILE_SLOW) $(TOP_TILE_TYPICAL) $(TOP_TILE_FAST)

views-top: final-top
	$(call top_session,views_lef,flow/top/views.tcl,6_final,flow/common/views_sdc.tcl,\
	  VIEW=LEF OUTPUT_VIEW=$(TOP_BUILD)/hiz_top.lef)
	$(call top_session,views_slow,flow/top/views.tcl,6_final,$(TOP_VIEW_INPUTS),\
	  VIEW=SS SDC_FILE=$(TOP_SDC) INPUT_SPEF=$(TOP_BUILD)/6_final.spef $(TOP_TILE_CORNER_LIBS) OUTPUT_VIEW=$(TOP_BUILD)/hiz_top_slow.lib)
	$(call top_session,views_typical,flow/top/views.tcl,6_final,$(TOP_VIEW_INPUTS),\
	  VIEW=TT SDC_FILE=$(TOP_SDC) INPUT_SPEF=$(TOP_BUILD)/6_final.spef $(TOP_TILE_CORNER_LIBS) OUTPUT_VIEW=$(TOP_BUILD)/hiz_top_typical.lib)
	$(call top_session,views_fast,flow/top/views.tcl,6_final,$(TOP_VIEW_INPUTS),\
	  VIEW=FF SDC_FILE=$(TOP_SDC) INPUT_SPEF=$(TOP_BUILD)/6_final.spef $(TOP_TILE_CORNER_LIBS) OUTPUT_VIEW=$(TOP_BUILD)/hiz_top_fast.lib)

top: gds-top image-top reports-top views-top

# ----------------------------------------------------------------------------
# Sign-off, early
# ----------------------------------------------------------------------------
# Constraints of every mode against the limits, on the placed database
early-top: place-top
	signoff run signoff/hiz_top.toml --early $(TOP_BUILD)/3_place.odb \
	  --out build/signoff/hiz_top.early -j 6

# Every check of the routed top, on the tile's routed views; a run takes
# hours, so it is started in the background
signoff-top: top
	signoff run signoff/hiz_top.toml -j 6 --out build/signoff/hiz_top_full
