# ---------------------------------------------------------------
# flow.mk  Floorplan, power grid, scan swap and placement
# ---------------------------------------------------------------

# ===============================================================
# Tools and kit
# ===============================================================

# The layout tool's command line comes from tools/tools.mk.
PNR_RUN       ?= $(error PNR_RUN is not set: include tools/tools.mk first)
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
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

# floorplan: the partition's outline, frozen with the RTL at cb0a60d from
# its netlist at 52%; empty sizes it again. Sized again from the netlist
# of review rows R20 and R21 (+380 cells), it came out 295.488 um wide.
BANK_WIDTH         ?= 293.760

# global placement: untimed endpoints stop the partition, not the top.
# At 0.55 and 0.60 the top's setup repair ended worse than it began and
# was taken back whole (runs pnr-top-4m and 4n), so the top spreads to 0.50.
BANK_PLACE_DENSITY := 0.60
TOP_PLACE_DENSITY  := 0.50
BANK_STRICT        := 1
TOP_STRICT         := 0

# Placement and its setup repair time the functional mode, with scan_en
# held low by the constraints' SCAN_ENABLE as sign-off holds it. Left
# free, the scan enable takes the 841 ps port budget into every flop and
# repair strings thousands of buffers on it. Shift paths run at 100 MHz
# and get their hold repair with the clock tree.
FUNCTIONAL := SCAN_ENABLE=0

# Placement and routing results may depend on the thread count, so each
# level runs at a fixed count, which the stages' stamps hold: both levels'
# signed-off layouts were made on eight threads.
BANK_THREADS ?= 8
TOP_THREADS  ?= 8
COMMON_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR)

BANK_ENV = $(COMMON_ENV) THREADS=$(BANK_THREADS) LEVEL=l2c_bank RESULTS=$(BANK_OUT) \
  NETLIST=$(BANK_NETLIST) SDC=$(BANK_SDC) \
  MIN_LAYER=$(BANK_MIN_LAYER) MAX_LAYER=$(BANK_MAX_LAYER) \
  PLACE_DENSITY=$(BANK_PLACE_DENSITY) BANK_WIDTH=$(BANK_WIDTH) \
  STRICT_CONSTRAINTS=$(BANK_STRICT)

# The north strip's height, empty for the floorplan's own
TOP_NORTH_STRIP ?=

# The top's switch fills its box so densely that the global route with the
# partition's shares held back (M2 0.30, M3 and up 0.20) overflowed by
# 54,897 gcell tracks; with M2 0.20 and M3 and up 0.05 by 8,119, and with
# none held back by none (run pnr-top-6b). The top keeps the smaller
# shares, and its detailed route takes the difference.
TOP_ROUTE_ADJUSTMENTS ?= M2:0.20,M3-MAX:0.05

TOP_ENV = $(COMMON_ENV) THREADS=$(TOP_THREADS) LEVEL=l2c RESULTS=$(TOP_OUT) NORTH_STRIP=$(TOP_NORTH_STRIP) ROUTE_ADJUSTMENTS=$(TOP_ROUTE_ADJUSTMENTS) \
  NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  MIN_LAYER=$(TOP_MIN_LAYER) MAX_LAYER=$(TOP_MAX_LAYER) \
  PLACE_DENSITY=$(TOP_PLACE_DENSITY) STRICT_CONSTRAINTS=$(TOP_STRICT) \
  BANK_LEF=$(ABSTRACT_OUT)/l2c_bank.lef BANK_LIB=$(ABSTRACT_OUT)/l2c_bank.lib \
  HOLD_TOOL_SETTINGS=$(PNR_HOLD_SETTINGS)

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

.PHONY: floorplan-bank place-bank-global stitch-bank place-bank abstract-bank

floorplan-bank: $(BANK_OUT)/2_power.odb
place-bank-global: $(BANK_OUT)/4_place.odb
stitch-bank: $(BANK_OUT)/4_stitch.odb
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

$(BANK_OUT)/4_stitch.sum: $(BANK_OUT)/4_place.odb FORCE
	@$(STAMP) $@ flow/stitch.tcl $(FLOW_COMMON) $< -- "$(PNR_VERSION)" "$(BANK_ENV)"
$(BANK_OUT)/4_stitch.odb: $(BANK_OUT)/4_stitch.sum
	$(call pnr_stage,flow/stitch.tcl,$(BANK_ENV))

