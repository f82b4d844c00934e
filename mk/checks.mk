# Own checks beside sign-off
CHECKS_DIR    = $(BUILD)/checks
CHECK_LEVELS  = l2pc_bank l2pc_top
CHECK_MODELS  = $(CHECKS_DIR)/models/asap7_cells.v
CHECK_OPENROAD = openroad -threads 1 -no_init -no_splash -exit
OWN_CHECKS    = scan-sim xprop flat-timing targets ir-flat

.PHONY: own-checks own-checks-bad scan-sim scan-sim-bad xprop xprop-bad flat-timing flat-timing-bad flat-timing-derate-bad \
        targets targets-bad \
        check-models

own-checks: $(OWN_CHECKS)

own-checks-bad: $(addsuffix -bad,$(OWN_CHECKS))

# Kit cell and SRAM models for Icarus
check-models:
	@tclsh scripts/sim_models.tcl $(CHECK_MODELS)

# Database of a level: the routed one once it exists, else the placed one
check_db = $$(f=$(BUILD)/$(1)/final.odb; [ -f $$f ] || f=$(BUILD)/$(1)/4_place.odb; echo $$f)

# Write a level's netlist into a folder
define scan_netlist
db=$(call check_db,$(1)); \
if [ ! -f $$db ]; then echo "scan-sim: $(1) has no placed or routed database"; echo "SCAN FAIL: $(1)"; exit 1; fi; \
mkdir -p $(2); \
CHECK_DB=$$db CHECK_NETLIST=$(2)/netlist.v $(CHECK_OPENROAD) scripts/write_netlist.tcl
endef

# Build and run one scan bench: folder, design, netlists, chain list, block chain list
define scan_run
tclsh scripts/scan_bench.tcl $(2) $(firstword $(3)) $(4) $(1)/scan_bench.sv $(5) || { echo "SCAN FAIL: $(2)"; exit 1; }; \
iverilog -g2012 -o $(1)/scan_bench.vvp $(1)/scan_bench.sv $(3) $(CHECK_MODELS) 2>&1 | grep -v "sorry: ifnone"; \
[ -f $(1)/scan_bench.vvp ] || { echo "SCAN FAIL: $(2) does not compile"; exit 1; }; \
echo "scan-sim: simulating $(2) in Icarus"; \
vvp -n $(1)/scan_bench.vvp 2>&1 | grep --line-buffered -v "^warning: ce_in" | tee $(1)/scan.log; \
grep -q "^SCAN PASS" $(1)/scan.log
endef

