# ============================================================================
# checks.mk  --  the project's own checks on the final databases
# ============================================================================

CHECKS            := scripts/checks
CHECKS_BUILD      := build/checks
CHECKS_CASES      := tests/cases
CHECKS_BAD        := $(CHECKS_BUILD)/bad

# Final databases and the chain lists that the scan stitch writes
CHECK_TILE_ODB    ?= build/hiz_tile/6_final.odb
CHECK_TOP_ODB     ?= build/hiz_top/6_final.odb
CHECK_TILE_CHAINS ?= build/hiz_tile/scan_chains.txt
CHECK_TOP_CHAINS  ?= build/hiz_top/scan_chains.txt
CHECK_TILE_GDS    ?= build/hiz_tile/6_final.gds
CHECK_TOP_GDS     ?= build/hiz_top/6_final.gds

# Python with the klayout module
PYTHON_EXE        ?= /opt/eda/bin/python3

# The top's shift runs on a chain model of the tiles, or with netlist on
# the tile netlist (about eight times slower)
CHECK_SCAN_TILES  ?= model

# Flat timing links both levels' final netlists with their parasitics. Each
# sta run holds about 8 GB, so three of the six run at once.
CHECK_FLAT_TILE_NETLIST ?= build/hiz_tile/6_final.v
CHECK_FLAT_TOP_NETLIST  ?= build/hiz_top/6_final.v
CHECK_FLAT_TILE_SPEF    ?= build/hiz_tile/6_final.spef
CHECK_FLAT_TOP_SPEF     ?= build/hiz_top/6_final.spef
CHECK_FLAT_JOBS         ?= 3

CHECK_TILE_NETLIST := $(CHECKS_BUILD)/netlist/hiz_tile.v
CHECK_TOP_NETLIST  := $(CHECKS_BUILD)/netlist/hiz_top.v
CHECK_OPENROAD     := $(CHECKS)/openroad_check.sh
CHECK_EXPECT_FAIL  := $(CHECKS)/expect_fail.sh
CHECK_FLAT         := env TILE_NETLIST=$(CHECK_FLAT_TILE_NETLIST) TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) \
                        TILE_SPEF=$(CHECK_FLAT_TILE_SPEF) TOP_SPEF=$(CHECK_FLAT_TOP_SPEF) \
                        FLAT_JOBS=$(CHECK_FLAT_JOBS) $(CHECKS)/flat_timing.sh

.PHONY: checks-own check-clamps check-scan check-poweroff check-reset check-slvt check-floorplan-top check-flat
.PHONY: check-tile-cell check-bad-tile-cell
.PHONY: check-netlist-tile check-netlist-top check-bad-inputs
.PHONY: check-bad-clamps check-bad-scan check-bad-poweroff check-bad-reset check-bad-slvt check-bad-floorplan
.PHONY: check-flat-bad

checks-own: check-clamps check-scan check-poweroff check-reset check-slvt check-floorplan-top check-tile-cell check-flat

# ----------------------------------------------------------------------------
# Netlists of the final databases
# ----------------------------------------------------------------------------
check-netlist-tile:
	$(CHECK_OPENROAD) $(CHECKS)/netlist.tcl $(CHECKS_BUILD)/netlist/hiz_tile.log \
	  INPUT_ODB=$(CHECK_TILE_ODB) OUTPUT_VERILOG=$(CHECK_TILE_NETLIST)

check-netlist-top:
	$(CHECK_OPENROAD) $(CHECKS)/netlist.tcl $(CHECKS_BUILD)/netlist/hiz_top.log \
	  INPUT_ODB=$(CHECK_TOP_ODB) OUTPUT_VERILOG=$(CHECK_TOP_NETLIST)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-clamps:
	$(CHECK_OPENROAD) $(CHECKS)/clamp_check.tcl $(CHECKS_BUILD)/clamps/clamp_check.log \
	  INPUT_ODB=$(CHECK_TOP_ODB)

check-scan: check-netlist-tile check-netlist-top
	$(CHECKS)/scan_shift.sh hiz_tile $(CHECK_TILE_NETLIST) $(CHECK_TILE_CHAINS) $(CHECKS_BUILD)/scan_tile
	$(CHECKS)/scan_shift.sh hiz_top $(CHECK_TOP_NETLIST) $(CHECK_TOP_CHAINS) $(CHECKS_BUILD)/scan_top \
	  $(CHECK_TILE_CHAINS) $(if $(filter netlist,$(CHECK_SCAN_TILES)),$(CHECK_TILE_NETLIST))

check-poweroff: check-netlist-tile check-netlist-top
	$(CHECKS)/poweroff_sim.sh $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECKS_BUILD)/poweroff

check-reset: check-netlist-tile check-netlist-top
	$(CHECKS)/reset_sim.sh hiz_tile $(CHECK_TILE_NETLIST) $(CHECKS_BUILD)/reset_tile
	$(CHECKS)/reset_sim.sh hiz_top $(CHECK_TOP_NETLIST) $(CHECKS_BUILD)/reset_top $(CHECK_TILE_NETLIST)

check-slvt:
	$(CHECK_OPENROAD) $(CHECKS)/slvt_share.tcl $(CHECKS_BUILD)/slvt/hiz_tile.log INPUT_ODB=$(CHECK_TILE_ODB)
	$(CHECK_OPENROAD) $(CHECKS)/slvt_share.tcl $(CHECKS_BUILD)/slvt/hiz_top.log INPUT_ODB=$(CHECK_TOP_ODB)