$(BANK_OUT)/5_repair.sum: $(BANK_OUT)/4_stitch.odb FORCE
	@$(STAMP) $@ flow/repair.tcl flow/layers.tcl $(FLOW_COMMON) $< $(BANK_SDC) -- "$(PNR_VERSION)" "$(BANK_ENV) $(FUNCTIONAL)"
$(BANK_OUT)/5_repair.odb: $(BANK_OUT)/5_repair.sum
	$(call pnr_stage,flow/repair.tcl,$(BANK_ENV) $(FUNCTIONAL))

# ===============================================================
# Bank partition: clock tree, route and final
# ===============================================================

.PHONY: cts-bank route-bank final-bank handoff-bank

cts-bank: $(BANK_OUT)/6_cts.odb
route-bank: $(BANK_OUT)/7_route.odb
final-bank: $(BANK_OUT)/final.gds
handoff-bank: final-bank abstract-bank

# The tree and route stages repair hold in both modes, so they read both
# SDCs.
BANK_SHIFT_SDC ?= constraints/l2c_bank_shift.sdc
BANK_MODES      = SHIFT_SDC=$(BANK_SHIFT_SDC)

$(BANK_OUT)/6_cts.sum: $(BANK_OUT)/5_repair.odb FORCE
	@$(STAMP) $@ flow/cts.tcl flow/hold.tcl $(FLOW_COMMON) $< $(BANK_SDC) $(BANK_SHIFT_SDC) -- "$(PNR_VERSION)" "$(BANK_ENV) $(BANK_MODES)"
$(BANK_OUT)/6_cts.odb: $(BANK_OUT)/6_cts.sum
	$(call pnr_stage,flow/cts.tcl,$(BANK_ENV) $(BANK_MODES))

# The route stage repairs setup on the global routes before hold. The
# partition rebuilt with review rows R20 and R21 read -38.0 ps there and
# -0.9 ps at sign-off (one tracker register into the tag macro's address)
# without it, where route-bank-2 had met by 22.8 ps.
BANK_ROUTE = ROUTE_REPAIR_SETUP=1

$(BANK_OUT)/7_route.sum: $(BANK_OUT)/6_cts.odb FORCE
	@$(STAMP) $@ flow/route.tcl flow/hold.tcl flow/layers.tcl $(FLOW_COMMON) $< $(BANK_SDC) $(BANK_SHIFT_SDC) -- "$(PNR_VERSION)" "$(BANK_ENV) $(BANK_MODES) $(BANK_ROUTE)"
$(BANK_OUT)/7_route.odb: $(BANK_OUT)/7_route.sum
	$(call pnr_stage,flow/route.tcl,$(BANK_ENV) $(BANK_MODES) $(BANK_ROUTE))

$(BANK_OUT)/8_final.sum: $(BANK_OUT)/7_route.odb FORCE
	@$(STAMP) $@ flow/final.tcl $(FLOW_COMMON) $< $(BANK_SDC) $(BANK_SHIFT_SDC) -- "$(PNR_VERSION)" "$(BANK_ENV) $(BANK_MODES)"
$(BANK_OUT)/final.odb: $(BANK_OUT)/8_final.sum
	$(call pnr_stage,flow/final.tcl,$(BANK_ENV) $(BANK_MODES))
$(BANK_OUT)/final.def $(BANK_OUT)/final.v $(BANK_OUT)/final.spef: $(BANK_OUT)/final.odb ;

# The kit's technology, cells and memories. The memories have no layout
# in the kit and stay empty cells in the GDS.
KIT_LEF   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS   = $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_MERGE = $(PYTHON) scripts/merge_gds.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(KIT_LEF)) $(addprefix --gds ,$(KIT_GDS))

$(BANK_OUT)/final_gds.sum: $(BANK_OUT)/final.odb FORCE
	@$(STAMP) $@ scripts/merge_gds.py $(BANK_OUT)/final.def -- "$(GDS_MERGE)"
$(BANK_OUT)/final.gds: $(BANK_OUT)/final_gds.sum
	$(GDS_MERGE) --def $(BANK_OUT)/final.def --empty 'fakeram*' --out $@ \
	  > $(BANK_OUT)/logs/merge_gds.log 2>&1 || { tail -n 20 $(BANK_OUT)/logs/merge_gds.log; exit 1; }

