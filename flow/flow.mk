# ---------------------------------------------------------------
# flow.mk  Floorplan, power grid, scan swap and placement
# ---------------------------------------------------------------

# ===============================================================
# Tools and kit
# ===============================================================

# The layout tool's command line comes from tools/tools.mk.
PNR_RUN       ?= $(error PNR_RUN is not set: include tools/tools.mk first)
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS   ?= $(or $(THREADS),3)
PYTHON        ?= $(or $(PYTHON_EXE),python3)

# ===============================================================
# Inputs
# ===============================================================

BANK_NETLIST  ?= build/l2c_bank/synth.v
BANK_SDC      ?= constraints/l2c_bank.sdc
TOP_NETLIST   ?= build/l2c/synth.v
TOP_SDC       ?= constraints/l2c.sdc

BANK_OUT      ?= build/l2c_bank
TOP_OUT       ?= build/l2c
ABSTRACT_OUT  := $(BANK_OUT)/abstract

# ===============================================================
# Settings by stage
# ===============================================================

# routing
BANK_MIN_LAYER     := M2
BANK_MAX_LAYER     := M6
TOP_MIN_LAYER      := M2
TOP_MAX_LAYER      := M7

# floorplan: empty sizes the partition from its netlist at 52%
BANK_WIDTH         ?=

# global placement: untimed endpoints stop the partition, not the top
BANK_PLACE_DENSITY := 0.60
TOP_PLACE_DENSITY  := 0.55
BANK_STRICT        := 1
TOP_STRICT         := 0

# Placement and its setup repair time the functional mode, with scan_en
# held low by the constraints' SCAN_ENABLE as sign-off holds it. Left
# free, the scan enable takes the 841 ps port budget into every flop and
# repair strings thousands of buffers on it. Shift paths run at 100 MHz
# and get their hold repair with the clock tree.
FUNCTIONAL := SCAN_ENABLE=0

COMMON_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS)

BANK_ENV = $(COMMON_ENV) LEVEL=l2c_bank RESULTS=$(BANK_OUT) \
  NETLIST=$(BANK_NETLIST) SDC=$(BANK_SDC) \
  MIN_LAYER=$(BANK_MIN_LAYER) MAX_LAYER=$(BANK_MAX_LAYER) \
  PLACE_DENSITY=$(BANK_PLACE_DENSITY) BANK_WIDTH=$(BANK_WIDTH) \
  STRICT_CONSTRAINTS=$(BANK_STRICT)

TOP_ENV = $(COMMON_ENV) LEVEL=l2c RESULTS=$(TOP_OUT) \
  NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  MIN_LAYER=$(TOP_MIN_LAYER) MAX_LAYER=$(TOP_MAX_LAYER) \
  PLACE_DENSITY=$(TOP_PLACE_DENSITY) STRICT_CONSTRAINTS=$(TOP_STRICT) \
  BANK_LEF=$(ABSTRACT_OUT)/l2c_bank.lef BANK_LIB=$(ABSTRACT_OUT)/l2c_bank.lib

# ===============================================================
# Stage runner
# ===============================================================

# Each stage's .sum holds the content hash of its scripts, inputs and
# settings (scripts/stamp.sh), so a stage reruns on a change of content and
# not of date. $(call pnr_stage,SCRIPT,ENVIRONMENT) runs one stage script.
define pnr_stage
	@mkdir -p $(@D)/logs
	@echo "$@: $(1)"
	@env $(2) $(PNR_RUN) $(1) > $(@D)/logs/$(basename $(@F)).log 2>&1 || \
	  { tail -n 30 $(@D)/logs/$(basename $(@F)).log; echo "$@: failed, see $(@D)/logs/$(basename $(@F)).log"; exit 1; }
endef

STAMP       ?= scripts/stamp.sh
FLOW_COMMON := flow/libraries.tcl flow/wires.tcl

# ===============================================================
# Bank partition
# ===============================================================

.PHONY: floorplan-bank place-bank-global place-bank abstract-bank

floorplan-bank: $(BANK_OUT)/2_power.odb
place-bank-global: $(BANK_OUT)/4_place.odb
place-bank: $(BANK_OUT)/5_repair.odb
abstract-bank: $(ABSTRACT_OUT)/l2c_bank.lib $(ABSTRACT_OUT)/l2c_bank_typical.lib \
  $(ABSTRACT_OUT)/l2c_bank_fast.lib

$(BANK_OUT)/1_floorplan.sum: FORCE
	@$(STAMP) $@ flow/bank/floorplan.tcl $(FLOW_COMMON) $(BANK_NETLIST) -- "$(PNR_VERSION)" "$(BANK_ENV)"
$(BANK_OUT)/1_floorplan.odb: $(BANK_OUT)/1_floorplan.sum
	$(call pnr_stage,flow/bank/floorplan.tcl,$(BANK_ENV))

$(BANK_OUT)/2_power.sum: $(BANK_OUT)/1_floorplan.odb FORCE
	@$(STAMP) $@ flow/bank/power.tcl $(FLOW_COMMON) $< -- "$(PNR_VERSION)" "$(BANK_ENV)"
$(BANK_OUT)/2_power.odb: $(BANK_OUT)/2_power.sum
	$(call pnr_stage,flow/bank/power.tcl,$(BANK_ENV))

$(BANK_OUT)/3_scan.sum: $(BANK_OUT)/2_power.odb FORCE
	@$(STAMP) $@ flow/scan.tcl $(FLOW_COMMON) $< -- "$(PNR_VERSION)" "$(BANK_ENV)"
$(BANK_OUT)/3_scan.odb: $(BANK_OUT)/3_scan.sum
	$(call pnr_stage,flow/scan.tcl,$(BANK_ENV))

$(BANK_OUT)/4_place.sum: $(BANK_OUT)/3_scan.odb FORCE
	@$(STAMP) $@ flow/place.tcl $(FLOW_COMMON) $< $(BANK_SDC) -- "$(PNR_VERSION)" "$(BANK_ENV) $(FUNCTIONAL)"
$(BANK_OUT)/4_place.odb: $(BANK_OUT)/4_place.sum
	$(call pnr_stage,flow/place.tcl,$(BANK_ENV) $(FUNCTIONAL))

$(BANK_OUT)/5_repair.sum: $(BANK_OUT)/4_place.odb FORCE
	@$(STAMP) $@ flow/repair.tcl $(FLOW_COMMON) $< $(BANK_SDC) -- "$(PNR_VERSION)" "$(BANK_ENV) $(FUNCTIONAL)"
$(BANK_OUT)/5_repair.odb: $(BANK_OUT)/5_repair.sum
	$(call pnr_stage,flow/repair.tcl,$(BANK_ENV) $(FUNCTIONAL))

# One view a corner, each in a session of its own. The slow session also
# writes the LEF.
$(ABSTRACT_OUT)/l2c_bank.sum: $(BANK_OUT)/5_repair.odb FORCE
	@$(STAMP) $@ flow/bank/abstract.tcl $(FLOW_COMMON) $< $(BANK_SDC) -- "$(PNR_VERSION)" "$(BANK_ENV) CORNER=SS"
$(ABSTRACT_OUT)/l2c_bank.lib: $(ABSTRACT_OUT)/l2c_bank.sum
	$(call pnr_stage,flow/bank/abstract.tcl,$(BANK_ENV) CORNER=SS)
$(ABSTRACT_OUT)/l2c_bank.lef: $(ABSTRACT_OUT)/l2c_bank.lib

$(ABSTRACT_OUT)/l2c_bank_typical.sum: $(BANK_OUT)/5_repair.odb FORCE
	@$(STAMP) $@ flow/bank/abstract.tcl $(FLOW_COMMON) $< $(BANK_SDC) -- "$(PNR_VERSION)" "$(BANK_ENV) CORNER=TT"
$(ABSTRACT_OUT)/l2c_bank_typical.lib: $(ABSTRACT_OUT)/l2c_bank_typical.sum
	$(call pnr_stage,flow/bank/abstract.tcl,$(BANK_ENV) CORNER=TT)

$(ABSTRACT_OUT)/l2c_bank_fast.sum: $(BANK_OUT)/5_repair.odb FORCE
	@$(STAMP) $@ flow/bank/abstract.tcl $(FLOW_COMMON) $< $(BANK_SDC) -- "$(PNR_VERSION)" "$(BANK_ENV) CORNER=FF"
$(ABSTRACT_OUT)/l2c_bank_fast.lib: $(ABSTRACT_OUT)/l2c_bank_fast.sum
	$(call pnr_stage,flow/bank/abstract.tcl,$(BANK_ENV) CORNER=FF)

# ===============================================================
# Top
# ===============================================================

.PHONY: floorplan-top place-top

floorplan-top: $(TOP_OUT)/2_power.odb
place-top: $(TOP_OUT)/5_repair.odb

$(TOP_OUT)/1_floorplan.sum: $(ABSTRACT_OUT)/l2c_bank.lib FORCE
	@$(STAMP) $@ flow/top/floorplan.tcl $(FLOW_COMMON) $(TOP_NETLIST) \
	  $(ABSTRACT_OUT)/l2c_bank.lef $(ABSTRACT_OUT)/l2c_bank.lib -- "$(PNR_VERSION)" "$(TOP_ENV)"
$(TOP_OUT)/1_floorplan.odb: $(TOP_OUT)/1_floorplan.sum
	$(call pnr_stage,flow/top/floorplan.tcl,$(TOP_ENV))

$(TOP_OUT)/2_power.sum: $(TOP_OUT)/1_floorplan.odb FORCE
	@$(STAMP) $@ flow/top/power.tcl $(FLOW_COMMON) $< -- "$(PNR_VERSION)" "$(TOP_ENV)"
$(TOP_OUT)/2_power.odb: $(TOP_OUT)/2_power.sum
	$(call pnr_stage,flow/top/power.tcl,$(TOP_ENV))

$(TOP_OUT)/3_scan.sum: $(TOP_OUT)/2_power.odb FORCE
	@$(STAMP) $@ flow/scan.tcl $(FLOW_COMMON) $< -- "$(PNR_VERSION)" "$(TOP_ENV)"
$(TOP_OUT)/3_scan.odb: $(TOP_OUT)/3_scan.sum
	$(call pnr_stage,flow/scan.tcl,$(TOP_ENV))

$(TOP_OUT)/4_place.sum: $(TOP_OUT)/3_scan.odb FORCE
	@$(STAMP) $@ flow/place.tcl $(FLOW_COMMON) $< $(TOP_SDC) -- "$(PNR_VERSION)" "$(TOP_ENV) $(FUNCTIONAL)"
$(TOP_OUT)/4_place.odb: $(TOP_OUT)/4_place.sum
	$(call pnr_stage,flow/place.tcl,$(TOP_ENV) $(FUNCTIONAL))

$(TOP_OUT)/5_repair.sum: $(TOP_OUT)/4_place.odb FORCE
	@$(STAMP) $@ flow/repair.tcl flow/top/strips.tcl $(FLOW_COMMON) $< $(TOP_SDC) -- "$(PNR_VERSION)" "$(TOP_ENV) $(FUNCTIONAL)"
$(TOP_OUT)/5_repair.odb: $(TOP_OUT)/5_repair.sum
	$(call pnr_stage,flow/repair.tcl,$(TOP_ENV) $(FUNCTIONAL))

# ===============================================================
# Floorplan and scan checks
# ===============================================================

.PHONY: check-floorplan check-floorplan-bank check-floorplan-top check-floorplan-bad \
  check-floorplan-bad-bank check-floorplan-bad-top

BANK_CHECK_DB ?= $(BANK_OUT)/5_repair.odb
TOP_CHECK_DB  ?= $(TOP_OUT)/5_repair.odb

check-floorplan: check-floorplan-bank check-floorplan-top

check-floorplan-bank: $(BANK_CHECK_DB)
	env $(BANK_ENV) CHECK_DB=$(BANK_CHECK_DB) $(PNR_RUN) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_CHECK_DB)
	env $(TOP_ENV) CHECK_DB=$(TOP_CHECK_DB) $(PNR_RUN) scripts/check_floorplan.tcl

# A copy of each placed level with planted faults must fail on exactly
# these checks. In the partition one data macro is turned, one core-side
# pin moved to the south edge and one scan flip-flop made plain: the
# macro's orientation, its pin edge (now against the die edge), the pin
# side and the scan flops. In the top one relay register is moved east,
# one core port moved to the south edge and one scan flip-flop made plain:
# the unit placement, the pin side and the scan flops.
check-floorplan-bad: check-floorplan-bad-bank check-floorplan-bad-top

# $(call bad_floorplan,ENVIRONMENT,DATABASE,FOLDER,EXPECTED CHECKS)
define bad_floorplan
	@mkdir -p $(3)
	env $(1) CHECK_DB=$(2) BAD_DB=$(3)/bad.odb $(PNR_RUN) flow/bad_floorplan.tcl > $(3)/make_bad.log 2>&1
	@if env $(1) CHECK_DB=$(3)/bad.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(3)/check.log 2>&1; then \
	  echo "$@: the check passed a bad floorplan"; exit 1; \
	fi
	@for name in $(4); do \
	  grep -q "^FAIL  $${name//_/ }" $(3)/check.log || \
	    { cat $(3)/check.log; echo "$@: '$${name//_/ }' did not fail"; exit 1; }; \
	done
	@grep -q '^check_floorplan: $(words $(4)) of' $(3)/check.log || \
	 { cat $(3)/check.log; echo "$@: not the expected misses"; exit 1; }
	@grep '^FAIL' $(3)/check.log
	@echo "$@: failed as expected"
endef

check-floorplan-bad-bank: $(BANK_CHECK_DB)
	$(call bad_floorplan,$(BANK_ENV),$(BANK_CHECK_DB),$(BANK_OUT)/bad,macro_orientation pin_edges pin_side scan_flops)

check-floorplan-bad-top: $(TOP_CHECK_DB)
	$(call bad_floorplan,$(TOP_ENV),$(TOP_CHECK_DB),$(TOP_OUT)/bad,unit_placement pin_side scan_flops)

# ===============================================================
# Pictures
# ===============================================================

.PHONY: picture

BANK_PICTURE ?= doc/l2c_bank_place.png
TOP_PICTURE  ?= doc/l2c_place.png

picture: $(BANK_PICTURE) $(TOP_PICTURE)

$(BANK_PICTURE): $(BANK_OUT)/5_repair.odb scripts/picture.py
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BANK_OUT)/5_repair.def PIN_LAYERS=M5 \
	  PICTURE=$@ $(PYTHON) scripts/picture.py > $(BANK_OUT)/logs/picture.log 2>&1

$(TOP_PICTURE): $(TOP_OUT)/5_repair.odb scripts/picture.py
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP_OUT)/5_repair.def PIN_LAYERS="M5 M6" \
	  BANK_LEF=$(ABSTRACT_OUT)/l2c_bank.lef \
	  PICTURE=$@ $(PYTHON) scripts/picture.py > $(TOP_OUT)/logs/picture.log 2>&1

.PHONY: FORCE
FORCE:
