# ---------------------------------------------------------------
# Makefile  Build, check and sign-off targets of Sousse-L2C
# ---------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build
BANK         := $(BUILD)/l2c_bank
TOP          := $(BUILD)/l2c

# On this machine build is a link to a cache folder. In a fresh clone it is
# a plain folder, made here.
$(shell mkdir -p $(BUILD))

all: synth-bank synth-top

include tools/tools.mk
-include flow/flow.mk
include flow/checks.mk
include tb/tb.mk

# ----- sources -------------------------------------------------

# RTL files of a level, in the order of its design file's patterns, each once
rtl_files = $(shell python3 -c 'import glob, json, sys; print(" ".join(dict.fromkeys(name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern)))))' designs/$(1).json)

BANK_RTL  := $(call rtl_files,l2c_bank)
TOP_RTL   := $(call rtl_files,l2c)
BANK_VIEW := $(BANK)/abstract/l2c_bank.lib

# ----- synthesis -----------------------------------------------

synth-bank: $(BANK)/synth.v
synth-top: $(TOP)/synth.v

$(BANK)/synth.sum: FORCE
	@scripts/stamp.sh $@ $(BANK_RTL) constraints/l2c_bank.sdc $(SYNTH_INPUTS) -- "$(SYNTH_VERSION)" "$(SYNTH)" "$(PLATFORM_DIR)"

$(BANK)/synth.v: $(BANK)/synth.sum
	rm -f $@
	printf '%s\n' $(BANK_RTL) > $(@D)/rtl.f
	$(SYNTH) top=l2c_bank out=$(@D) files=$(@D)/rtl.f sdc=constraints/l2c_bank.sdc \
	    platform=$(PLATFORM_DIR) resets=rst_n > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call synth_log_check,$(@D)/synth.log)
	cat $(@D)/counts.txt

# The partition is a black box at the top, timed by its slow view, so the
# partition's flow runs before the top's synthesis, with or without -j.
$(TOP)/synth.sum: $(BANK_VIEW) FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) constraints/l2c.sdc $(SYNTH_INPUTS) $(BANK_VIEW) -- "$(SYNTH_VERSION)" "$(SYNTH)" "$(PLATFORM_DIR)"

$(TOP)/synth.v: $(TOP)/synth.sum
	rm -f $@
	printf '%s\n' $(TOP_RTL) > $(@D)/rtl.f
	$(SYNTH) top=l2c out=$(@D) files=$(@D)/rtl.f sdc=constraints/l2c.sdc platform=$(PLATFORM_DIR) \
	    resets=rst_n,presetn blackbox=l2c_bank blackbox_lib=$(BANK_VIEW) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call synth_log_check,$(@D)/synth.log)
	cat $(@D)/counts.txt

# ----- equivalence ---------------------------------------------

equiv-bank-synth: $(BANK)/equiv_synth/pass
equiv-bank: $(BANK)/equiv_place/pass

$(BANK)/equiv_synth.sum: $(BANK)/synth.v FORCE
	@scripts/stamp.sh $@ $(BANK)/synth.v $(BANK)/stages $(BANK_RTL) $(EQUIV_INPUTS) -- "$(EQUIV_VERSION)"

$(BANK)/equiv_synth/pass: $(BANK)/equiv_synth.sum
	rm -f $@
	$(EQUIV) top=l2c_bank netlist=$(BANK)/synth.v files=$(BANK)/rtl.f stages=$(BANK)/stages \
	    work=$(@D) platform=$(PLATFORM_DIR) hold=scan_en:0 remove=scan_out
	touch $@

# CI proves the last netlist of the partition flow that it runs, the one
# with the scan chains stitched after global placement. BANK_PLACED names
# another stage's database.
BANK_PLACED ?= $(BANK)/4_stitch

$(BANK_PLACED).v: $(BANK_PLACED).odb
	DATABASE=$< NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(basename $@)_netlist.log 2>&1

# written by the flow beside its database
$(BANK_PLACED).def: $(BANK_PLACED).odb ;

$(BANK)/equiv_place.sum: $(BANK_PLACED).v $(BANK)/synth.v FORCE
	@scripts/stamp.sh $@ $(BANK_PLACED).v scripts/lockups_as_buffers.tcl $(BANK)/stages $(BANK_RTL) $(EQUIV_INPUTS) -- "$(EQUIV_VERSION)"

# The proof holds scan_en low, so no scan input is read. The lockup
# latches between clock groups drive scan inputs alone, and the prover
# finds no partner for their state and gives no answer, so it reads a copy
# with those latches as buffers. A latch that drives anything else stays.
$(BANK)/equiv_place/pass: $(BANK)/equiv_place.sum
	rm -f $@
	tclsh scripts/lockups_as_buffers.tcl $(BANK_PLACED).v $(BANK)/equiv_place.v
	$(EQUIV) top=l2c_bank netlist=$(BANK)/equiv_place.v files=$(BANK)/rtl.f stages=$(BANK)/stages \
	    work=$(@D) platform=$(PLATFORM_DIR) hold=scan_en:0 remove=scan_out ignore='TAPCELL*,FILLER*,DECAP*'
	touch $@

# ----- hand-off to the layout flow -----------------------------

# The flow's first stage stamps the netlist by content, so the netlist is
# built before its stamp is taken.
$(BANK)/1_floorplan.sum: $(BANK)/synth.v
$(TOP)/1_floorplan.sum: $(TOP)/synth.v

# ----- sign-off checks -----------------------------------------

SIGNOFF_RUN = signoff run -j $(THREADS)
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)

# Each level keeps its own output folder, so that the runs never empty
# each other's reports. Both levels run before the target fails.
bench:
	status=0; \
	$(SIGNOFF_RUN) signoff/l2c_bank.toml --only lock,design,bench --out $(BUILD)/bench/l2c_bank || status=1; \
	$(SIGNOFF_RUN) signoff/l2c.toml --only lock,design,bench --out $(BUILD)/bench/l2c || status=1; \
	exit $$status

mutants:
	status=0; \
	$(SIGNOFF_RUN) signoff/l2c_bank.toml --only mutants --out $(BUILD)/mutants/l2c_bank || status=1; \
	$(SIGNOFF_RUN) signoff/l2c.toml --only mutants --out $(BUILD)/mutants/l2c || status=1; \
	exit $$status

# The partition is judged on its placed layout. The top is judged on its
# synthesized netlist unless TOP_EARLY names its placed DEF.
TOP_EARLY ?= $(TOP)/synth.v

early: early-bank early-top

early-bank: $(BANK_PLACED).def
	$(SIGNOFF_RUN) signoff/l2c_bank.toml --early $< --out $(BUILD)/early/l2c_bank

# The top's early run times the partition by its views as the whole run
# does.
early-top: $(TOP_EARLY) $(TOP_MACRO_VIEWS)
	$(SIGNOFF_RUN) signoff/l2c.toml --early $< --out $(BUILD)/early/l2c

# ----- models --------------------------------------------------

model:
	$(MAKE) -C model

# ----- continuous integration ----------------------------------

# The partition's flow runs through global placement, and its
# floorplan and scan rules are checked on that database. The top's
# synthesis reads the routed partition's slow view, so the partition's
# flow then runs on to its views. The top's floorplan is held to the
# outline and pin rules.
ci:
	$(MAKE) bench
	$(MAKE) reset-sim
	$(MAKE) power-up
	$(MAKE) port-trace
	$(MAKE) coverage
	$(MAKE) mutants
	$(MAKE) place-bank-global
	$(MAKE) check-floorplan-bank BANK_CHECK_DB=$(BANK_PLACED).odb
	$(MAKE) synth-top
	$(MAKE) check-outline-top
	$(MAKE) check-outline-bad-top
	$(MAKE) equiv-bank
	$(MAKE) early

# ----- sign-off ------------------------------------------------

# Whole runs, outside CI, each on the files that its configuration reads,
# which make builds first: the layout, the synthesized netlist and the
# views and GDS of the partition in it. A top's levels check reads its
# partition's report, so the partition's run comes first.
BANK_FINAL ?= $(BANK)/final.def $(BANK)/final.gds $(BANK)/synth.v
TOP_FINAL  ?= $(TOP_ECO_OUT)/final.def $(TOP_ECO_OUT)/final.gds $(TOP)/synth.v $(TOP_MACRO_VIEWS)
BANK_ECO_FINAL ?= $(BANK_ECO_OUT)/final.def $(BANK_ECO_OUT)/final.gds $(BANK_ECO_OUT)/synth.v $(ECO_TREE)/rtl.done \
  $(BANK_ECO_START:.odb=.def)
TOP_ECO_FINAL  ?= $(BANK_ECO_OUT)/top/final.def $(BANK_ECO_OUT)/top/final.gds $(TOP)/synth.v \
  $(BANK_ECO_MACRO_VIEWS) $(TOP_ECO_OUT)/final.def $(ECO_TREE)/rtl.done

signoff-bank: $(BANK_FINAL)
	$(SIGNOFF_RUN) signoff/l2c_bank.toml

signoff-top: $(TOP_FINAL)
	$(SIGNOFF_RUN) signoff/l2c.toml

# The ECO revision: its partition from the base's routed database, and the
# base top with that partition's views and GDS
signoff-bank-eco: $(BANK_ECO_FINAL)
	$(SIGNOFF_RUN) signoff/l2c_bank_eco.toml

signoff-top-eco: $(TOP_ECO_FINAL)
	$(SIGNOFF_RUN) signoff/l2c_eco.toml

# Every part runs, in this order and one at a time, before the target
# fails, and the parts that failed are named at the end.
SIGNOFF_PARTS = signoff-bank signoff-top scan-sim check-targets flat-timing check-ir \
  signoff-bank-eco scan-sim-bank-eco check-eco-bank signoff-top-eco

signoff:
	@status=0; failed=; \
	for part in $(SIGNOFF_PARTS); do \
	  echo "signoff: $$part"; \
	  $(MAKE) --no-print-directory $$part || { status=1; failed="$$failed $$part"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: failed:$$failed"; else echo "signoff: every part passed"; fi; \
	exit $$status

# Views of both revisions and both levels
handoff: handoff-bank eco-top handoff-bank-eco

# ----- housekeeping --------------------------------------------

clean:
	rm -rf $(BUILD)/l2c_bank $(BUILD)/l2c $(BUILD)/bench $(BUILD)/mutants $(BUILD)/early

FORCE:

.PHONY: all synth-bank synth-top equiv-bank-synth equiv-bank bench mutants early early-bank early-top \
        model ci signoff signoff-bank signoff-top signoff-bank-eco signoff-top-eco handoff clean FORCE