# One view a corner from the routed partition, each in a session of its
# own. The slow session also writes the LEF.
$(ABSTRACT_OUT)/l2c_bank.sum: $(BANK_OUT)/final.odb FORCE
	@$(STAMP) $@ flow/bank/abstract.tcl $(FLOW_COMMON) $< $(BANK_OUT)/final.spef $(BANK_SDC) -- "$(PNR_VERSION)" "$(BANK_ENV) CORNER=SS"
$(ABSTRACT_OUT)/l2c_bank.lib: $(ABSTRACT_OUT)/l2c_bank.sum
	$(call pnr_stage,flow/bank/abstract.tcl,$(BANK_ENV) CORNER=SS)
$(ABSTRACT_OUT)/l2c_bank.lef: $(ABSTRACT_OUT)/l2c_bank.lib

$(ABSTRACT_OUT)/l2c_bank_typical.sum: $(BANK_OUT)/final.odb FORCE
	@$(STAMP) $@ flow/bank/abstract.tcl $(FLOW_COMMON) $< $(BANK_OUT)/final.spef $(BANK_SDC) -- "$(PNR_VERSION)" "$(BANK_ENV) CORNER=TT"
$(ABSTRACT_OUT)/l2c_bank_typical.lib: $(ABSTRACT_OUT)/l2c_bank_typical.sum
	$(call pnr_stage,flow/bank/abstract.tcl,$(BANK_ENV) CORNER=TT)

$(ABSTRACT_OUT)/l2c_bank_fast.sum: $(BANK_OUT)/final.odb FORCE
	@$(STAMP) $@ flow/bank/abstract.tcl $(FLOW_COMMON) $< $(BANK_OUT)/final.spef $(BANK_SDC) -- "$(PNR_VERSION)" "$(BANK_ENV) CORNER=FF"
$(ABSTRACT_OUT)/l2c_bank_fast.lib: $(ABSTRACT_OUT)/l2c_bank_fast.sum
	$(call pnr_stage,flow/bank/abstract.tcl,$(BANK_ENV) CORNER=FF)

# What a top's sign-off run reads of the partition: its LEF, GDS and the
# three corners' views
TOP_MACRO_VIEWS = $(ABSTRACT_OUT)/l2c_bank.lef $(ABSTRACT_OUT)/l2c_bank.lib $(ABSTRACT_OUT)/l2c_bank_typical.lib \
  $(ABSTRACT_OUT)/l2c_bank_fast.lib $(BANK_OUT)/final.gds

# ===============================================================
# Top
# ===============================================================

.PHONY: floorplan-top stitch-top place-top

floorplan-top: $(TOP_OUT)/2_power.odb
stitch-top: $(TOP_OUT)/4_stitch.odb
place-top: $(TOP_OUT)/5_repair.odb

$(TOP_OUT)/1_floorplan.sum: $(ABSTRACT_OUT)/l2c_bank.lib FORCE
	@$(STAMP) $@ flow/top/floorplan.tcl $(PNR_TOP_SETTINGS) $(FLOW_COMMON) $(TOP_NETLIST) \
	  $(ABSTRACT_OUT)/l2c_bank.lef $(ABSTRACT_OUT)/l2c_bank.lib -- "$(PNR_VERSION)" "$(TOP_ENV)"
$(TOP_OUT)/1_floorplan.odb: $(TOP_OUT)/1_floorplan.sum
	$(call pnr_stage,flow/top/floorplan.tcl,$(TOP_ENV) TOP_TOOL_SETTINGS=$(PNR_TOP_SETTINGS))

$(TOP_OUT)/2_power.sum: $(TOP_OUT)/1_floorplan.odb FORCE
	@$(STAMP) $@ flow/top/power.tcl flow/top/pins.tcl $(FLOW_COMMON) $< -- "$(PNR_VERSION)" "$(TOP_ENV)"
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

$(TOP_OUT)/4_stitch.sum: $(TOP_OUT)/4_place.odb FORCE
	@$(STAMP) $@ flow/stitch.tcl $(FLOW_COMMON) $< -- "$(PNR_VERSION)" "$(TOP_ENV)"
$(TOP_OUT)/4_stitch.odb: $(TOP_OUT)/4_stitch.sum
	$(call pnr_stage,flow/stitch.tcl,$(TOP_ENV))

