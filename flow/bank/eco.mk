# ---------------------------------------------------------------
# eco.mk  Functional change on the routed bank partition
# ---------------------------------------------------------------

# The change is a patch of the RTL in eco/, applied to a copy of the
# tree. The copy is synthesized by the base's script, following the
# base's choices, and its netlist is the reference that the layout is
# proved against. The layout takes the change from a patch written by
# hand at the RTL's change points (eco/walker_limit_layout.tsv), which
# reuses the routed database's own nets.

# ===============================================================
# Inputs
# ===============================================================

ECO_PATCHES     ?= $(sort $(wildcard eco/*.patch))
BANK_ECO_PATCH  ?= eco/walker_limit_layout.tsv
ECO_SOURCE      ?= .
ECO_TREE        ?= build/eco
BANK_ECO_OUT    ?= build/l2c_bank_eco
BANK_ECO_START  ?= $(BANK_OUT)/final.odb
BANK_ECO_BASE   ?= $(BANK_OUT)
BANK_ECO_THREADS ?= 4
BANK_ECO_ROUTE_TIME_LIMIT ?= 3600

# RTL files of the partition in the patched tree, by the design's
# patterns, each once
eco_rtl_files = $(shell python3 -c 'import glob, json, os, sys; \
  patterns = json.load(open(sys.argv[1]))["files"]; os.chdir(sys.argv[2]); \
  print(" ".join(os.path.join(sys.argv[2], name) for name in dict.fromkeys(name for pattern in patterns for name in sorted(glob.glob(pattern)))))' \
  designs/l2c_bank.json $(ECO_TREE))

# The kit's views of the slow corner, by which the patch reads cells
ECO_LIBERTY = $(foreach vt,LVT RVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

BANK_ECO_ENV = $(BANK_ENV) $(BANK_MODES) THREADS=$(BANK_ECO_THREADS) RESULTS=$(BANK_ECO_OUT) \
  ECO_TOOL_SETTINGS=$(PNR_BANK_ECO_SETTINGS) ECO_ROUTE_TIME_LIMIT=$(BANK_ECO_ROUTE_TIME_LIMIT)

.PHONY: eco-rtl synth-bank-eco eco-bank abstract-bank-eco handoff-bank-eco scan-sim-bank-eco \
  check-eco-bank check-eco-bank-bad

eco-rtl: $(ECO_TREE)/rtl.done
synth-bank-eco: $(BANK_ECO_OUT)/synth.v
eco-bank: $(BANK_ECO_OUT)/final.gds
abstract-bank-eco: $(BANK_ECO_OUT)/abstract/l2c_bank.lib $(BANK_ECO_OUT)/abstract/l2c_bank_typical.lib \
  $(BANK_ECO_OUT)/abstract/l2c_bank_fast.lib
handoff-bank-eco: eco-bank abstract-bank-eco eco-top-gds

# ===============================================================
# Patched RTL
# ===============================================================

# A patch names files from the top of the repository (patch -p1), so the
# copy holds rtl/ and tb/ as the tree has them.
$(ECO_TREE)/rtl.sum: FORCE
	@$(STAMP) $@ $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_PATCHES) -- "$(ECO_PATCHES)"
$(ECO_TREE)/rtl.done: $(ECO_TREE)/rtl.sum
	@test -n "$(ECO_PATCHES)" || { echo "$@: no patch in eco/"; exit 1; }
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_TREE)/rtl
	if [ -d $(ECO_SOURCE)/tb ]; then cp -r $(ECO_SOURCE)/tb $(ECO_TREE)/tb; fi
	for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --batch --forward < $$patch || exit 1; done
	touch $@

# ===============================================================
# Synthesis of the patched RTL
# ===============================================================

# The base's script, led by the base run's choices, so that logic that
# the change does not reach comes out as in the base netlist.
$(BANK_ECO_OUT)/synth.sum: $(ECO_TREE)/rtl.done $(BANK_ECO_BASE)/synth.v FORCE
	@$(STAMP) $@ $(ECO_TREE)/rtl $(BANK_SDC) $(SYNTH_INPUTS) $(BANK_ECO_BASE)/choices.txt -- \
	  "$(SYNTH_VERSION)" "$(SYNTH)" "$(PLATFORM_DIR)"
$(BANK_ECO_OUT)/synth.v: $(BANK_ECO_OUT)/synth.sum
	rm -f $@
	printf '%s\n' $(call eco_rtl_files) > $(@D)/rtl.f
	$(SYNTH) top=l2c_bank out=$(@D) files=$(@D)/rtl.f sdc=$(BANK_SDC) platform=$(PLATFORM_DIR) resets=rst_n \
	    like=$(BANK_ECO_BASE)/choices.txt > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call synth_log_check,$(@D)/synth.log)
	cat $(@D)/counts.txt

# ===============================================================
# Patch
# ===============================================================

# The start database's netlist, which the patch names and which the
# equivalence check must find different
$(BANK_ECO_OUT)/start.sum: $(BANK_ECO_START) FORCE
	@$(STAMP) $@ scripts/write_netlist.tcl $(BANK_ECO_START) -- "$(PNR_VERSION)"
$(BANK_ECO_OUT)/start.v: $(BANK_ECO_OUT)/start.sum
	$(call pnr_stage,scripts/write_netlist.tcl,DATABASE=$(BANK_ECO_START) NETLIST=$@)

ECO_PATCH_ARGS = --base-registers $(BANK_ECO_BASE)/registers.tsv --new $(BANK_ECO_OUT)/synth.v \
  --new-registers $(BANK_ECO_OUT)/registers.tsv $(addprefix --liberty ,$(ECO_LIBERTY)) \
  --hold scan_en=0 --keep-port 'scan_out*'

# The start netlist with the patch applied must equal the new netlist at
# every endpoint, and the cells that the patch names as dead must be the
# ones that its changes leave without loads, before the layout stage runs.
$(BANK_ECO_OUT)/patch.sum: $(BANK_ECO_OUT)/synth.v $(BANK_ECO_OUT)/start.v FORCE
	@$(STAMP) $@ scripts/eco_patch.py $(BANK_ECO_PATCH) $(BANK_ECO_BASE)/registers.tsv $(BANK_ECO_OUT)/synth.v \
	  $(BANK_ECO_OUT)/registers.tsv $(BANK_ECO_OUT)/start.v -- "$(ECO_PATCH_ARGS)"
$(BANK_ECO_OUT)/patch.txt: $(BANK_ECO_OUT)/patch.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) --layout $(BANK_ECO_OUT)/start.v --patch $(BANK_ECO_PATCH) \
	  --report $(@D)/reports/patch.rpt > $(@D)/logs/patch.log 2>&1 || { tail -n 20 $(@D)/logs/patch.log; exit 1; }
	cp $(BANK_ECO_PATCH) $@
	cat $(@D)/reports/patch.rpt

# ===============================================================
# Layout
# ===============================================================

$(BANK_ECO_OUT)/7_eco.sum: $(BANK_ECO_OUT)/patch.txt FORCE
	@$(STAMP) $@ flow/bank/eco.tcl flow/corners.tcl $(PNR_BANK_ECO_SETTINGS) $(FLOW_COMMON) $(BANK_ECO_START) $< \
	  $(BANK_SDC) $(BANK_SHIFT_SDC) \
	  -- "$(PNR_VERSION)" "$(BANK_ECO_ENV)"
$(BANK_ECO_OUT)/7_eco.odb: $(BANK_ECO_OUT)/7_eco.sum
	$(call pnr_stage,flow/bank/eco.tcl,$(BANK_ECO_ENV) ECO_INPUT=$(BANK_ECO_START) ECO_PATCH=$(BANK_ECO_OUT)/patch.txt)

$(BANK_ECO_OUT)/8_final.sum: $(BANK_ECO_OUT)/7_eco.odb FORCE
	@$(STAMP) $@ flow/final.tcl $(FLOW_COMMON) $< $(BANK_SDC) $(BANK_SHIFT_SDC) -- "$(PNR_VERSION)" "$(BANK_ECO_ENV)"
$(BANK_ECO_OUT)/final.odb: $(BANK_ECO_OUT)/8_final.sum
	$(call pnr_stage,flow/final.tcl,$(BANK_ECO_ENV) FINAL_INPUT=$(BANK_ECO_OUT)/7_eco.odb)
$(BANK_ECO_OUT)/final.def $(BANK_ECO_OUT)/final.v $(BANK_ECO_OUT)/final.spef: $(BANK_ECO_OUT)/final.odb ;

$(BANK_ECO_OUT)/final_gds.sum: $(BANK_ECO_OUT)/final.odb FORCE
	@$(STAMP) $@ scripts/merge_gds.py $(BANK_ECO_OUT)/final.def -- "$(GDS_MERGE)"
$(BANK_ECO_OUT)/final.gds: $(BANK_ECO_OUT)/final_gds.sum
	$(GDS_MERGE) --def $(BANK_ECO_OUT)/final.def --empty 'fakeram*' --out $@ \
	  > $(BANK_ECO_OUT)/logs/merge_gds.log 2>&1 || { tail -n 20 $(BANK_ECO_OUT)/logs/merge_gds.log; exit 1; }

# One view a corner, each in a session of its own, as for the base
$(BANK_ECO_OUT)/abstract/l2c_bank.sum: $(BANK_ECO_OUT)/final.odb FORCE
	@$(STAMP) $@ flow/bank/abstract.tcl $(FLOW_COMMON) $< $(BANK_ECO_OUT)/final.spef $(BANK_SDC) -- "$(PNR_VERSION)" "$(BANK_ECO_ENV) CORNER=SS"
$(BANK_ECO_OUT)/abstract/l2c_bank.lib: $(BANK_ECO_OUT)/abstract/l2c_bank.sum
	$(call pnr_stage,flow/bank/abstract.tcl,$(BANK_ECO_ENV) CORNER=SS)
$(BANK_ECO_OUT)/abstract/l2c_bank.lef: $(BANK_ECO_OUT)/abstract/l2c_bank.lib

$(BANK_ECO_OUT)/abstract/l2c_bank_typical.sum: $(BANK_ECO_OUT)/final.odb FORCE
	@$(STAMP) $@ flow/bank/abstract.tcl $(FLOW_COMMON) $< $(BANK_ECO_OUT)/final.spef $(BANK_SDC) -- "$(PNR_VERSION)" "$(BANK_ECO_ENV) CORNER=TT"
$(BANK_ECO_OUT)/abstract/l2c_bank_typical.lib: $(BANK_ECO_OUT)/abstract/l2c_bank_typical.sum
	$(call pnr_stage,flow/bank/abstract.tcl,$(BANK_ECO_ENV) CORNER=TT)

$(BANK_ECO_OUT)/abstract/l2c_bank_fast.sum: $(BANK_ECO_OUT)/final.odb FORCE
	@$(STAMP) $@ flow/bank/abstract.tcl $(FLOW_COMMON) $< $(BANK_ECO_OUT)/final.spef $(BANK_SDC) -- "$(PNR_VERSION)" "$(BANK_ECO_ENV) CORNER=FF"
$(BANK_ECO_OUT)/abstract/l2c_bank_fast.lib: $(BANK_ECO_OUT)/abstract/l2c_bank_fast.sum
	$(call pnr_stage,flow/bank/abstract.tcl,$(BANK_ECO_ENV) CORNER=FF)

# What the revision's top sign-off run reads of the changed partition
BANK_ECO_MACRO_VIEWS = $(BANK_ECO_OUT)/abstract/l2c_bank.lef $(BANK_ECO_OUT)/abstract/l2c_bank.lib \
  $(BANK_ECO_OUT)/abstract/l2c_bank_typical.lib $(BANK_ECO_OUT)/abstract/l2c_bank_fast.lib $(BANK_ECO_OUT)/final.gds

# ===============================================================
# Top with the changed partition
# ===============================================================

# The top is not rebuilt: its signed-off layout takes the changed
# partition's GDS in place of the base one. Its DEF is copied beside that
# GDS unchanged, so that sign-off compares the revision's top with the
# base revision's as two files.
BANK_ECO_TOP_GDS_MERGE = $(GDS_MERGE) --lef $(BANK_ECO_OUT)/abstract/l2c_bank.lef --macro $(BANK_ECO_OUT)/final.gds \
  --empty 'fakeram*' --empty 'fakeregfile*'

.PHONY: eco-top-gds
eco-top-gds: $(BANK_ECO_OUT)/top/final.gds $(BANK_ECO_OUT)/top/final.def

$(BANK_ECO_OUT)/top/final.def: $(TOP_ECO_OUT)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(BANK_ECO_OUT)/top/final_gds.sum: $(BANK_ECO_OUT)/final.gds $(BANK_ECO_OUT)/abstract/l2c_bank.lef FORCE
	@$(STAMP) $@ scripts/merge_gds.py $(TOP_ECO_OUT)/final.def $(BANK_ECO_OUT)/final.gds \
	  $(BANK_ECO_OUT)/abstract/l2c_bank.lef -- "$(BANK_ECO_TOP_GDS_MERGE)"
$(BANK_ECO_OUT)/top/final.gds: $(BANK_ECO_OUT)/top/final_gds.sum
	$(BANK_ECO_TOP_GDS_MERGE) --def $(TOP_ECO_OUT)/final.def --out $@ \
	  > $(BANK_ECO_OUT)/top/merge_gds.log 2>&1 || { tail -n 20 $(BANK_ECO_OUT)/top/merge_gds.log; exit 1; }

# ===============================================================
# Scan shift simulation
# ===============================================================

# Every chain of the changed partition, with the lengths that the ECO
# stage traced after the change
scan-sim-bank-eco: $(BANK_ECO_OUT)/final.v
	@mkdir -p $(BANK_ECO_OUT)/scan_sim
	$(call scan_sim,l2c_bank_scan_tb,tb/scan/l2c_bank_scan.f,$(BANK_ECO_OUT)/final.v,$(BANK_ECO_OUT)/scan_sim,$(BANK_ECO_OUT)/reports/scan_chains.rpt,4,4)

# ===============================================================
# Equivalence of the changed layout
# ===============================================================

# The changed layout's netlist against the new netlist at every endpoint,
# registers cut, scan_en low and the scan outputs left out. The start
# layout's netlist must fail the same check.
check-eco-bank: $(BANK_ECO_OUT)/final.v
	$(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) --check $< --report $(BANK_ECO_OUT)/reports/equivalence.rpt

check-eco-bank-bad: $(BANK_ECO_OUT)/start.v
	@mkdir -p $(BANK_ECO_OUT)/bad
	@if $(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) --check $< --report $(BANK_ECO_OUT)/bad/equivalence.rpt \
	    > $(BANK_ECO_OUT)/bad/check.log 2>&1; then \
	  echo "$@: the start layout passed the check"; exit 1; \
	fi
	@grep '^endpoints' $(BANK_ECO_OUT)/bad/equivalence.rpt
	@echo "$@: failed as expected"
