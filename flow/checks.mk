# ---------------------------------------------------------------
# checks.mk  Own checks of targets and flat timing
# ---------------------------------------------------------------

# ===============================================================
# Limits
# ===============================================================

UTILIZATION_PCT := 52
CHANNEL_MAX_UM  := 12
SLVT_MAX_PCT    := 28
IR_DROP_MAX_PCT := 3

# Drivers that may stay without parasitics after the flat reads
FLAT_UNANNOTATED_MAX ?= 10

# ===============================================================
# Inputs
# ===============================================================

# Final views of each level and the sign-off runs made on them
TARGET_BANK_DEF     ?= $(BANK_OUT)/final.def
TARGET_BANK_NETLIST ?= $(BANK_OUT)/final.v
TARGET_TOP_DEF      ?= $(TOP_ECO_OUT)/final.def
TARGET_TOP_NETLIST  ?= $(TOP_ECO_OUT)/final.v
BANK_SIGNOFF_OUT    ?= build/signoff/l2c_bank
TOP_SIGNOFF_OUT     ?= build/signoff/l2c

FLAT_BANK_NETLIST   ?= $(BANK_SIGNOFF_OUT)/layout/final.v
FLAT_TOP_NETLIST    ?= $(TOP_SIGNOFF_OUT)/layout/final.v
FLAT_SHIFT_SDC      ?= constraints/l2c_shift.sdc

# spef, or none for a trial on netlists that have no extraction yet
FLAT_PARASITICS     ?= spef

CHECKS_OUT          ?= build/checks
BAD_OUT             := $(CHECKS_OUT)/bad

# ===============================================================
# Check commands
# ===============================================================

# $(call utilization_check,DEF)
utilization_check = env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1 TARGET_PCT=$(UTILIZATION_PCT) \
  LAYOUT_DEF=$(1) SYNTH_NETLIST=$(BANK_NETLIST) $(PNR_RUN) scripts/check_utilization.tcl

# $(call channel_check,DEF)
channel_check = env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1 LIMIT_UM=$(CHANNEL_MAX_UM) \
  LAYOUT_DEF=$(1) BANK_LEF=$(ABSTRACT_OUT)/l2c_bank.lef $(PNR_RUN) scripts/check_channels.tcl

# $(call slvt_check,BANK NETLIST,TOP NETLIST)
slvt_check = $(PYTHON) scripts/check_slvt.py --bank $(1) --top $(2) --limit $(SLVT_MAX_PCT)

# $(call ir_check,BANK REPORT,TOP REPORT)
ir_check = $(PYTHON) scripts/check_ir.py --bank $(1) --top $(2) --limit $(IR_DROP_MAX_PCT)

# $(call run_check,NAME,COMMAND) keeps the command's output in a log and
# shows its PASS or FAIL line. A run without a PASS line fails.
run_check = { $(2); } > $(CHECKS_OUT)/$(1).log 2>&1 && status=0 || status=$$?; \
  grep -E '^(PASS|FAIL)  ' $(CHECKS_OUT)/$(1).log || echo "FAIL  $(1)  no verdict in $(CHECKS_OUT)/$(1).log"; \
  [ $$status -eq 0 ] && grep -q '^PASS  ' $(CHECKS_OUT)/$(1).log

# $(call expect_miss,NAME,COMMAND) passes only when the command fails on
# its figure, and not for want of an input.
expect_miss = { $(2); } > $(BAD_OUT)/$(1).log 2>&1 && status=0 || status=$$?; \
  grep -E '^(PASS|FAIL)  ' $(BAD_OUT)/$(1).log || true; \
  if [ $$status -eq 0 ]; then echo "$(1): passed a bad input"; exit 1; fi; \
  if ! grep -E '^FAIL  ' $(BAD_OUT)/$(1).log | grep -v 'cannot run' > /dev/null; then \
    echo "$(1): did not fail on its figure, see $(BAD_OUT)/$(1).log"; exit 1; fi; \
  echo "$(1): failed as expected"

# ===============================================================
# Targets of the specification
# ===============================================================

.PHONY: check-targets check-targets-bad check-utilization check-channels check-slvt check-ir