$(TOP_OUT)/5_repair.sum: $(TOP_OUT)/4_stitch.odb FORCE
	@$(STAMP) $@ flow/repair.tcl flow/layers.tcl flow/top/strips.tcl $(FLOW_COMMON) $< $(TOP_SDC) -- "$(PNR_VERSION)" "$(TOP_ENV) $(FUNCTIONAL)"
$(TOP_OUT)/5_repair.odb: $(TOP_OUT)/5_repair.sum
	$(call pnr_stage,flow/repair.tcl,$(TOP_ENV) $(FUNCTIONAL))

.PHONY: cts-top route-top final-top

cts-top: $(TOP_OUT)/6_cts.odb
route-top: $(TOP_OUT)/7_route.odb
final-top: $(TOP_OUT)/final.gds

# The top is timed with the partition's slow and fast views together, and
# its tree is built by flow/top/clock.tcl inside the tree stage.
TOP_SHIFT_SDC ?= constraints/l2c_shift.sdc
TOP_MODES      = SHIFT_SDC=$(TOP_SHIFT_SDC) BANK_FAST_LIB=$(ABSTRACT_OUT)/l2c_bank_fast.lib

$(TOP_OUT)/6_cts.sum: $(TOP_OUT)/5_repair.odb $(ABSTRACT_OUT)/l2c_bank_fast.lib FORCE
	@$(STAMP) $@ flow/cts.tcl flow/hold.tcl flow/top/clock.tcl $(PNR_HOLD_SETTINGS) flow/top/port_hold.tcl $(FLOW_COMMON) $< $(TOP_SDC) $(TOP_SHIFT_SDC) \
	  $(ABSTRACT_OUT)/l2c_bank.lib $(ABSTRACT_OUT)/l2c_bank_fast.lib -- "$(PNR_VERSION)" "$(TOP_ENV) $(TOP_MODES)"
$(TOP_OUT)/6_cts.odb: $(TOP_OUT)/6_cts.sum
	$(call pnr_stage,flow/cts.tcl,$(TOP_ENV) $(TOP_MODES))

# The top's placement still overflows the global route in a few gcells,
# and its route accepts that with this reason and stops after an hour,
# with its router markers as the result of the pass. Its pins are moved
# clear of the straps in the power stage.
TOP_ROUTE_CONGESTION  ?= the top placement is not yet free of global route overflow
TOP_ROUTE_TIME_LIMIT  ?= 3600
TOP_ROUTE = ROUTE_ALLOW_CONGESTION="$(TOP_ROUTE_CONGESTION)" ROUTE_TIME_LIMIT=$(TOP_ROUTE_TIME_LIMIT) ROUTE_REPAIR_SETUP=1

$(TOP_OUT)/7_route.sum: $(TOP_OUT)/6_cts.odb FORCE
	@$(STAMP) $@ flow/route.tcl flow/hold.tcl flow/layers.tcl flow/top/pins.tcl $(PNR_HOLD_SETTINGS) flow/top/port_hold.tcl $(FLOW_COMMON) $< $(TOP_SDC) $(TOP_SHIFT_SDC) -- "$(PNR_VERSION)" "$(TOP_ENV) $(TOP_MODES)" \
	  "$(TOP_ROUTE)"
$(TOP_OUT)/7_route.odb: $(TOP_OUT)/7_route.sum
	$(call pnr_stage,flow/route.tcl,$(TOP_ENV) $(TOP_MODES) $(TOP_ROUTE))

$(TOP_OUT)/8_final.sum: $(TOP_OUT)/7_route.odb FORCE
	@$(STAMP) $@ flow/final.tcl $(FLOW_COMMON) $< $(TOP_SDC) $(TOP_SHIFT_SDC) -- "$(PNR_VERSION)" "$(TOP_ENV) $(TOP_MODES)"
$(TOP_OUT)/final.odb: $(TOP_OUT)/8_final.sum
	$(call pnr_stage,flow/final.tcl,$(TOP_ENV) $(TOP_MODES))
$(TOP_OUT)/final.def $(TOP_OUT)/final.v $(TOP_OUT)/final.spef: $(TOP_OUT)/final.odb ;

# The partitions' layout comes from their own GDS. The writeback buffer's
# register files have no layout in the kit and stay empty cells.
TOP_GDS_MERGE = $(GDS_MERGE) --lef $(ABSTRACT_OUT)/l2c_bank.lef --macro $(BANK_OUT)/final.gds \
  --empty 'fakeram*' --empty 'fakeregfile*'