check-floorplan-top:
	$(CHECK_OPENROAD) $(CHECKS)/floorplan_targets.tcl $(CHECKS_BUILD)/floorplan/hiz_top.log \
	  INPUT_ODB=$(CHECK_TOP_ODB)

# The top's copy of the tile against the tile GDS that passed sign-off,
# whose well check does not reach the taps inside the tile at the top
check-tile-cell:
	@mkdir -p $(CHECKS_BUILD)/tile_cell
	$(PYTHON_EXE) $(CHECKS)/tile_cell.py $(CHECK_TOP_GDS) $(CHECK_TILE_GDS) > $(CHECKS_BUILD)/tile_cell/tile_cell.log 2>&1; \
	  status=$$?; tail -n 1 $(CHECKS_BUILD)/tile_cell/tile_cell.log; exit $$status

# Setup at SS and hold at FF in every mode, one sta run each
check-flat:
	$(CHECK_FLAT) $(CHECKS_BUILD)/flat

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check runs on its final database with one edit from tests/cases and
# must fail, on that fault
check-bad-inputs: check-bad-clamps check-bad-scan check-bad-poweroff check-bad-reset check-bad-slvt check-bad-floorplan \
                  check-bad-tile-cell check-flat-bad

# One edited copy: NAME, CASE, DATABASE
define check_bad_copy
	$(CHECK_OPENROAD) $(CHECKS)/netlist.tcl $(CHECKS_BAD)/$(1).log INPUT_ODB=$(3) \
	  CASE_SCRIPT=$(CHECKS_CASES)/$(2).tcl OUTPUT_ODB=$(CHECKS_BAD)/$(1).odb OUTPUT_VERILOG=$(CHECKS_BAD)/$(1).v
endef

check-bad-clamps:
	$(call check_bad_copy,clamp_bypassed,clamp_bypassed,$(CHECK_TOP_ODB))
	$(CHECK_EXPECT_FAIL) clamps 'u_tile3/dc_wr_valid' $(CHECKS_BAD)/clamps.log -- \
	  $(CHECK_OPENROAD) $(CHECKS)/clamp_check.tcl $(CHECKS_BAD)/clamps_check.log INPUT_ODB=$(CHECKS_BAD)/clamp_bypassed.odb

check-bad-poweroff: check-netlist-tile
	$(call check_bad_copy,clamp_removed,clamp_bypassed,$(CHECK_TOP_ODB))
	$(CHECK_EXPECT_FAIL) poweroff 'unknown at the .* dc3_wr_valid' $(CHECKS_BAD)/poweroff.log -- \
	  $(CHECKS)/poweroff_sim.sh $(CHECKS_BAD)/clamp_removed.v $(CHECK_TILE_NETLIST) $(CHECKS_BAD)/poweroff

check-bad-scan:
	$(call check_bad_copy,chain_link_skipped,chain_link_skipped,$(CHECK_TILE_ODB))
	$(CHECK_EXPECT_FAIL) scan '^chain 1  length [0-9]+  [0-9]+ of' $(CHECKS_BAD)/scan.log -- \
	  $(CHECKS)/scan_shift.sh hiz_tile $(CHECKS_BAD)/chain_link_skipped.v $(CHECK_TILE_CHAINS) $(CHECKS_BAD)/scan

check-bad-reset:
	$(call check_bad_copy,output_reset_removed,output_reset_removed,$(CHECK_TILE_ODB))
	$(CHECK_EXPECT_FAIL) reset 'ERROR link_credit is unknown' $(CHECKS_BAD)/reset.log -- \
	  $(CHECKS)/reset_sim.sh hiz_tile $(CHECKS_BAD)/output_reset_removed.v $(CHECKS_BAD)/reset

check-bad-slvt:
	$(call check_bad_copy,slvt_excess,slvt_excess,$(CHECK_TILE_ODB))
	$(CHECK_EXPECT_FAIL) slvt 'are SLVT, above' $(CHECKS_BAD)/slvt.log -- \
	  $(CHECK_OPENROAD) $(CHECKS)/slvt_share.tcl $(CHECKS_BAD)/slvt_check.log INPUT_ODB=$(CHECKS_BAD)/slvt_excess.odb

check-bad-floorplan:
	$(call check_bad_copy,tile_orientation,tile_orientation,$(CHECK_TOP_ODB))
	$(CHECK_EXPECT_FAIL) floorplan 'u_tile5 is R0, expected MX' $(CHECKS_BAD)/floorplan.log -- \
	  $(CHECK_OPENROAD) $(CHECKS)/floorplan_targets.tcl $(CHECKS_BAD)/floorplan_check.log \
	  INPUT_ODB=$(CHECKS_BAD)/tile_orientation.odb

check-bad-tile-cell:
	$(CHECK_EXPECT_FAIL) tile_cell 'holds [0-9]+ tap cells, the tile GDS' $(CHECKS_BAD)/tile_cell.log -- \
	  $(PYTHON_EXE) $(CHECKS)/tile_cell.py $(CHECK_TOP_GDS) $(CHECK_TILE_GDS) $(CHECKS_CASES)/tile_tap_removed.py

# The flat netlist is edited in sta itself, and only the functional mode
# at SS is run, since the edit is a setup fault
check-flat-bad:
	$(CHECK_EXPECT_FAIL) flat 'setup slack -[0-9.]+ ps from u_tile3/' $(CHECKS_BAD)/flat.log -- \
	  env CASE_SCRIPT=$(CHECKS_CASES)/flat_delay_chain.tcl FLAT_MODES=func FLAT_CORNERS=SS \
	  $(CHECK_FLAT) $(CHECKS_BAD)/flat
