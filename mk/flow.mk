# Implementation flow of both levels
include flow/config.mk

BANK_DIR := $(BUILD)/l2pc_bank
TOP_DIR  := $(BUILD)/l2pc_top
BANK_SDC ?= constraints/l2pc_bank.sdc
TOP_SDC  ?= constraints/l2pc_top.sdc
BANK_ABSTRACT = $(BANK_DIR)/abstract/l2pc_bank.lef $(BANK_DIR)/abstract/l2pc_bank_slow.lib $(BANK_DIR)/abstract/l2pc_bank_fast.lib
# The routed bank's views, whose LEF the top's floorplan reads (flow_back.mk builds them). The placed bank's abstract
# obstructs only its core (x 1.08 to 109.08 um), so the first routed top ran wires in the bank's edge strips, where
# the routed bank has its own: 15 shorts in the whole run's LVS, and the macros check found the bank's LEF in the
# layout differing from the routed one that sign-off reads. Placement keeps timing with the placed bank's views: with
# the routed ones its repair left a buffer that legalization could not place (DPL-0036 on wire14335).
BANK_ROUTED_ABSTRACT_DIR = $(BANK_DIR)/routed/abstract
BANK_ROUTED_ABSTRACT = $(BANK_ROUTED_ABSTRACT_DIR)/l2pc_bank.lef \
  $(foreach corner,slow typical fast,$(BANK_ROUTED_ABSTRACT_DIR)/l2pc_bank_$(corner).lib)

FLOW_COMMON = flow/config.mk
BANK_COMMON = $(FLOW_COMMON) flow/config_bank.mk
TOP_COMMON  = $(FLOW_COMMON) flow/config_top.mk

.PHONY: bank top bank-synth bank-floorplan bank-pdn bank-place bank-abstract \
        top-synth top-floorplan top-pdn top-place flow-clean-bank flow-clean-top
.DELETE_ON_ERROR:

bank: bank-abstract
top: top-place

bank-synth:     $(BANK_DIR)/1_synth.v
bank-floorplan: $(BANK_DIR)/2_floorplan.odb
bank-pdn:       $(BANK_DIR)/3_pdn.odb
bank-place:     $(BANK_DIR)/4_place.odb
bank-abstract:  $(BANK_DIR)/abstract/l2pc_bank.lef

top-synth:      $(TOP_DIR)/1_synth.v
top-floorplan:  $(TOP_DIR)/2_floorplan.odb
top-pdn:        $(TOP_DIR)/3_pdn.odb
top-place:      $(TOP_DIR)/4_place.odb

# Redo a stage when the content of its inputs changes, not their dates
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

.PHONY: FORCE
FORCE:

# Run one stage with its level's environment: level, stage, SDC, variables, log suffix, thread count (THREADS if
# empty)
yosys_stage = set -o pipefail; mkdir -p $(BUILD)/$(1)/logs; \
  LEVEL=$(1) RESULTS=$(BUILD)/$(1) RTL_FILES="$(3)" BLACK_BOX_LIBS="$(4)" \
  yosys -c flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log > /dev/null
openroad_stage = set -o pipefail; mkdir -p $(BUILD)/$(1)/logs; \
  LEVEL=$(1) RESULTS=$(BUILD)/$(1) SDC_FILE=$(3) BANK_ABSTRACT_DIR=$(BANK_DIR)/abstract THREADS=$(or $(6),$(THREADS)) QT_QPA_PLATFORM=offscreen $(4) \
  stdbuf -oL openroad -threads $(or $(6),$(THREADS)) -no_init -no_splash -exit flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2)$(5).log > /dev/null

# Bank stages
$(eval $(call stamp,$(BANK_DIR)/stamps/1_synth.md5,$(BANK_RTL) flow/synth.tcl $(BANK_COMMON)))
$(BANK_DIR)/1_synth.v: $(BANK_DIR)/stamps/1_synth.md5
	@echo "l2pc_bank: synthesis"
	@$(call yosys_stage,l2pc_bank,synth,$(BANK_RTL),)
	@tail -n 4 $(BANK_DIR)/1_synth_cells.rpt

$(eval $(call stamp,$(BANK_DIR)/stamps/2_floorplan.md5,$(BANK_DIR)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/libraries.tcl $(BANK_COMMON)))
$(BANK_DIR)/2_floorplan.odb: $(BANK_DIR)/stamps/2_floorplan.md5
	@echo "l2pc_bank: floorplan"
	@$(call openroad_stage,l2pc_bank,floorplan,$(BANK_SDC))

