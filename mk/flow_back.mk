# Clock tree, routing, finishing and hand-off views of both levels
VIEWS_DIR       := $(BUILD)/views
SIGNOFF_DIR     := $(BUILD)/signoff
BANK_ROUTED_DIR := $(BANK_DIR)/routed
TOP_ROUTED_DIR  := $(TOP_DIR)/routed
BANK_VIEWS      = $(BANK_ROUTED_DIR)/abstract/l2pc_bank.lef \
                  $(foreach corner,slow typical fast,$(BANK_ROUTED_DIR)/abstract/l2pc_bank_$(corner).lib)
# A backend stage's stamp holds its inputs, its scripts and the flow's settings (flow/config*.mk), as the front end's
# do; it does not hold the make rules, so that a change to one rule does not make every stage of both levels again.
# A rule's settings that change a stage's result, such as the top's routing thread count, live in flow/config*.mk.
BANK_BACK       = $(BANK_COMMON)
TOP_BACK        = $(TOP_COMMON)
TYPICAL_LIBS    = $(call corner_libs,TT)

.PHONY: bank-cts bank-route bank-eco bank-finish bank-views top-cts top-route top-eco top-finish top-views views signoff

bank-cts:    $(BANK_DIR)/5_cts.odb
bank-route:  $(BANK_DIR)/6_route.odb
bank-eco:    $(BANK_DIR)/6_eco.odb
bank-finish: $(BANK_DIR)/final.gds
bank-views:  $(BANK_ROUTED_DIR)/abstract/l2pc_bank.lef

top-cts:     $(TOP_DIR)/5_cts.odb
top-route:   $(TOP_DIR)/6_route.odb
top-eco:     $(TOP_DIR)/6_eco.odb
top-finish:  $(TOP_DIR)/final.gds
top-views:   $(TOP_ROUTED_DIR)/abstract/l2pc_top.lef

# Timing ECO in rounds, one a session, each on the last one's result, until a round meets timing or the level's number
# of rounds have run; the last round's database is 6_eco.odb: level, SDC, environment, thread count (THREADS if
# empty), stage script, number of rounds (ECO_ROUNDS if empty).
# A round that ended (database, SPEF and its verdict in its log) under the same stamp is kept, so that a build that was
# stopped goes on from the next round; 6_eco_rounds.md5 holds the stamp that the kept rounds were made under.
define eco_rounds
@stamp=$(BUILD)/$(1)/stamps/6_eco.md5; made=$(BUILD)/$(1)/6_eco_rounds.md5; \
if ! cmp -s $$stamp $$made; then \
  rm -f $(BUILD)/$(1)/6_eco_*.odb $(BUILD)/$(1)/6_eco_*.spef $(BUILD)/$(1)/logs/$(5)_*.log; cp $$stamp $$made; \
fi
@input=6_route; \
for round in $$(seq 1 $(or $(6),$(ECO_ROUNDS))); do \
  log=$(BUILD)/$(1)/logs/$(5)_$$round.log; \
  if [ -f $(BUILD)/$(1)/6_eco_$$round.odb ] && [ -f $(BUILD)/$(1)/6_eco_$$round.spef ] && \
     grep -q -E "^eco: (met|not met)" $$log 2>/dev/null; then \
    echo "$(1): timing ECO, round $$round, kept from an earlier build under the same stamp"; \
  else \
    for later in $$(seq $$round $(or $(6),$(ECO_ROUNDS))); do \
      rm -f $(BUILD)/$(1)/6_eco_$$later.odb $(BUILD)/$(1)/6_eco_$$later.spef $(BUILD)/$(1)/logs/$(5)_$$later.log; \
    done; \
    echo "$(1): timing ECO, round $$round"; \
    $(call openroad_stage,$(1),$(5),$(2),$(3) ECO_IN=$$input ECO_OUT=6_eco_$$round,_$$round,$(4)) || exit 1; \
  fi; \
  grep "^eco:" $$log; \
  input=6_eco_$$round; \
  grep -q "^eco: met" $$log && break; \
done; \
cp $(BUILD)/$(1)/$$input.odb $(BUILD)/$(1)/6_eco.odb; cp $(BUILD)/$(1)/$$input.spef $(BUILD)/$(1)/6_eco.spef
endef

# Bank stages
$(eval $(call stamp,$(BANK_DIR)/stamps/5_cts.md5,$(BANK_DIR)/4_place.odb $(BANK_SDC) flow/cts.tcl flow/cts_bank.tcl $(BANK_BACK)))
$(BANK_DIR)/5_cts.odb: $(BANK_DIR)/stamps/5_cts.md5
	@echo "l2pc_bank: clock tree"
	@$(call openroad_stage,l2pc_bank,cts,$(BANK_SDC))
	@cat $(BANK_DIR)/reports/5_cts_summary.rpt