$(TOP_OUT)/final_gds.sum: $(TOP_OUT)/final.odb $(BANK_OUT)/final.gds FORCE
	@$(STAMP) $@ scripts/merge_gds.py $(TOP_OUT)/final.def $(BANK_OUT)/final.gds \
	  $(ABSTRACT_OUT)/l2c_bank.lef -- "$(TOP_GDS_MERGE)"
$(TOP_OUT)/final.gds: $(TOP_OUT)/final_gds.sum
	$(TOP_GDS_MERGE) --def $(TOP_OUT)/final.def --out $@ \
	  > $(TOP_OUT)/logs/merge_gds.log 2>&1 || { tail -n 20 $(TOP_OUT)/logs/merge_gds.log; exit 1; }

# ===============================================================
# Top: repair on the routed layout
# ===============================================================

# The routed top is extracted by the sign-off command alone, the ECO stage
# repairs setup and hold on those parasitics and routes again what it
# changed, and the final stage writes the repaired views. The stage runs
# twice. On route-top-39 the first round's setup repair stopped at bank
# 3's reset pin, whose trunk it widens but whose new wires its parasitics
# do not hold yet, and eight chain endpoints still missed by up to 45.9 ps
# at sign-off. The second round repairs on the sign-off extraction of the
# first round's layout and writes $(TOP_ECO_SECOND). A last stage lays
# the register files' own straps on that layout (flow/top/grid_eco.tcl)
# and writes $(TOP_ECO_OUT), which sign-off reads (LAYOUT in
# signoff/l2c.toml).
.PHONY: eco-top

TOP_ECO_FIRST   ?= $(TOP_OUT)/eco_first
TOP_ECO_SECOND  ?= $(TOP_OUT)/eco
TOP_ECO_OUT     ?= $(TOP_OUT)/eco_grid
TOP_ECO_EXTRACT ?= $(TOP_OUT)/eco_extraction
TOP_ECO_ENV      = $(TOP_ENV) $(TOP_MODES) ECO_TOOL_SETTINGS=$(PNR_ECO_SETTINGS)

eco-top: $(TOP_ECO_OUT)/final.gds

# $(call eco_round,OUT,INPUT,LAYOUT,EXTRACTION) repairs the routed
# database INPUT in OUT on the sign-off extraction of the views in LAYOUT,
# which it writes to EXTRACTION. The extraction reads all that the top's
# sign-off configuration names, the partition's views among them.
define eco_round
$(4).sum: $(3)/final.def $(3)/final.gds $$(TOP_NETLIST) $$(TOP_MACRO_VIEWS) FORCE
	@$$(STAMP) $$@ $(3)/final.def $(3)/final.gds $$(TOP_NETLIST) $$(TOP_MACRO_VIEWS) signoff/l2c.toml -- "$$(SIGNOFF_VERSION)"
$(4)/parasitics/SS.spef: $(4).sum
	signoff run -j $$(TOP_THREADS) signoff/l2c.toml -D LAYOUT=$(3) --only parasitics --out $(4) \
	  > $(3)/logs/eco_extraction.log 2>&1 || { tail -n 20 $(3)/logs/eco_extraction.log; exit 1; }
	test -s $$@

$(1)/7_eco.sum: $(2) $(4)/parasitics/SS.spef FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ flow/eco.tcl flow/top/eco_moves.tcl flow/hold.tcl $$(PNR_HOLD_SETTINGS) flow/corners.tcl flow/top/port_hold.tcl $$(PNR_ECO_SETTINGS) $$(FLOW_COMMON) $(2) $(4)/parasitics/SS.spef \
	  $$(TOP_SDC) $$(TOP_SHIFT_SDC) -- "$$(PNR_VERSION)" "$$(TOP_ECO_ENV) RESULTS=$(1)"
$(1)/7_eco.odb: $(1)/7_eco.sum
	$$(call pnr_stage,flow/eco.tcl,$$(TOP_ECO_ENV) RESULTS=$(1) ECO_INPUT=$(2) ECO_SPEF=$(4)/parasitics/SS.spef)
endef