utilization_run = $(call run_check,utilization,$(call utilization_check,$(TARGET_BANK_DEF)))
channel_run     = $(call run_check,channels,$(call channel_check,$(TARGET_TOP_DEF)))
slvt_run        = $(call run_check,slvt,$(call slvt_check,$(TARGET_BANK_NETLIST),$(TARGET_TOP_NETLIST)))
ir_run          = $(call run_check,ir,$(call ir_check,$(BANK_SIGNOFF_OUT)/report.json,$(TOP_SIGNOFF_OUT)/report.json))

check-targets check-utilization check-channels check-slvt check-ir: | $(CHECKS_OUT)

# Every check runs before the target fails.
check-targets:
	@status=0; \
	( $(utilization_run) ) || status=1; \
	( $(channel_run) ) || status=1; \
	( $(slvt_run) ) || status=1; \
	( $(ir_run) ) || status=1; \
	exit $$status

check-utilization:
	@$(utilization_run)

check-channels:
	@$(channel_run)

check-slvt:
	@$(slvt_run)

check-ir:
	@$(ir_run)

$(CHECKS_OUT) $(BAD_OUT):
	mkdir -p $@

# ===============================================================
# Bad inputs
# ===============================================================

# Each check reads a copy of its real input with one fault: the partition
# outline 20 um wider, u_bank1 moved 20 um east, every LVT cell of the
# partition made SLVT, and the partition's VDD drop raised to 3.5%.
check-targets-bad: | $(BAD_OUT)
	$(PYTHON) scripts/bad_input.py widen $(TARGET_BANK_DEF) $(BAD_OUT)/bank_wide.def --microns 20
	@$(call expect_miss,utilization,$(call utilization_check,$(BAD_OUT)/bank_wide.def))
	$(PYTHON) scripts/bad_input.py move $(TARGET_TOP_DEF) $(BAD_OUT)/top_moved.def --instance u_bank1 --microns 20
	@$(call expect_miss,channels,$(call channel_check,$(BAD_OUT)/top_moved.def))
	sed -E 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' $(TARGET_BANK_NETLIST) > $(BAD_OUT)/bank_slvt.v
	@$(call expect_miss,slvt,$(call slvt_check,$(BAD_OUT)/bank_slvt.v,$(TARGET_TOP_NETLIST)))
	$(PYTHON) scripts/bad_input.py item $(BANK_SIGNOFF_OUT)/report.json $(BAD_OUT)/bank_report.json \
	  --item drop/VDD --value 3.5
	@$(call expect_miss,ir,$(call ir_check,$(BAD_OUT)/bank_report.json,$(TOP_SIGNOFF_OUT)/report.json))

# ===============================================================
# Flat timing
# ===============================================================

# The top with each partition linked from its netlist and read with its
# own parasitics, one mode and corner a session. Setup is timed at SS,
# hold at SS and FF.
FLAT_OUT := $(CHECKS_OUT)/flat

flat_env = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=2 \
  BANK_NETLIST=$(FLAT_BANK_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  PARASITICS=$(FLAT_PARASITICS) UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
  FUNC_SDC=$(TOP_SDC) SHIFT_SDC=$(FLAT_SHIFT_SDC)

.PHONY: flat-timing

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.row
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(FLAT_OUT)/$${mode}_$$corner.log; \
	    env $(flat_env) MODE=$$mode CORNER=$$corner ROW_FILE=$(FLAT_OUT)/$${mode}_$$corner.row \
	      TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$$corner.spef \
	      BANK_SPEF=$(BANK_SIGNOFF_OUT)/parasitics/$$corner.spef \
	      $(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)  ' $$log || { echo "FAIL  flat timing $$mode $$corner  no verdict in $$log"; status=1; }; \
	  done; \
	done; \
	echo; \
	printf '%-6s %-6s %12s %16s %12s   %-10s %s\n' mode corner "setup (ps)" "setup TNS (ps)" "hold (ps)" parasitics unannotated; \
	for row in func_SS func_FF shift_SS shift_FF; do cat $(FLAT_OUT)/$$row.row 2>/dev/null || true; done; \
	exit $$status
