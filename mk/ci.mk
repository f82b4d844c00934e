# Continuous integration checks
CI_DIR      = $(BUILD)/ci
CI_FLOW     = $(CI_DIR)/flow
CI_THREADS  = 4
CI_SIGNOFF_THREADS = 8
CI_BANK     = $(CI_FLOW)/l2pc_bank
CI_TOP      = $(CI_FLOW)/l2pc_top
CI_STEPS    = top_function bank_function bank_flow check_placed check_placed_faults check_floorplan \
              check_floorplan_faults bank_early top_flow top_early vt_swap view_merge
CI_TOP_CHECKS  = lock,design,bench,coverage,mutants
CI_BANK_CHECKS = lock,design,bench,coverage,mutants
CI_OPENROAD = LEVEL=l2pc_bank RESULTS=$(CI_BANK) timeout 1800 openroad -threads $(CI_THREADS) -no_init -no_splash -exit

# Find in a damaged copy's log every failure that check_faults.tcl planted
ci_expect = while read -r expected; do grep -qF -- "$$expected" $(1).log || { echo "missed: $$expected"; exit 1; }; \
  echo "caught: $$expected"; done < $(1).expect

.PHONY: test ci-steps ci-top-function ci-bank-function ci-bank-flow ci-bank-placed ci-bank-placed-faults \
        ci-bank-floorplan ci-bank-floorplan-faults ci-bank-early ci-top-flow ci-top-early ci-vt-swap ci-view-merge

# Run one step into its log and record its result. A failing step that signoff/pending lists under its own name is
# open and counts as passed; a listed step that passes fails, so that its row is removed.
define ci_step
@mkdir -p $(CI_DIR)/logs $(CI_DIR)/results
@echo "start: $(1)"
@start=$$(date +%s); \
if ( $(2) ) > $(CI_DIR)/logs/$(1).log 2>&1; then result=passed; else result=failed; fi; \
if grep -q '^$(1)[[:space:]]' signoff/pending; then \
  if [ $$result = failed ]; then result=open; else result=failed; echo "$(1) passes: remove its row from signoff/pending"; fi; \
fi; \
touch $(CI_DIR)/results/$(1).$$result; \
tail -n 3 $(CI_DIR)/logs/$(1).log | sed 's/^/  $(1): /'; \
echo "$$result: $(1) in $$(( $$(date +%s) - start )) s"
endef

