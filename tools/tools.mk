# tools
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

# open tools, for pictures and checks that read DEF
OPENROAD ?= openroad

# versions the flow was brought up with, as each tool prints them
GATESYN_VERSION := gatesyn 0.19.0 source=058d8684d804 build=rules
LAYPNR_VERSION := 0.25.0 laypnr source=a6fef608b6be
POPPY_VERSION := poppy 2026-12-14 3b6340a265dc
EQCHECK_VERSION := eqcheck 0.14.0 source=38f893b5e77d checker=44eafcd0906e

TOOL_VERSIONS := $(BUILD)/tools-scratch/versions.txt

.PHONY: tools-check
tools-check:
	@mkdir -p $(dir $(TOOL_VERSIONS))
	@{ $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version; } > $(TOOL_VERSIONS)
	@printf '%s\n' '$(GATESYN_VERSION)' '$(LAYPNR_VERSION)' '$(POPPY_VERSION)' '$(EQCHECK_VERSION)' \
	  | diff - $(TOOL_VERSIONS) || { echo "tools-check: versions differ from tools/tools.mk"; exit 1; }
	@echo "tools-check: versions as expected"

# synthesis: $(call run_synthesis,TOP,RTL,SDC,OUT); the libraries and barred cells come from the caller
define run_synthesis
	mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=$(SIGNOFF_HOME) SYNTH_OUT=$(4) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  $(GATESYN) --run-record $(4)/run.json tools/synth.tcl 2>&1 | tee $(4)/synth.log > /dev/null
	grep -h 'FLOW-040' $(4)/synth.log
endef

# place and route: the open flow's Makefile with the router as its OpenROAD
PNR_SETTINGS = OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) PNR_EFFORT=normal
define run_pnr_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
	  WORK_HOME=$(abspath $(2)) SYNTH_NETLIST_FILES=$(abspath $(3)) $(PNR_SETTINGS) $(4)
endef

# a Tcl script in a session of the router: $(call run_pnr_script,SCRIPT,LOG)
define run_pnr_script
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(1) 2>&1 | tee $(2) > /dev/null
endef

# the ECO's hold repair, sourced by the layout's ECO script
ECO_HOLD_REPAIR := $(abspath tools/eco_hold.tcl)
# the repair's effort in the revision B ECO
ECO_REPAIR_SETTINGS := $(abspath tools/eco_effort.tcl)

# simulation: $(call run_simulation,FILELIST,TOP,SEED)
define run_simulation
	$(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS)
endef

# a gate-level netlist in four states, without the cells' timing: $(call run_gate_simulation,FILELIST,TOP,SEED)
define run_gate_simulation
	$(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) -nospecify
endef

# equivalence of a netlist with its RTL: $(call run_equivalence,JOB,DIR), the job file in DIR naming its threads and
# budget_wall_s. The checker refuses inputs in its own folder and paths through links, so it runs in the real folder
# above them, and only its exit code 0 is a pass.
define run_equivalence
	cd "$$(realpath $(2))" && $(EQCHECK) --config $(notdir $(1))
endef

# a picture of a layout, drawn by the open tools without a display: $(call run_open_image,SCRIPT)
define run_open_image
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(1) > /dev/null
endef

# the top's layout flow: the router's crosstalk cures stay off from placement on (tools/noise_cures.tcl)
PNR_TOP_SETTINGS = PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(abspath tools/noise_cures.tcl)

# the RTL as a reference for the equivalence checker, without the output ports that its netlist lacks:
# $(call write_reference,TOP,RTL,PORTS,FILE); the libraries come from the caller
define write_reference
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(3)) \
	  --findings $(4).findings -o $(4) $(2) > $(4).log 2>&1
endef

# the job tools/eqcheck_NAME.yaml in DIR with the slow libraries, for inputs in DIR/inputs:
# $(call equivalence_job,NAME,DIR)
comma := ,
define equivalence_job
	cp tools/eqcheck_$(1).yaml $(2)/job.yaml
	echo "liberty_files: [$(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(SLOW_LIBS))))]" >> $(2)/job.yaml
endef