# Shift a sequence through every chain of both levels, the top with the bank's netlist
scan-sim: check-models
	@rm -f $(CHECKS_DIR)/scan/*/scan_bench.vvp
	@$(call scan_netlist,l2pc_bank,$(CHECKS_DIR)/scan/l2pc_bank)
	@$(call scan_run,$(CHECKS_DIR)/scan/l2pc_bank,l2pc_bank,$(CHECKS_DIR)/scan/l2pc_bank/netlist.v,$(BANK_DIR)/scan_chains.txt,)
	@$(call scan_netlist,l2pc_top,$(CHECKS_DIR)/scan/l2pc_top)
	@$(call scan_run,$(CHECKS_DIR)/scan/l2pc_top,l2pc_top,$(CHECKS_DIR)/scan/l2pc_top/netlist.v \
	  $(CHECKS_DIR)/scan/l2pc_bank/netlist.v,$(TOP_DIR)/scan_chains.txt,$(BANK_DIR)/scan_chains.txt)
	@echo "scan-sim: PASS"

# Expect the bank's scan run to fail with two flops swapped in the chain list, and with one chain cut in the netlist
scan-sim-bad: check-models
	@$(call scan_netlist,l2pc_bank,$(CHECKS_DIR)/scan_bad)
	@for damage in swap cut; do \
	  folder=$(CHECKS_DIR)/scan_bad/$$damage; \
	  tclsh scripts/scan_damage.tcl $$damage $(BANK_DIR)/scan_chains.txt $(CHECKS_DIR)/scan_bad/netlist.v $$folder || exit 1; \
	  if ( $(call scan_run,$$folder,l2pc_bank,$$folder/netlist.v,$$folder/scan_chains.txt,) ); then \
	    echo "scan-sim-bad: FAIL: the $$damage damage passed"; exit 1; \
	  fi; \
	  grep -q "^SCAN FAIL" $$folder/scan.log || { echo "scan-sim-bad: FAIL: the $$damage run ended without a verdict"; exit 1; }; \
	  echo "scan-sim-bad: the $$damage damage fails as expected"; \
	done
	@echo "scan-sim-bad: PASS"

# Elaborate an RTL folder, simulate it from unknown state and keep the log: folder, RTL folder
define xprop_run
mkdir -p $(1); \
XPROP_RTL=$(2) XPROP_NETLIST=$(1)/l2pc_top.v yosys -q -c scripts/xprop_elaborate.tcl || { echo "XPROP FAIL: $(2) does not elaborate"; exit 1; }; \
iverilog -g2012 -o $(1)/xprop.vvp scripts/xprop_bench.sv $(1)/l2pc_top.v $(CHECK_MODELS) $$(yosys-config --datdir)/simlib.v 2>&1 \
  | grep -v "sorry: ifnone"; \
[ -f $(1)/xprop.vvp ] || { echo "XPROP FAIL: the bench does not compile"; exit 1; }; \
vvp -n $(1)/xprop.vvp 2>&1 | tee $(1)/xprop.log; \
grep -q "^XPROP PASS" $(1)/xprop.log
endef

# Four-state simulation of the RTL from unknown registers and SRAMs. Icarus cannot read the RTL's structs in unpacked
# arrays, so read_slang elaborates the RTL first, without optimization.
xprop: check-models
	@rm -f $(CHECKS_DIR)/xprop/xprop.vvp
	@$(call xprop_run,$(CHECKS_DIR)/xprop,rtl)

# Expect the four-state run to fail on a copy of the RTL whose request skid queue leaves its count out of the reset,
# since a count that starts unknown stays unknown and reaches lookup_req_ready
xprop-bad: check-models
	@rm -rf $(CHECKS_DIR)/xprop_bad
	@mkdir -p $(CHECKS_DIR)/xprop_bad
	@cp -r rtl $(CHECKS_DIR)/xprop_bad/rtl
	@sed -i '0,/queue_count <= 2.d0;/{//d}' $(CHECKS_DIR)/xprop_bad/rtl/l2pc_top_request.sv
	@if cmp -s rtl/l2pc_top_request.sv $(CHECKS_DIR)/xprop_bad/rtl/l2pc_top_request.sv; then \
	  echo "xprop-bad: FAIL: the reset of queue_count was not found"; exit 1; fi
	@echo "xprop-bad: removed the reset of queue_count in a copy of rtl/l2pc_top_request.sv"
	@if ( $(call xprop_run,$(CHECKS_DIR)/xprop_bad,$(CHECKS_DIR)/xprop_bad/rtl) ); then \
	  echo "xprop-bad: FAIL: the damaged RTL passed"; exit 1; fi
	@grep -q "^XPROP FAIL" $(CHECKS_DIR)/xprop_bad/xprop.log || { echo "xprop-bad: FAIL: the damaged run ended without a verdict"; exit 1; }
	@echo "xprop-bad: PASS"

# Flat timing: the routed netlists with signoff's parasitics, else the placed netlists without them
FLAT_DIR     = $(CHECKS_DIR)/flat
FLAT_MODES   = func shift
FLAT_CORNERS = SS FF
FLAT_SPEF    = $(BUILD)/signoff/$(1)/parasitics/$(2).spef

# Run every mode and corner in its own session: log folder, top SDC, bank SDC (BANK_SDC if empty); the shell's state,
# top and bank name the netlists
define flat_run
failed=""; mkdir -p $(1); \
for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
  case $$corner in SS) libs="$(SLOW_LIBS) $(MACRO_LIBS)";; *) libs="$(FAST_LIBS) $(MACRO_LIBS)";; esac; \
  SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_STATE=$$state FLAT_TOP_NETLIST=$$top FLAT_BANK_NETLIST=$$bank \
  FLAT_TOP_SDC=$(2) FLAT_BANK_SDC=$(or $(3),$(BANK_SDC)) FLAT_TOP_SPEF=$(call FLAT_SPEF,l2pc_top,$$corner) FLAT_BANK_SPEF=$(call FLAT_SPEF,l2pc_bank,$$corner) \
  FLAT_LIBS="$$libs" timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(1)/$$mode.$$corner.log 2>&1; \
  grep -E "^(flat:|FLAT|bank |u_bank|Error)" $(1)/$$mode.$$corner.log; \
  grep -q "^FLAT PASS" $(1)/$$mode.$$corner.log || failed="$$failed $$mode/$$corner"; \
done; done; \
if [ -n "$$failed" ]; then echo "flat-timing: FAIL:$$failed"; exit 1; fi; \
echo "flat-timing: PASS"
endef

# Choose the netlists: both routed ones, else placed ones written from the databases; FLAT_TOP_NETLIST overrides the top's
define flat_inputs
if [ -f $(TOP_DIR)/final.v ] && [ -f $(BANK_DIR)/final.v ]; then \
  state=routed; top=$(TOP_DIR)/final.v; bank=$(BANK_DIR)/final.v; \
else \
  echo "flat-timing: no routed netlist at both levels, so the placed ones are timed without parasitics"; \
  state=placed; top=$(FLAT_DIR)/l2pc_top.v; bank=$(FLAT_DIR)/l2pc_bank.v; mkdir -p $(FLAT_DIR); \
  for level in $(CHECK_LEVELS); do \
    [ -f $(BUILD)/$$level/4_place.odb ] || { echo "flat-timing: $$level has no routed or placed database"; continue; }; \
    CHECK_DB=$(BUILD)/$$level/4_place.odb CHECK_NETLIST=$(FLAT_DIR)/$$level.v $(CHECK_OPENROAD) scripts/write_netlist.tcl || exit 1; \
  done; \
fi; \
if [ -n "$(FLAT_TOP_NETLIST)" ]; then top=$(FLAT_TOP_NETLIST); echo "flat-timing: top netlist $$top as given"; fi
endef

flat-timing:
	@$(flat_inputs); $(call flat_run,$(FLAT_DIR),$(TOP_SDC))

# Expect negative slack and clock slew over the limit in functional mode at the slow corner, with a copy of the top
# SDC whose core period is 300 ps and whose clock paths are limited to 10 ps of slew
FLAT_BAD_DIR = $(CHECKS_DIR)/flat_bad
flat-timing-bad: FLAT_MODES = func
flat-timing-bad: FLAT_CORNERS = SS
flat-timing-bad: flat-timing-derate-bad
	@mkdir -p $(FLAT_BAD_DIR)
	@sed 's/10000.0 : 1000.0/10000.0 : 300.0/' $(TOP_SDC) > $(FLAT_BAD_DIR)/l2pc_top.sdc
	@if cmp -s $(TOP_SDC) $(FLAT_BAD_DIR)/l2pc_top.sdc; then echo "flat-timing-bad: FAIL: the core period was not found"; exit 1; fi
	@echo "set_max_transition 10 -clock_path [all_clocks]" >> $(FLAT_BAD_DIR)/l2pc_top.sdc
	@echo "flat-timing-bad: core_clk period set to 300 ps and clock-path slew limited to 10 ps in a copy of $(TOP_SDC)"
	@if ( $(flat_inputs); $(call flat_run,$(FLAT_BAD_DIR),$(FLAT_BAD_DIR)/l2pc_top.sdc) ); then \
	  echo "flat-timing-bad: FAIL: the damaged constraints passed"; exit 1; fi
	@grep -q "^FLAT FAIL: func SS: negative slack" $(FLAT_BAD_DIR)/func.SS.log || \
	  { echo "flat-timing-bad: FAIL: no negative slack reported"; exit 1; }
	@grep -q "^flat: clock slew .*, [1-9][0-9]* over$$" $(FLAT_BAD_DIR)/func.SS.log || \
	  { echo "flat-timing-bad: FAIL: no clock slew over the limit reported"; exit 1; }
	@echo "flat-timing-bad: PASS"

# Expect a refusal, with a copy of the bank SDC that lacks the SRAM derate
FLAT_DERATE_BAD_DIR = $(CHECKS_DIR)/flat_derate_bad
flat-timing-derate-bad: FLAT_MODES = func
flat-timing-derate-bad: FLAT_CORNERS = SS
flat-timing-derate-bad:
	@mkdir -p $(FLAT_DERATE_BAD_DIR)
	@sed '/^set_timing_derate .*sram_cells/d' $(BANK_SDC) > $(FLAT_DERATE_BAD_DIR)/l2pc_bank.sdc
	@if cmp -s $(BANK_SDC) $(FLAT_DERATE_BAD_DIR)/l2pc_bank.sdc; then echo "flat-timing-derate-bad: FAIL: no SRAM derate found"; exit 1; fi
	@echo "flat-timing-derate-bad: SRAM derate removed from a copy of $(BANK_SDC)"
	@if ( $(flat_inputs); $(call flat_run,$(FLAT_DERATE_BAD_DIR),$(TOP_SDC),$(FLAT_DERATE_BAD_DIR)/l2pc_bank.sdc) ); then \
	  echo "flat-timing-derate-bad: FAIL: the bank SDC without the SRAM derate passed"; exit 1; fi
	@grep -q "flat: expected an early and a late SRAM derate" $(FLAT_DERATE_BAD_DIR)/func.SS.log || \
	  { echo "flat-timing-derate-bad: FAIL: no refusal of the missing SRAM derate"; exit 1; }
	@echo "flat-timing-derate-bad: PASS"

# Targets that sign-off does not measure, one line each
TARGETS_DIR  = $(CHECKS_DIR)/targets
SIGNOFF_DIR ?= $(BUILD)/signoff
TARGET_SDCS  = $(BANK_SDC) $(TOP_SDC)

# Latest database of a level: routed, placed or floorplan
latest_db = $$(for f in final.odb 4_place.odb 2_floorplan.odb; do [ -f $(BUILD)/$(1)/$$f ] && { echo $(BUILD)/$(1)/$$f; exit; }; done; \
  echo $(BUILD)/$(1)/final.odb)

# Netlist of a level for counting cells: the routed one, else one written from the placed database
define target_netlist
if [ -f $(BUILD)/$(1)/final.v ]; then netlist=$(BUILD)/$(1)/final.v; \
elif [ -f $(BUILD)/$(1)/4_place.odb ]; then netlist=$(2)/$(1).v; \
  CHECK_DB=$(BUILD)/$(1)/4_place.odb CHECK_NETLIST=$$netlist $(CHECK_OPENROAD) scripts/write_netlist.tcl || exit 1; \
else netlist=$(BUILD)/$(1)/final.v; fi
endef

# Run the targets script on one set of inputs: folder, bank report, top report, SDC files, top database
define targets_run
mkdir -p $(1); \
$(call target_netlist,l2pc_bank,$(1)); bank_netlist=$$netlist; \
$(call target_netlist,l2pc_top,$(1)); top_netlist=$$netlist; \
state=placed; [ $$bank_netlist = $(BANK_DIR)/final.v ] && [ $$top_netlist = $(TOP_DIR)/final.v ] && state=final; \
TARGET_BANK_FLOORPLAN=$(BANK_DIR)/2_floorplan.odb TARGET_TOP_DB=$(5) \
TARGET_BANK_NETLIST=$$bank_netlist TARGET_TOP_NETLIST=$$top_netlist TARGET_NETLIST_STATE=$$state \
TARGET_BANK_REPORT=$(2) TARGET_TOP_REPORT=$(3) TARGET_SDC_FILES="$(4)" TARGET_FLAT_DIR=$(FLAT_DIR) \
$(CHECK_OPENROAD) scripts/targets.tcl 2>&1 | tee $(1)/targets.log; \
grep -q "^TARGETS PASS" $(1)/targets.log
endef

TARGET_TOP_DB = $(call latest_db,l2pc_top)
targets:
	@$(call targets_run,$(TARGETS_DIR),$(SIGNOFF_DIR)/l2pc_bank/report.json,$(SIGNOFF_DIR)/l2pc_top/report.json,$(TARGET_SDCS),$(TARGET_TOP_DB))

# Expect the failure of each line that a damaged input reaches: a bank moved 5 um east, reports whose IR drops add up to
# 3.4% and whose bank 3 answers after 14 cycles, and a top SDC that limits clock-path slew
TARGETS_BAD_DIR = $(CHECKS_DIR)/targets_bad
TARGETS_BAD_SDCS = $(BANK_SDC) $(TARGETS_BAD_DIR)/l2pc_top.sdc
targets-bad:
	@DAMAGE_DIR=$(TARGETS_BAD_DIR) DAMAGE_TOP_DB=$(call latest_db,l2pc_top) DAMAGE_SDC=$(TOP_SDC) \
	  $(CHECK_OPENROAD) scripts/target_damage.tcl
	@if ( $(call targets_run,$(TARGETS_BAD_DIR),$(TARGETS_BAD_DIR)/bank_report.json,$(TARGETS_BAD_DIR)/top_report.json,$(TARGETS_BAD_SDCS),$(TARGETS_BAD_DIR)/top.odb) ); then \
	  echo "targets-bad: FAIL: the damaged inputs passed"; exit 1; fi
	@for expected in "channels *FAIL widest 16.66" "ir_drop_flat *FAIL VDD 3.40%" "lookup_latency *FAIL .*bank 3 14" \
	  "clock_path_slew *FAIL"; do \
	  grep -q "^target $$expected" $(TARGETS_BAD_DIR)/targets.log || { echo "targets-bad: FAIL: no line $$expected"; exit 1; }; \
	  echo "targets-bad: caught $$expected"; \
	done
	@echo "targets-bad: PASS"

# Flat static IR drop per rail: the top's drop at each bank's supply pins plus the bank's own worst drop
IR_FLAT_DIR = $(CHECKS_DIR)/ir_flat
.PHONY: ir-flat ir-flat-bad
ir-flat:
	@mkdir -p $(IR_FLAT_DIR)
	@tclsh scripts/ir_flat.tcl $(SIGNOFF_DIR)/l2pc_bank $(SIGNOFF_DIR)/l2pc_top | tee $(IR_FLAT_DIR)/ir_flat.log; \
	  grep -q "^IR FLAT PASS" $(IR_FLAT_DIR)/ir_flat.log

# Expect a flat drop over the limit with one pin of a copy of the bank's VDD file lowered by 3% of the supply
# (21 mV), and a missing bank with the rows of u_bank7 taken out of a copy of the top's VSS file
IR_FLAT_BAD_DIR = $(CHECKS_DIR)/ir_flat_bad
ir-flat-bad:
	@rm -rf $(IR_FLAT_BAD_DIR)
	@mkdir -p $(IR_FLAT_BAD_DIR)/l2pc_bank/ir $(IR_FLAT_BAD_DIR)/l2pc_top/ir
	@for level in l2pc_bank l2pc_top; do for rail in VDD VSS; do \
	  file=$(SIGNOFF_DIR)/$$level/ir/$$rail.voltage.csv; \
	  [ -s $$file ] || { echo "ir-flat-bad: FAIL: missing $$file"; exit 1; }; \
	  cp $$file $(IR_FLAT_BAD_DIR)/$$level/ir/; \
	done; done
	@awk -F, -v OFS=, 'NR == 2 { $$6 = sprintf("%.6f", $$6 - 0.021) } 1' $(SIGNOFF_DIR)/l2pc_bank/ir/VDD.voltage.csv \
	  > $(IR_FLAT_BAD_DIR)/l2pc_bank/ir/VDD.voltage.csv
	@echo "ir-flat-bad: lowered by 21 mV in a copy of the bank's VDD file: $$(sed -n 2p $(IR_FLAT_BAD_DIR)/l2pc_bank/ir/VDD.voltage.csv)"
	@grep -v "^u_bank7," $(SIGNOFF_DIR)/l2pc_top/ir/VSS.voltage.csv > $(IR_FLAT_BAD_DIR)/l2pc_top/ir/VSS.voltage.csv
	@if cmp -s $(SIGNOFF_DIR)/l2pc_top/ir/VSS.voltage.csv $(IR_FLAT_BAD_DIR)/l2pc_top/ir/VSS.voltage.csv; then \
	  echo "ir-flat-bad: FAIL: the top's VSS file has no row of u_bank7"; exit 1; fi
	@echo "ir-flat-bad: took the rows of u_bank7 out of a copy of the top's VSS file"
	@tclsh scripts/ir_flat.tcl $(IR_FLAT_BAD_DIR)/l2pc_bank $(IR_FLAT_BAD_DIR)/l2pc_top | tee $(IR_FLAT_BAD_DIR)/ir_flat.log
	@grep -q "^IR FLAT FAIL" $(IR_FLAT_BAD_DIR)/ir_flat.log || { echo "ir-flat-bad: FAIL: the damaged files passed"; exit 1; }
	@for expected in "VDD worst u_bank[0-7] [0-9.]*% .* FAIL" "VSS FAIL: no pin of u_bank7 in"; do \
	  grep -q "^ir-flat: $$expected" $(IR_FLAT_BAD_DIR)/ir_flat.log || { echo "ir-flat-bad: FAIL: no line $$expected"; exit 1; }; \
	  echo "ir-flat-bad: caught $$expected"; \
	done
	@echo "ir-flat-bad: PASS"