$(eval $(call stamp,$(BANK_DIR)/stamps/6_route.md5,$(BANK_DIR)/5_cts.odb $(BANK_SDC) flow/route.tcl $(BANK_BACK)))
$(BANK_DIR)/6_route.odb: $(BANK_DIR)/stamps/6_route.md5
	@echo "l2pc_bank: routing"
	@$(call openroad_stage,l2pc_bank,route,$(BANK_SDC))
	@cat $(BANK_DIR)/reports/6_route_summary.rpt

$(eval $(call stamp,$(BANK_DIR)/stamps/6_eco.md5,$(BANK_DIR)/6_route.odb $(BANK_SDC) flow/eco.tcl $(BANK_BACK)))
$(BANK_DIR)/6_eco.odb: $(BANK_DIR)/stamps/6_eco.md5
	$(call eco_rounds,l2pc_bank,$(BANK_SDC),,,eco)

$(eval $(call stamp,$(BANK_DIR)/stamps/7_finish.md5,$(BANK_DIR)/6_eco.odb $(BANK_SDC) flow/finish.tcl $(BANK_BACK)))
$(BANK_DIR)/final.gds: $(BANK_DIR)/stamps/7_finish.md5
	@echo "l2pc_bank: finishing"
	@$(call openroad_stage,l2pc_bank,finish,$(BANK_SDC))
	@cat $(BANK_DIR)/reports/7_final_summary.rpt

# The finishing stage writes the final database with the GDS
$(BANK_DIR)/final.odb $(TOP_DIR)/final.odb: %/final.odb: %/final.gds
	@test -f $@

# Write a level's views from its final database, one corner a session, with flow/abstract.tcl into a folder of their
# own, so that the placed bank's views stay as the top's placement read them
define routed_views
@rm -rf $(2) && mkdir -p $(2)
@echo "$(1): views at the slow corner"
@$(call openroad_stage,$(1),abstract,$(3),RESULTS=$(2) ABSTRACT_DB=$(BUILD)/$(1)/final.odb ABSTRACT_SPEF=$(BUILD)/$(1)/final.spef CORNER=slow $(4),_views_slow)
@echo "$(1): views at the typical corner"
@$(call openroad_stage,$(1),abstract,$(3),RESULTS=$(2) ABSTRACT_DB=$(BUILD)/$(1)/final.odb ABSTRACT_SPEF=$(BUILD)/$(1)/final.spef CORNER=typical FAST_LIBS="$(TYPICAL_LIBS)" $(4),_views_typical)
@echo "$(1): views at the fast corner"
@$(call openroad_stage,$(1),abstract,$(3),RESULTS=$(2) ABSTRACT_DB=$(BUILD)/$(1)/final.odb ABSTRACT_SPEF=$(BUILD)/$(1)/final.spef CORNER=fast $(4),_views_fast)
endef

$(eval $(call stamp,$(BANK_DIR)/stamps/8_views.md5,$(BANK_DIR)/final.gds $(BANK_DIR)/final.odb $(BANK_SDC) flow/abstract.tcl flow/view_merge.tcl flow/libraries.tcl $(BANK_BACK)))
$(BANK_ROUTED_DIR)/abstract/l2pc_bank.lef: $(BANK_DIR)/stamps/8_views.md5
	$(call routed_views,l2pc_bank,$(BANK_ROUTED_DIR),$(BANK_SDC))
	@ls $(BANK_VIEWS)

# Top stages, timed with the routed bank's views
TOP_BACK_ENV = BANK_ABSTRACT_DIR=$(BANK_ROUTED_DIR)/abstract BANK_GDS=$(BANK_DIR)/final.gds

$(eval $(call stamp,$(TOP_DIR)/stamps/5_cts.md5,$(TOP_DIR)/4_place.odb $(BANK_VIEWS) $(TOP_SDC) flow/cts.tcl flow/cts_top.tcl flow/legalize.tcl $(TOP_BACK)))
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/stamps/5_cts.md5
	@echo "l2pc_top: clock tree"
	@$(call openroad_stage,l2pc_top,cts,$(TOP_SDC),$(TOP_BACK_ENV))
	@cat $(TOP_DIR)/reports/5_cts_summary.rpt