test:
	@rm -rf $(CI_DIR)/results $(CI_DIR)/logs
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 3 ci-steps; \
	echo "make test: $$(( ($$(date +%s) - start) / 60 )) min, logs in $(CI_DIR)/logs"
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -e $(CI_DIR)/results/$$step.passed ] || [ -e $(CI_DIR)/results/$$step.open ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-steps: ci-top-function ci-bank-function ci-bank-placed ci-bank-placed-faults ci-bank-floorplan \
          ci-bank-floorplan-faults ci-bank-early ci-top-early ci-vt-swap ci-view-merge

# Lock, design and bench of both levels, mutants at the top
ci-top-function:
	$(call ci_step,top_function,timeout 5400 signoff run signoff/l2pc_top.toml -j $(CI_SIGNOFF_THREADS) --only $(CI_TOP_CHECKS) --out $(CI_DIR)/top_function)

ci-bank-function:
	$(call ci_step,bank_function,timeout 3600 signoff run signoff/l2pc_bank.toml -j $(CI_THREADS) --only $(CI_BANK_CHECKS) --out $(CI_DIR)/bank_function)

# Bank flow through placement
ci-bank-flow:
	$(call ci_step,bank_flow,timeout 5400 $(MAKE) -j1 --no-print-directory BUILD=$(CI_FLOW) THREADS=$(CI_THREADS) \
	  bank-synth bank-floorplan bank-pdn bank-place)

# Constraints, macros and supplies of the placed bank
ci-bank-placed: ci-bank-flow
	$(call ci_step,check_placed,CHECK_DB=$(CI_BANK)/4_place.odb CHECK_SDC=$(BANK_SDC) $(CI_OPENROAD) scripts/check_placed.tcl)

# check_placed.tcl must fail on a copy with an unclocked register, overlapping SRAMs, a cell without supply and an
# SDC that names a missing port
ci-bank-placed-faults: ci-bank-flow
	$(call ci_step,check_placed_faults,CHECK_FAULT=placed CHECK_DB=$(CI_BANK)/4_place.odb CHECK_SDC=$(BANK_SDC) \
	  FAULT_DIR=$(CI_DIR)/faults $(CI_OPENROAD) scripts/check_faults.tcl && \
	  ! CHECK_DB=$(CI_DIR)/faults/placed.odb CHECK_SDC=$(CI_DIR)/faults/placed.sdc $(CI_OPENROAD) \
	  scripts/check_placed.tcl > $(CI_DIR)/faults/placed.log 2>&1 && \
	  $(call ci_expect,$(CI_DIR)/faults/placed))

# Floorplan and scan targets of the placed bank
ci-bank-floorplan: ci-bank-flow
	$(call ci_step,check_floorplan,CHECK_DB=$(CI_BANK)/4_place.odb CHECK_FLOORPLAN_DB=$(CI_BANK)/2_floorplan.odb \
	  $(CI_OPENROAD) scripts/check_floorplan.tcl)

# check_floorplan.tcl must fail on a copy with a turned SRAM, a cut chain, a pin on the wrong edge and a wrong layer
ci-bank-floorplan-faults: ci-bank-flow
	$(call ci_step,check_floorplan_faults,CHECK_FAULT=floorplan CHECK_DB=$(CI_BANK)/4_place.odb FAULT_DIR=$(CI_DIR)/faults \
	  $(CI_OPENROAD) scripts/check_faults.tcl && \
	  ! CHECK_DB=$(CI_DIR)/faults/floorplan.odb CHECK_FLOORPLAN_DB=$(CI_BANK)/2_floorplan.odb BANK_MAX_LAYER=M7 \
	  $(CI_OPENROAD) scripts/check_floorplan.tcl > $(CI_DIR)/faults/floorplan.log 2>&1 && \
	  $(call ci_expect,$(CI_DIR)/faults/floorplan))

# Early sign-off of the placed bank
ci-bank-early: ci-bank-flow
	$(call ci_step,bank_early,timeout 3600 signoff run signoff/l2pc_bank.toml -j $(CI_THREADS) --early $(CI_BANK)/4_place.odb \
	  --out $(CI_DIR)/bank_early)

# Bank abstract and top synthesis
ci-top-flow: ci-bank-flow
	$(call ci_step,top_flow,timeout 5400 $(MAKE) -j1 --no-print-directory BUILD=$(CI_FLOW) THREADS=$(CI_THREADS) \
	  bank-abstract top-synth)

# Early sign-off of the synthesized top, with the bank's abstract
ci-top-early: ci-top-flow
	$(call ci_step,top_early,timeout 3600 signoff run signoff/l2pc_top.toml -j $(CI_THREADS) -D bank=$(CI_BANK) -D views=$(CI_BANK)/abstract \
	  --early $(CI_TOP)/1_synth.v --out $(CI_DIR)/top_early)

# The top's threshold-voltage swap: every faster twin keeps its cell's outline and pins, and the check fails on a
# swap damaged to take a cell of another outline
ci-vt-swap:
	$(call ci_step,vt_swap,timeout 600 openroad -no_init -no_splash -exit scripts/vt_swap_check.tcl && \
	  mkdir -p $(CI_DIR)/vt_swap_bad && \
	  ! timeout 600 openroad -no_init -no_splash -exit scripts/vt_swap_damage.tcl > $(CI_DIR)/vt_swap_bad/check.log 2>&1 && \
	  grep "^VT SWAP CHECK FAIL" $(CI_DIR)/vt_swap_bad/check.log && \
	  grep "differ in outline or pins" $(CI_DIR)/vt_swap_bad/check.log)

# The merge of the timing views written at several input transitions into tables: a merge of two views passes, and
# one whose views differ in more than their constraints fails
ci-view-merge:
	$(call ci_step,view_merge,timeout 60 tclsh scripts/view_merge_check.tcl && \
	  mkdir -p $(CI_DIR)/view_merge_bad && \
	  ! timeout 60 tclsh scripts/view_merge_check.tcl damaged > $(CI_DIR)/view_merge_bad/check.log 2>&1 && \
	  grep "^VIEW MERGE CHECK FAIL" $(CI_DIR)/view_merge_bad/check.log && \
	  grep "differs from .* in more than its constraint values" $(CI_DIR)/view_merge_bad/check.log)