# $(call eco_final,OUT) writes the views of OUT/7_eco.odb.
define eco_final
$(1)/8_final.sum: $(1)/7_eco.odb FORCE
	@$$(STAMP) $$@ flow/final.tcl $$(FLOW_COMMON) $$< $$(TOP_SDC) $$(TOP_SHIFT_SDC) -- "$$(PNR_VERSION)" "$$(TOP_ECO_ENV) RESULTS=$(1)"
$(1)/final.odb: $(1)/8_final.sum
	$$(call pnr_stage,flow/final.tcl,$$(TOP_ECO_ENV) RESULTS=$(1) FINAL_INPUT=$(1)/7_eco.odb)
$(1)/final.def $(1)/final.v $(1)/final.spef: $(1)/final.odb ;

$(1)/final_gds.sum: $(1)/final.odb $$(BANK_OUT)/final.gds FORCE
	@$$(STAMP) $$@ scripts/merge_gds.py $(1)/final.def $$(BANK_OUT)/final.gds \
	  $$(ABSTRACT_OUT)/l2c_bank.lef -- "$$(TOP_GDS_MERGE)"
$(1)/final.gds: $(1)/final_gds.sum
	$$(TOP_GDS_MERGE) --def $(1)/final.def --out $$@ \
	  > $(1)/logs/merge_gds.log 2>&1 || { tail -n 20 $(1)/logs/merge_gds.log; exit 1; }
endef

$(eval $(call eco_round,$(TOP_ECO_FIRST),$(TOP_OUT)/7_route.odb,$(TOP_OUT),$(TOP_ECO_EXTRACT)))
$(eval $(call eco_final,$(TOP_ECO_FIRST)))
$(eval $(call eco_round,$(TOP_ECO_SECOND),$(TOP_ECO_FIRST)/7_eco.odb,$(TOP_ECO_FIRST),$(TOP_ECO_FIRST)_extraction))
$(eval $(call eco_final,$(TOP_ECO_SECOND)))

$(TOP_ECO_OUT)/7_eco.sum: $(TOP_ECO_SECOND)/7_eco.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/top/grid_eco.tcl $(PNR_ECO_SETTINGS) $(FLOW_COMMON) $< \
	  -- "$(PNR_VERSION)" "$(TOP_ECO_ENV) RESULTS=$(TOP_ECO_OUT)"
$(TOP_ECO_OUT)/7_eco.odb: $(TOP_ECO_OUT)/7_eco.sum
	$(call pnr_stage,flow/top/grid_eco.tcl,$(TOP_ECO_ENV) RESULTS=$(TOP_ECO_OUT) ECO_INPUT=$(TOP_ECO_SECOND)/7_eco.odb)
$(eval $(call eco_final,$(TOP_ECO_OUT)))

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
# pin moved to the south edge, one scan flip-flop made plain and another
# one's scan input put back on its own output: the macro's orientation,
# its pin edge (now against the die edge), the pin side, the scan flops
# and the chains. In the top one relay register is moved east, one core
# port moved to the south edge and the same two scan faults planted: the
# unit placement, the pin side, the scan flops and the chains.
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
	$(call bad_floorplan,$(BANK_ENV),$(BANK_CHECK_DB),$(BANK_OUT)/bad,macro_orientation pin_edges pin_side scan_flops scan_chains)

check-floorplan-bad-top: $(TOP_CHECK_DB)
	$(call bad_floorplan,$(TOP_ENV),$(TOP_CHECK_DB),$(TOP_OUT)/bad,unit_placement pin_side scan_flops scan_chains)

# ===============================================================
# Outline check
# ===============================================================

# CI holds the top's floorplan and pins to the outline rules: the die's
# aspect and area against the locked goals, the partitions' origins and
# channels, the strips, the hub macros and the pin sides. The floorplan is
# made from the synthesized top and the placed partition's LEF, whose
# outline and pins are those of the routed one. A copy cut back to
# route-top-11's 5.38:1 outline must fail on its aspect and on the
# partition left outside it.
OUTLINE_OUT ?= build/outline
OUTLINE_ENV = $(COMMON_ENV) THREADS=$(TOP_THREADS) LEVEL=l2c RESULTS=$(OUTLINE_OUT) \
  NORTH_STRIP=$(TOP_NORTH_STRIP) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  MIN_LAYER=$(TOP_MIN_LAYER) MAX_LAYER=$(TOP_MAX_LAYER) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  STRICT_CONSTRAINTS=$(TOP_STRICT) BANK_LEF=$(OUTLINE_OUT)/l2c_bank.lef

