# ---------------------------------------------------------------
# tb.mk  Reset simulation, port traces and coverage
# ---------------------------------------------------------------

# RTL files of a source tree, packages first
rtl_tree = { ls $(1)/rtl/*_pkg.sv $(1)/rtl/*/*_pkg.sv; ls $(1)/rtl/*/*.sv | grep -v '_pkg\.sv$$'; }

RTL_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv)

# ----- four-state reset simulation -----------------------------

RESET_DIR   := $(BUILD)/reset
RESET_BENCH := tb/reset/l2c_reset_tb.sv

# $(call reset_check,DIR,SIMULATOR) runs DIR/files.f and passes only on the
# bench's own pass line.
reset_check = \
	if timeout 600 $(2) -f $(1)/files.f --top l2c_reset_tb > $(1)/sim.log 2>&1 && grep -q '^RESET PASS' $(1)/sim.log; then \
	    grep '^RESET PASS' $(1)/sim.log; \
	else \
	    tail -n 20 $(1)/sim.log; echo "$(1): reset simulation failed, see $(1)/sim.log"; exit 1; \
	fi

reset-sim:
	rm -rf $(RESET_DIR)/rtl
	mkdir -p $(RESET_DIR)/rtl
	{ $(call rtl_tree,.); ls tb/macros/*.sv tb/cells/*.sv; echo $(RESET_BENCH); } > $(RESET_DIR)/rtl/files.f
	$(call reset_check,$(RESET_DIR)/rtl,$(SIM))

# The kit has behavioural models of its RVT cells alone. The LVT cells have
# the same functions, so run-time copies under their names stand in.
RESET_CELLS := $(PLATFORM_DIR)/verilog/stdcell

reset-sim-netlist: $(TOP)/synth.v $(BANK)/synth.v
	rm -rf $(RESET_DIR)/netlist
	mkdir -p $(RESET_DIR)/netlist/cells
	for model in $(RESET_CELLS)/asap7sc7p5t_*_RVT_*.v; do \
	    name=$$(basename $$model); \
	    cp $$model $(RESET_DIR)/netlist/cells/$$name; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(RESET_DIR)/netlist/cells/$${name/_RVT_/_LVT_}; \
	done
	{ echo $(TOP)/synth.v; echo $(BANK)/synth.v; ls $(RESET_DIR)/netlist/cells/*.v tb/macros/*.sv; echo $(RESET_BENCH); } \
	    > $(RESET_DIR)/netlist/files.f
	$(call reset_check,$(RESET_DIR)/netlist,$(SIM_NETLIST))

# The APB bridge without the reset of its ready register must fail.
RESET_BAD := $(RESET_DIR)/bad/l2c_apb_bridge.sv

reset-sim-bad:
	rm -rf $(RESET_DIR)/bad
	mkdir -p $(RESET_DIR)/bad
	sed '/ready_reg    <= 1.b0;/d' rtl/top/l2c_apb_bridge.sv > $(RESET_BAD)
	test "$$(diff rtl/top/l2c_apb_bridge.sv $(RESET_BAD) | grep -c '^<')" = 1
	{ $(call rtl_tree,.) | sed 's#^\./rtl/top/l2c_apb_bridge\.sv$$#$(RESET_BAD)#'; ls tb/macros/*.sv tb/cells/*.sv; \
	  echo $(RESET_BENCH); } > $(RESET_DIR)/bad/files.f
	grep -q -x '$(RESET_BAD)' $(RESET_DIR)/bad/files.f
	if timeout 600 $(SIM) -f $(RESET_DIR)/bad/files.f --top l2c_reset_tb > $(RESET_DIR)/bad/sim.log 2>&1; then \
	    echo "reset simulation passed a bridge without its ready reset"; exit 1; \
	fi
	grep -m 1 '^RESET FAIL' $(RESET_DIR)/bad/sim.log
	grep -m 3 'apb_pready x' $(RESET_DIR)/bad/sim.log

# ----- power-up ------------------------------------------------

# The regression's reset run on both revisions' RTL, from all ones and from
# random start states. Every flip-flop and memory then holds its start value
# at the first edges of the reset, which no assertion may judge.
POWER_UP_DIR    := $(BUILD)/power_up
POWER_UP_STARTS := ones $(shell seq 1 16)

power-up: $(ECO_TREE)/rtl.done
	status=0; \
	BUILD_DIR=$(POWER_UP_DIR)/base JOBS=$(THREADS) TESTS=reset STARTS="$(POWER_UP_STARTS)" tb/run.sh || status=1; \
	BUILD_DIR=$(POWER_UP_DIR)/eco JOBS=$(THREADS) RTL_DIR=$(ECO_TREE)/rtl WALKER_LIMIT=1 TESTS=reset \
	  STARTS="$(POWER_UP_STARTS)" tb/run.sh || status=1; \
	exit $$status

# ----- port traces ---------------------------------------------

TRACE_DIR       := $(BUILD)/trace
TRACE_REFERENCE := 90ccf22
TRACE_TABLE     := tb/trace/changed_runs.txt
TRACE_RUN       := tclsh tb/trace/trace.tcl
TRACE_BENCH     := $(wildcard tb/*.sv tb/macros/*.sv tb/cells/*.sv) tb/l2c_tb.f tb/trace/l2c_trace.sv

# $(call trace_build,DIR,TREE) builds the regression bench, with the
# recorder bound into the top, on the RTL of TREE.
trace_build = \
	{ $(call rtl_tree,$(2)); ls tb/macros/*.sv tb/cells/*.sv; cat tb/l2c_tb.f; echo tb/trace/l2c_trace.sv; } > $(1)/files.f; \
	$(call sim_compile,l2c_tb,$(1)/obj,$(1)/files.f) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }

$(TRACE_DIR)/reference/obj/l2c_tb: $(TRACE_BENCH)
	rm -rf $(TRACE_DIR)/reference
	mkdir -p $(TRACE_DIR)/reference/tree
	git archive $(TRACE_REFERENCE) rtl | tar -x -C $(TRACE_DIR)/reference/tree
	$(call trace_build,$(TRACE_DIR)/reference,$(TRACE_DIR)/reference/tree)

$(TRACE_DIR)/current/obj/l2c_tb: $(TRACE_BENCH) $(RTL_SOURCES)
	rm -rf $(TRACE_DIR)/current
	mkdir -p $(TRACE_DIR)/current
	$(call trace_build,$(TRACE_DIR)/current,.)

# Fixed priority in place of round robin in every arbiter of the top
$(TRACE_DIR)/bad/obj/l2c_tb: $(TRACE_BENCH) $(RTL_SOURCES)
	rm -rf $(TRACE_DIR)/bad
	mkdir -p $(TRACE_DIR)/bad/tree
	cp -r rtl $(TRACE_DIR)/bad/tree/
	sed -i 's/^  assign grant .*= (masked_request != .0) ? masked_grant : plain_grant;$$/  assign grant = plain_grant;/' \
	    $(TRACE_DIR)/bad/tree/rtl/top/l2c_rr_arbiter.sv
	! cmp -s rtl/top/l2c_rr_arbiter.sv $(TRACE_DIR)/bad/tree/rtl/top/l2c_rr_arbiter.sv
	$(call trace_build,$(TRACE_DIR)/bad,$(TRACE_DIR)/bad/tree)

$(TRACE_DIR)/%/runs.done: $(TRACE_DIR)/%/obj/l2c_tb designs/l2c.json tb/trace/trace.tcl
	rm -rf $(@D)/runs
	$(TRACE_RUN) run $< $(@D)/runs $(THREADS)
	touch $@

port-trace: $(TRACE_DIR)/reference/runs.done $(TRACE_DIR)/current/runs.done
	$(TRACE_RUN) compare $(TRACE_DIR)/reference/runs $(TRACE_DIR)/current/runs $(TRACE_TABLE)

# The comparison of the altered copy, against an empty table, must fail
# on a difference and not for want of a trace.
port-trace-bad: $(TRACE_DIR)/reference/runs.done $(TRACE_DIR)/bad/runs.done
	: > $(TRACE_DIR)/bad/empty_table.txt
	if $(TRACE_RUN) compare $(TRACE_DIR)/reference/runs $(TRACE_DIR)/bad/runs $(TRACE_DIR)/bad/empty_table.txt \
	    > $(TRACE_DIR)/bad/compare.log 2>&1; then \
	    cat $(TRACE_DIR)/bad/compare.log; echo "port traces passed an arbiter of another priority"; exit 1; \
	fi
	cat $(TRACE_DIR)/bad/compare.log
	grep -q ' DIFFERS: ' $(TRACE_DIR)/bad/compare.log

# The ECO revision's RTL against the base revision's, on the same bench and
# runs, so that only the walker limit can move a port. The runs that it
# changes are listed with their reason in eco/changed_runs.txt.
ECO_TRACE_TABLE := eco/changed_runs.txt

$(TRACE_DIR)/eco/obj/l2c_tb: $(TRACE_BENCH) $(ECO_TREE)/rtl.done
	rm -rf $(TRACE_DIR)/eco
	mkdir -p $(TRACE_DIR)/eco
	$(call trace_build,$(TRACE_DIR)/eco,$(ECO_TREE))

port-trace-eco: $(TRACE_DIR)/current/runs.done $(TRACE_DIR)/eco/runs.done
	$(TRACE_RUN) compare $(TRACE_DIR)/current/runs $(TRACE_DIR)/eco/runs $(ECO_TRACE_TABLE)

# ----- coverage ------------------------------------------------

COVERAGE_DIR := $(BUILD)/coverage

coverage:
	status=0; \
	$(SIGNOFF_RUN) signoff/l2c_bank.toml --only coverage --out $(COVERAGE_DIR)/l2c_bank || status=1; \
	$(SIGNOFF_RUN) signoff/l2c.toml --only coverage --out $(COVERAGE_DIR)/l2c || status=1; \
	exit $$status

# The partition's coverage from the hits run alone must fall short of the
# bar, and the report must say so in its line or branch figure.
COVERAGE_BAD := $(COVERAGE_DIR)/bad

coverage-bad:
	rm -rf $(COVERAGE_BAD)
	mkdir -p $(COVERAGE_BAD)
	python3 -c 'import json, sys; design = json.load(open("designs/l2c_bank.json")); \
	    design["bench"]["plusargs"] = ["+test=hits"]; json.dump(design, open(sys.argv[1], "w"), indent=2)' \
	    $(COVERAGE_BAD)/l2c_bank.json
	sed 's#^design *= "designs/l2c_bank.json"$$#design  = "$(COVERAGE_BAD)/l2c_bank.json"#' signoff/l2c_bank.toml \
	    > $(COVERAGE_BAD)/l2c_bank.toml
	grep -q '^design  = "$(COVERAGE_BAD)/l2c_bank.json"$$' $(COVERAGE_BAD)/l2c_bank.toml
	if $(SIGNOFF_RUN) $(COVERAGE_BAD)/l2c_bank.toml --only coverage --out $(COVERAGE_BAD)/out > $(COVERAGE_BAD)/signoff.log 2>&1; then \
	    tail -n 5 $(COVERAGE_BAD)/signoff.log; echo "coverage passed a bench of one run"; exit 1; \
	fi
	python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["coverage"]; \
	    short = [item["text"] for item in check["items"] if item["name"] in ("lines", "branches") and item["status"] == "fail"]; \
	    print("\n".join(short)); sys.exit(0 if check["status"] == "fail" and short else 1)' $(COVERAGE_BAD)/out/report.json

.PHONY: reset-sim reset-sim-netlist reset-sim-bad power-up port-trace port-trace-bad port-trace-eco coverage coverage-bad