$(eval $(call stamp,$(BANK_DIR)/stamps/3_pdn.md5,$(BANK_DIR)/2_floorplan.odb flow/pdn.tcl flow/libraries.tcl $(BANK_COMMON)))
$(BANK_DIR)/3_pdn.odb: $(BANK_DIR)/stamps/3_pdn.md5
	@echo "l2pc_bank: power grid"
	@$(call openroad_stage,l2pc_bank,pdn,$(BANK_SDC))

$(eval $(call stamp,$(BANK_DIR)/stamps/4_place.md5,$(BANK_DIR)/3_pdn.odb $(BANK_SDC) flow/place.tcl flow/legalize.tcl flow/scan_stitch.tcl flow/libraries.tcl $(BANK_COMMON)))
$(BANK_DIR)/4_place.odb: $(BANK_DIR)/stamps/4_place.md5
	@echo "l2pc_bank: placement"
	@$(call openroad_stage,l2pc_bank,place,$(BANK_SDC))
	@cat $(BANK_DIR)/reports/4_place_summary.rpt

$(eval $(call stamp,$(BANK_DIR)/stamps/5_abstract.md5,$(BANK_DIR)/4_place.odb $(BANK_SDC) flow/abstract.tcl flow/view_merge.tcl flow/libraries.tcl $(BANK_COMMON)))
$(BANK_DIR)/abstract/l2pc_bank.lef: $(BANK_DIR)/stamps/5_abstract.md5
	@echo "l2pc_bank: abstract at the slow corner"
	@$(call openroad_stage,l2pc_bank,abstract,$(BANK_SDC),CORNER=slow,_slow)
	@echo "l2pc_bank: abstract at the typical corner"
	@$(call openroad_stage,l2pc_bank,abstract,$(BANK_SDC),CORNER=typical FAST_LIBS="$(TYPICAL_LIBS)",_typical)
	@echo "l2pc_bank: abstract at the fast corner"
	@$(call openroad_stage,l2pc_bank,abstract,$(BANK_SDC),CORNER=fast,_fast)
	@ls $(BANK_ABSTRACT)

$(BANK_DIR)/abstract/l2pc_bank_slow.lib $(BANK_DIR)/abstract/l2pc_bank_typical.lib $(BANK_DIR)/abstract/l2pc_bank_fast.lib: $(BANK_DIR)/abstract/l2pc_bank.lef ;

# Top stages
$(eval $(call stamp,$(TOP_DIR)/stamps/1_synth.md5,$(TOP_RTL) $(BANK_DIR)/abstract/l2pc_bank_slow.lib flow/synth.tcl $(TOP_COMMON)))
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/1_synth.md5
	@echo "l2pc_top: synthesis"
	@$(call yosys_stage,l2pc_top,synth,$(TOP_RTL),$(BANK_DIR)/abstract/l2pc_bank_slow.lib)
	@tail -n 4 $(TOP_DIR)/1_synth_cells.rpt

$(eval $(call stamp,$(TOP_DIR)/stamps/2_floorplan.md5,$(TOP_DIR)/1_synth.v $(BANK_ROUTED_ABSTRACT) flow/floorplan.tcl flow/scan_swap.tcl flow/libraries.tcl $(TOP_COMMON)))
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/2_floorplan.md5
	@echo "l2pc_top: floorplan"
	@$(call openroad_stage,l2pc_top,floorplan,$(TOP_SDC),BANK_ABSTRACT_DIR=$(BANK_ROUTED_ABSTRACT_DIR))

$(eval $(call stamp,$(TOP_DIR)/stamps/3_pdn.md5,$(TOP_DIR)/2_floorplan.odb flow/pdn.tcl flow/libraries.tcl $(TOP_COMMON)))
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/stamps/3_pdn.md5
	@echo "l2pc_top: power grid"
	@$(call openroad_stage,l2pc_top,pdn,$(TOP_SDC))

$(eval $(call stamp,$(TOP_DIR)/stamps/4_place.md5,$(TOP_DIR)/3_pdn.odb $(TOP_SDC) flow/place.tcl flow/place_top.tcl flow/legalize.tcl flow/scan_stitch.tcl flow/libraries.tcl $(TOP_COMMON)))
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/stamps/4_place.md5
	@echo "l2pc_top: placement"
	@$(call openroad_stage,l2pc_top,place_top,$(TOP_SDC))
	@cat $(TOP_DIR)/reports/4_place_summary.rpt

flow-clean-bank:
	rm -rf $(BANK_DIR)

flow-clean-top:
	rm -rf $(TOP_DIR)