$(eval $(call stamp,$(TOP_DIR)/stamps/6_route.md5,$(TOP_DIR)/5_cts.odb $(TOP_SDC) flow/route.tcl flow/route_top.tcl flow/global_route_top.tcl flow/crossing_repair.tcl flow/scan_budget.tcl $(TOP_BACK)))
$(TOP_DIR)/6_route.odb: $(TOP_DIR)/stamps/6_route.md5
	@echo "l2pc_top: routing"
	@$(call openroad_stage,l2pc_top,route_top,$(TOP_SDC),$(TOP_BACK_ENV),,$(TOP_ROUTE_THREADS))
	@cat $(TOP_DIR)/reports/6_route_summary.rpt

$(eval $(call stamp,$(TOP_DIR)/stamps/6_eco.md5,$(TOP_DIR)/6_route.odb $(TOP_SDC) flow/eco.tcl flow/eco_top.tcl flow/global_route_top.tcl flow/crossing_repair.tcl flow/scan_budget.tcl flow/legalize.tcl $(TOP_BACK)))
$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/stamps/6_eco.md5
	$(call eco_rounds,l2pc_top,$(TOP_SDC),$(TOP_BACK_ENV),$(TOP_ROUTE_THREADS),eco_top,$(TOP_ECO_ROUNDS))

# The top's finishing, after a threshold-voltage swap on the last misses (flow/finish_top.tcl, which sources
# flow/finish.tcl)
$(eval $(call stamp,$(TOP_DIR)/stamps/7_finish.md5,$(TOP_DIR)/6_eco.odb $(TOP_DIR)/6_eco.spef $(BANK_DIR)/final.gds $(TOP_SDC) flow/finish.tcl flow/finish_top.tcl flow/vt_swap.tcl flow/scan_budget.tcl $(TOP_BACK)))
$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/7_finish.md5
	@echo "l2pc_top: finishing, after a threshold-voltage swap"
	@$(call openroad_stage,l2pc_top,finish_top,$(TOP_SDC),$(TOP_BACK_ENV))
	@cat $(TOP_DIR)/reports/7_final_summary.rpt
	@grep "^vt swap:" $(TOP_DIR)/logs/finish_top.log

$(eval $(call stamp,$(TOP_DIR)/stamps/8_views.md5,$(TOP_DIR)/final.gds $(TOP_DIR)/final.odb $(BANK_VIEWS) $(TOP_SDC) flow/abstract.tcl flow/view_merge.tcl flow/libraries.tcl $(TOP_BACK)))
$(TOP_ROUTED_DIR)/abstract/l2pc_top.lef: $(TOP_DIR)/stamps/8_views.md5
	$(call routed_views,l2pc_top,$(TOP_ROUTED_DIR),$(TOP_SDC),BANK_ABSTRACT_DIR=$(BANK_ROUTED_DIR)/abstract)

# Collect the hand-off views of both levels. The SDC of each mode is the committed constraint set that sign-off reads,
# not the flow's final.sdc, which lacks the sign-off mode settings.
views: $(BANK_ROUTED_DIR)/abstract/l2pc_bank.lef $(TOP_ROUTED_DIR)/abstract/l2pc_top.lef
	@mkdir -p $(VIEWS_DIR)
	@for level in l2pc_bank l2pc_top; do \
	  cp $(BUILD)/$$level/final.gds $(VIEWS_DIR)/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $(VIEWS_DIR)/$$level.v; \
	  cp $(BUILD)/$$level/final.spef $(VIEWS_DIR)/$$level.spef; \
	  for mode in func shift; do \
	    { echo "# $$level constraints in mode $$mode as sign-off reads them, written by make views from constraints/$$level.sdc"; \
	      echo "set ::env(SIGNOFF_MODE) $$mode"; cat constraints/$$level.sdc; } > $(VIEWS_DIR)/$${level}_$$mode.sdc; \
	  done; \
	  cp $(BUILD)/$$level/routed/abstract/$$level.lef $(VIEWS_DIR)/$$level.lef; \
	  for corner in slow typical fast; do \
	    cp $(BUILD)/$$level/routed/abstract/$${level}_$$corner.lib $(VIEWS_DIR)/$${level}_$$corner.lib; \
	  done; \
	done
	@ls -l $(VIEWS_DIR)

# Build every level to GDS, then judge each with the sign-off command and the project's own checks
signoff: views
	signoff run signoff/l2pc_bank.toml --out $(SIGNOFF_DIR)/l2pc_bank
	signoff run signoff/l2pc_top.toml --out $(SIGNOFF_DIR)/l2pc_top
	$(if $(OWN_CHECKS),$(MAKE) --no-print-directory $(OWN_CHECKS))