.PHONY: check-outline-top check-outline-bad-top

check-outline-top: $(OUTLINE_OUT)/2_power.odb
	env $(OUTLINE_ENV) CHECK_DB=$< CHECK_SCOPE=outline $(PNR_RUN) scripts/check_floorplan.tcl

check-outline-bad-top: $(OUTLINE_OUT)/2_power.odb
	$(call bad_floorplan,$(OUTLINE_ENV) CHECK_SCOPE=outline,$<,$(OUTLINE_OUT)/bad,die_aspect partitions)

$(OUTLINE_OUT)/l2c_bank.sum: $(BANK_OUT)/4_stitch.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/bank/outline_lef.tcl $(FLOW_COMMON) $< -- "$(PNR_VERSION)" "$(BANK_ENV)"
$(OUTLINE_OUT)/l2c_bank.lef: $(OUTLINE_OUT)/l2c_bank.sum
	$(call pnr_stage,flow/bank/outline_lef.tcl,$(BANK_ENV) RESULTS=$(OUTLINE_OUT) CHECK_DB=$(BANK_OUT)/4_stitch.odb)

$(OUTLINE_OUT)/1_floorplan.sum: $(OUTLINE_OUT)/l2c_bank.lef FORCE
	@$(STAMP) $@ flow/top/floorplan.tcl $(PNR_TOP_SETTINGS) $(FLOW_COMMON) $(TOP_NETLIST) $< \
	  -- "$(PNR_VERSION)" "$(OUTLINE_ENV)"
$(OUTLINE_OUT)/1_floorplan.odb: $(OUTLINE_OUT)/1_floorplan.sum
	$(call pnr_stage,flow/top/floorplan.tcl,$(OUTLINE_ENV) TOP_TOOL_SETTINGS=$(PNR_TOP_SETTINGS))

$(OUTLINE_OUT)/2_power.sum: $(OUTLINE_OUT)/1_floorplan.odb FORCE
	@$(STAMP) $@ flow/top/power.tcl flow/top/pins.tcl $(FLOW_COMMON) $< -- "$(PNR_VERSION)" "$(OUTLINE_ENV)"
$(OUTLINE_OUT)/2_power.odb: $(OUTLINE_OUT)/2_power.sum
	$(call pnr_stage,flow/top/power.tcl,$(OUTLINE_ENV))

# ===============================================================
# Scan shift simulation
# ===============================================================

.PHONY: scan-sim scan-sim-bank scan-sim-top scan-sim-bad

SCAN_BANK_NETLIST ?= $(BANK_OUT)/4_stitch.v
SCAN_TOP_NETLIST  ?= $(TOP_OUT)/4_stitch.v
SCAN_BANK_REPORT  ?= $(BANK_OUT)/reports/scan_chains.rpt
SCAN_TOP_REPORT   ?= $(TOP_OUT)/reports/scan_chains.rpt
SCAN_SEED         ?= 1
SCAN_CELLS         = $(PLATFORM_DIR)/verilog/stdcell

# Run-time copies of the kit's cell models, one for each threshold
# voltage. The kit's clock gates are left out, because the testbench
# brings its own model of the gate in use.
define scan_cell_models
	@mkdir -p $(1)
	@for vt in R L SL; do \
	  for file in $(SCAN_CELLS)/asap7sc7p5t_*.v $(SCAN_CELLS)/empty.v; do \
	    awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' $$file | \
	      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(1)/$${vt}_$$(basename $$file); \
	  done; \
	done
endef

