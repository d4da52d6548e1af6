# ==============================================================================
# checks.mk
# Command lines of the project's own checks
# ==============================================================================

DESIGN      ?= spree_oc
FLOW_HOME   ?= /opt/orfs/flow
LAYOUT      ?= laypnr -threads 6 -no_splash -exit
VERIF_BUILD ?= build/verif
export FLOW_HOME

SIMULATOR   := poppy sim --threads 1
SIM_MODELS  ?= sim/ICGx2_ASAP7_75t_L.sv sim/fakeram7_64x256.sv
SIM_DEFINES ?=
RTL_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# A run passes only when the simulator exits 0 and the bench prints its pass
# line, so a run that stops early or never starts fails.
define simulate
	@mkdir -p $(dir $(2))
	@echo "$(SIMULATOR) ... --top $(3)"
	@$(SIMULATOR) $(1) --top $(3) > $(2) 2>&1 || (grep -v warning $(2) | tail -30; exit 1)
	@grep -q '^$(4) PASS' $(2) || (grep -v warning $(2) | tail -30; echo "$(4): no pass line in $(2)"; exit 1)
	@grep '^$(4) PASS' $(2)
endef

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

# XCHECK_RTL_DIR may name a modified copy of rtl/ to try the check on.
XCHECK_RTL_DIR ?= rtl
XCHECK_SOURCES := $(SIM_MODELS) $(addprefix $(XCHECK_RTL_DIR)/,$(notdir $(RTL_FILES))) tb/reset_xcheck_tb.sv

.PHONY: xcheck xcheck-w32
xcheck:
	$(call simulate,$(XCHECK_SOURCES) --seed 1,$(VERIF_BUILD)/xcheck/xcheck.log,reset_xcheck_tb,XCHECK)

# The 32-warp derivative's patched RTL, with its macro model and the bench's
# define
W32_SIM_MODELS  := sim/ICGx2_ASAP7_75t_L.sv sim/fakeram7_256x256.sv
W32_RTL_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/spree_oc_w32.json'))['files']))")

xcheck-w32: w32-rtl
	$(call simulate,-D SPREE_OC_W32 $(W32_SIM_MODELS) $(W32_RTL_SOURCES) tb/reset_xcheck_tb.sv --seed 1,$(VERIF_BUILD)/xcheck_w32/xcheck.log,reset_xcheck_tb,XCHECK)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# NETLIST is a scan-stitched netlist and SCAN_CHAINS the chain list written with
# it. Both default to the placed design. scan-shift-routed takes the routed
# layout instead, whose netlist is written from its DEF, with the chain list of
# placement, where the chains are stitched.
NETLIST        ?= build/flow/place/$(DESIGN).v
SCAN_CHAINS    ?= $(dir $(NETLIST))scan_chains.txt
ROUTED_DEF     ?= build/flow/final/$(DESIGN).def
ROUTED_CHAINS  ?= build/flow/place/scan_chains.txt
ROUTED_NETLIST := $(VERIF_BUILD)/scan/routed/$(DESIGN).v
SCAN_CELLS     := $(VERIF_BUILD)/scan/cells.v

# Cell models are built from the kit's Liberty at run time, with the flow's own
# list of libraries. The clock gate comes from sim/, because a statetable cell
# gets no model from Liberty.
$(SCAN_CELLS): flow/settings.tcl
	@mkdir -p $(@D)
	echo 'source flow/settings.tcl; foreach lib $$slow_libs { if {$$lib ne $$macro_lib} { puts "read_liberty -ignore_miss_func -ignore_miss_dir $$lib" } }' \
	    | tclsh > $(@D)/cells.ys
	grep -q read_liberty $(@D)/cells.ys
	echo "write_verilog -noattr $@.new" >> $(@D)/cells.ys
	TMPDIR=/tmp yosys -q -l $(@D)/cells.log -s $(@D)/cells.ys
	mv $@.new $@

$(ROUTED_NETLIST): $(ROUTED_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@.new $(LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || (tail -20 $(@D)/write_netlist.log; exit 1)
	mv $@.new $@

.PHONY: scan-shift scan-shift-routed
scan-shift: $(SCAN_CELLS) $(NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_chain_args.py $(SCAN_CHAINS) > $(VERIF_BUILD)/scan/chains.args
	$(call simulate,-nospecify $(SIM_DEFINES) $(SCAN_CELLS) $(SIM_MODELS) $(NETLIST) tb/scan_shift_tb.sv \
	    $$(cat $(VERIF_BUILD)/scan/chains.args),$(VERIF_BUILD)/scan/scan_shift.log,scan_shift_tb,SCAN)

scan-shift-routed: $(SCAN_CELLS) $(ROUTED_NETLIST) $(ROUTED_CHAINS)
	python3 scripts/scan_chain_args.py $(ROUTED_CHAINS) > $(VERIF_BUILD)/scan/routed/chains.args
	$(call simulate,-nospecify $(SIM_DEFINES) $(SCAN_CELLS) $(SIM_MODELS) $(ROUTED_NETLIST) tb/scan_shift_tb.sv \
	    $$(cat $(VERIF_BUILD)/scan/routed/chains.args),$(VERIF_BUILD)/scan/routed/scan_shift.log,scan_shift_tb,SCAN)

# ------------------------------------------------------------------------------
# Placed design and clock report
# ------------------------------------------------------------------------------

PLACED_CHECK := laypnr -threads 4 -no_splash -exit scripts/check_placed.tcl

# The router's timer gives the clock report within 0.1 ps of openroad's, which
# sign-off uses (tools/README.rst, Section 3).
CLOCK_REPORT := laypnr -threads 4 -no_splash -exit scripts/clock_report.tcl

# Worst setup path of each class at a stage (CLASS_STAGE)
PATH_CLASSES := laypnr -threads 4 -no_splash -exit scripts/path_classes.tcl

# ------------------------------------------------------------------------------
# Margins by class
# ------------------------------------------------------------------------------

# scripts/margins_by_class.py re-times the endpoints that sign-off's path
# reports leave out, one thread a session, from the same DEF, SPEF, libraries
# and constraints as sign-off. It runs in openroad, sign-off's own timer: the
# router's timer read a port path with a reference pin 16 ps below sign-off at
# FF (tools/README.rst, Section 3), which the script stops on.
MARGINS_TIMER := openroad -no_splash -threads 1 -exit
