# ---------------------------------------------------------------
# tools.mk  Synthesis, layout, simulation and proof commands
# ---------------------------------------------------------------

THREADS ?= 3

# ----- synthesis -----------------------------------------------

# $(SYNTH) top=NAME out=DIR files=LIST sdc=FILE platform=DIR [resets=a,b]
#          [blackbox=MODULE] [blackbox_lib=FILE]
# High effort also builds at medium effort and keeps the better netlist.
# On an early partition RTL it cut the miss from 161 to 111 ps, in 80 s.
# The thread count is fixed, so that a netlist does not change with the
# THREADS of the make that builds it.
SYNTH_EFFORT  ?= high
SYNTH_THREADS ?= 8
SYNTH          = gatesyn tools/synth.tcl threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT)
SYNTH_INPUTS   = tools/synth.tcl

# A constraint that failed or matched nothing, flops that no clock reaches
# and ports without a delay fail the stage, because the netlist was then
# built for other timing than the constraints state.
synth_log_check = if grep -E '\[SDC-00[236]\]' $(1); then echo "$(1): constraints not applied as written"; exit 1; fi
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# ----- place and route -----------------------------------------

# $(PNR_RUN) SCRIPT.tcl, with the script's settings in the environment
PNR            = laypnr
PNR_RUN        = $(PNR) -no_init -exit
PNR_VERSION   := $(shell laypnr --version 2>/dev/null)

# settings of the layout tool's own for the ECO stage on a routed layout
PNR_ECO_SETTINGS = tools/eco_settings.tcl

# settings of the repair in the partition's functional ECO
PNR_BANK_ECO_SETTINGS = tools/bank_eco_settings.tcl

# settings of the layout tool's own for the top, kept in its database
PNR_TOP_SETTINGS = tools/top_settings.tcl

# options of the layout tool's own for the top's hold repair
PNR_HOLD_SETTINGS = tools/hold_settings.tcl

# ----- simulation ----------------------------------------------

# $(SIM) -f FILES.f --top BENCH --seed N [+plusargs], four states
SIM            = poppy sim --threads $(THREADS)
SIM_VERSION   := $(shell poppy --version 2>/dev/null)

# netlists with the kit's cell models, paths and timing checks off
SIM_NETLIST    = $(SIM) -nospecify

# $(call sim_compile,BENCH,DIR,FILES.f) builds DIR/BENCH, two states,
# which takes the bench's plusargs
sim_compile    = poppy verilate --binary --timing -j $(THREADS) -Wno-fatal -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
                 --top-module $(1) -Mdir $(2) -o $(1) -f $(3)

# ----- equivalence ---------------------------------------------

# $(EQUIV) top=NAME netlist=FILE files=LIST stages=DIR work=DIR platform=DIR
#          [clocks=a,b] [hold=port:value] [remove=port] [ignore=pattern]
EQUIV          = tools/equiv.sh threads=$(THREADS)
EQUIV_INPUTS   = tools/equiv.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