# $(call scan_sim,BENCH,FILES,NETLISTS,FOLDER,REPORTS,CHAINS,PASSING)
# shifts every chain. The run must end with exactly PASSING chains passed,
# and the simulator must fail exactly when one of them did not.
define scan_sim
	@for file in $(3) $(5); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done
	$(call scan_cell_models,$(4)/cells)
	@lengths=$$(tclsh scripts/scan_lengths.tcl $(5)); \
	status=0; \
	$(SIM_NETLIST) -f $(2) $(4)/cells/*.v $(3) --top $(1) --seed $(SCAN_SEED) $$lengths \
	  > $(4)/sim.log 2>&1 || status=$$?; \
	grep '^SCAN' $(4)/sim.log || true; \
	passed=$$(grep -c '^SCAN PASS chain ' $(4)/sim.log || true); \
	failed=$$(grep -c '^SCAN FAIL chain ' $(4)/sim.log || true); \
	if [ $(7) -eq $(6) ]; then verdict="SCAN PASS: $(6) of $(6) chains"; else verdict="SCAN FAIL: $(7) of $(6) chains"; fi; \
	if [ "$$passed" -ne $(7) ] || [ "$$failed" -ne $$(($(6) - $(7))) ] || ! grep -q "^$$verdict" $(4)/sim.log || \
	   { [ $(7) -eq $(6) ] && [ $$status -ne 0 ]; } || { [ $(7) -ne $(6) ] && [ $$status -eq 0 ]; }; then \
	  tail -n 20 $(4)/sim.log; \
	  echo "$@: expected $(7) of $(6) chains to pass, $$passed passed and $$failed failed (exit $$status), see $(4)/sim.log"; \
	  exit 1; \
	fi
endef

scan-sim: scan-sim-bank scan-sim-top

# written by the stitch stage beside its database
$(TOP_OUT)/4_stitch.v $(SCAN_TOP_REPORT): $(TOP_OUT)/4_stitch.odb ;
$(SCAN_BANK_REPORT): $(BANK_OUT)/4_stitch.odb ;

scan-sim-bank: $(SCAN_BANK_NETLIST) $(SCAN_BANK_REPORT)
	@mkdir -p $(BANK_OUT)/scan_sim
	$(call scan_sim,l2c_bank_scan_tb,tb/scan/l2c_bank_scan.f,$(SCAN_BANK_NETLIST),$(BANK_OUT)/scan_sim,$(SCAN_BANK_REPORT),4,4)

# The top runs with the partition's netlist in each of its four places.
scan-sim-top: $(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_BANK_REPORT) $(SCAN_TOP_REPORT)
	@mkdir -p $(TOP_OUT)/scan_sim
	$(call scan_sim,l2c_scan_tb,tb/scan/l2c_scan.f,$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST),$(TOP_OUT)/scan_sim,$(SCAN_TOP_REPORT) $(SCAN_BANK_REPORT),20,20)

# A copy of the partition's netlist with the first scan input in the file
# tied low must fail on exactly that input's chain.
scan-sim-bad:
	@mkdir -p $(BANK_OUT)/scan_sim_bad
	@test -s $(SCAN_BANK_NETLIST) || { echo "$@: $(SCAN_BANK_NETLIST) is missing"; exit 1; }
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_BANK_NETLIST) > $(BANK_OUT)/scan_sim_bad/broken.v
	@test "$$(grep -c "\.SI(1'b0)" $(BANK_OUT)/scan_sim_bad/broken.v)" -eq 1 || \
	  { echo "$@: the copy has no broken scan input"; exit 1; }
	$(call scan_sim,l2c_bank_scan_tb,tb/scan/l2c_bank_scan.f,$(BANK_OUT)/scan_sim_bad/broken.v,$(BANK_OUT)/scan_sim_bad,$(SCAN_BANK_REPORT),4,3)
	@echo "$@: failed as expected"

# ===============================================================
# Pictures
# ===============================================================

.PHONY: picture

BANK_PICTURE ?= doc/l2c_bank.png
TOP_PICTURE  ?= doc/l2c.png

picture: $(BANK_PICTURE) $(TOP_PICTURE)

# Routed layouts, drawn without fill, decap and tap cells
$(BANK_PICTURE): $(BANK_OUT)/final.def scripts/picture.py
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BANK_OUT)/final.def PIN_LAYERS=M5 \
	  PICTURE=$@ $(PYTHON) scripts/picture.py > $(BANK_OUT)/logs/picture.log 2>&1

$(TOP_PICTURE): $(TOP_ECO_OUT)/final.def scripts/picture.py
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP_ECO_OUT)/final.def PIN_LAYERS="M3 M5 M6" \
	  BANK_LEF=$(ABSTRACT_OUT)/l2c_bank.lef \
	  PICTURE=$@ $(PYTHON) scripts/picture.py > $(TOP_ECO_OUT)/logs/picture.log 2>&1

# ===============================================================
# Bank partition: functional change
# ===============================================================

include flow/bank/eco.mk

.PHONY: FORCE
FORCE:
