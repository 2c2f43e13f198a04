# each part and revision has its own folders; revision B reads the patched RTL and its own layout
SCAN_SIM := $(BUILD)/scan_sim$(G)$(R)
XCHECK := $(BUILD)/xcheck$(G)$(R)

# ---- scan shift through every chain of both levels, on their final netlists

# cell models from the slow libraries. These leave out the clock gate's latch, so the bench's clock gate model
# serves every clock gate cell that the netlists use, under that cell's name.
SCAN_CELL_LIBS := $(filter-out $(MACRO_LIBS),$(SLOW_LIBS))
SCAN_CELLS := $(SCAN_SIM)/cells
SCAN_MODELS := $(SCAN_CELLS)/cells.v $(SCAN_CELLS)/clock_gates.v tb/fakeram_256x128.v

# the final netlist of a level, or one written from its newest routed database where the final stage has not run
SCAN_BANK_FINAL := $(firstword $(wildcard $(BANK)/6_final.v $(BANK_RESULTS)/6_final.v))
SCAN_BANK_ROUTED := $(wildcard $(BANK)/5_3_eco.odb $(BANK)/5_2_route.odb)
SCAN_TOP_FINAL := $(firstword $(wildcard $(TOP)/6_final.v $(TOP_RESULTS)/6_final.v))
SCAN_TOP_ROUTED := $(wildcard $(TOP)/5_eco_b_repair.odb $(TOP)/5_budgets.odb $(TOP)/5_eco.odb $(TOP)/5_route.odb)

# $(call scan_netlist,MODULE,FINAL,ROUTED,DIR) copies the netlist into DIR and names its source in DIR/source.txt.
# A netlist is written from a copy of the database, since the flow may be rewriting it.
scan_netlist = $(if $(2),$(call scan_final,$(1),$(2),$(3),$(4)),$(if $(strip $(3)),$(call scan_routed,$(1),$(3),$(4)),\
  $(call scan_missing,$(1),$(4))))

define scan_final
	rm -rf $(4)
	mkdir -p $(4)
	cp $(2) $(4)/netlist.v
	echo "$(1): final netlist $(2), sha256 $$(sha256sum < $(2) | cut -c1-16)" > $(4)/source.txt
	for routed in $(3); do \
	  if [ $$routed -nt $(2) ]; then echo "$(1): note: $$routed is newer than the final netlist" >> $(4)/source.txt; fi; \
	done
	test -s $(4)/netlist.v
endef

define scan_routed
	rm -rf $(3)
	mkdir -p $(3)
	cp $$(ls -t $(2) | head -n 1) $(3)/routed.odb
	echo "$(1): netlist written from the routed database $$(ls -t $(2) | head -n 1), as no final netlist exists," \
	  "sha256 $$(sha256sum < $(3)/routed.odb | cut -c1-16)" > $(3)/source.txt
	ODB_FILE=$(3)/routed.odb NETLIST=$(3)/netlist.v REMOVED_PORTS= \
	  $(call run_pnr_script,scripts/write_netlist.tcl,$(3)/write_netlist.log)
	test -s $(3)/netlist.v
endef

define scan_missing
	rm -rf $(2)
	mkdir -p $(2)
	echo "$(1): no final netlist and no routed database" | tee $(2)/source.txt
	false
endef

.PHONY: scan-sim scan-sim-inputs scan-sim-bank scan-sim-top scan-sim-fails
scan-sim-inputs:
	rm -rf $(SCAN_CELLS)
	mkdir -p $(SCAN_CELLS)
	yosys -q -p 'read_liberty -ignore_miss_func $(SCAN_CELL_LIBS); write_verilog -noattr $(SCAN_CELLS)/cells.v' \
	  > $(SCAN_CELLS)/yosys.log 2>&1
	grep -q '^module SDFHx1_ASAP7_75t_L(' $(SCAN_CELLS)/cells.v
	$(call scan_netlist,l2f_bank,$(SCAN_BANK_FINAL),$(SCAN_BANK_ROUTED),$(SCAN_SIM)/bank)
	$(call scan_netlist,l2f_top,$(SCAN_TOP_FINAL),$(SCAN_TOP_ROUTED),$(SCAN_SIM)/top)
	for cell in $$(grep -ohE '^ *ICG[A-Za-z0-9_]+ ' $(SCAN_SIM)/bank/netlist.v $(SCAN_SIM)/top/netlist.v | sort -u); do \
	  sed "s/\bICGx1_ASAP7_75t_L\b/$$cell/" tb/ICGx1_ASAP7_75t_L.v; \
	done > $(SCAN_CELLS)/clock_gates.v
	test -s $(SCAN_CELLS)/clock_gates.v

# $(call scan_level,NAME,MODULE,BENCH,BLOCKS,NETLISTS) traces the chains of one level and shifts the patterns
# through them, with the findings in $(SCAN_SIM)/NAME/result.txt
define scan_level
	rm -f $(SCAN_SIM)/$(1)/result.txt $(SCAN_SIM)/$(1)/trace.log $(SCAN_SIM)/$(1)/sim.log
	cp $(SCAN_SIM)/$(1)/source.txt $(SCAN_SIM)/$(1)/result.txt
	start=$$(date +%s); \
	python3 scripts/scan_chains.py --netlist $(SCAN_SIM)/$(1)/netlist.v --top $(2) $(4) \
	  $(addprefix --cells ,$(SCAN_MODELS)) --table $(SCAN_SIM)/$(1)/chains.tsv \
	  --include $(SCAN_SIM)/$(1)/scan_chains.svh --members $(SCAN_SIM)/$(1)/members.txt \
	  > $(SCAN_SIM)/$(1)/trace.log 2>&1 || \
	  { { grep -h 'FAIL' $(SCAN_SIM)/$(1)/trace.log || tail -n 5 $(SCAN_SIM)/$(1)/trace.log; } | head -n 20 \
	    | sed 's/^/$(2): trace: /' | tee -a $(SCAN_SIM)/$(1)/result.txt; exit 1; }; \
	sed -n 's/^# \([0-9]* chains.*\)/$(2): traced \1/p' $(SCAN_SIM)/$(1)/chains.tsv >> $(SCAN_SIM)/$(1)/result.txt; \
	echo "$(2): trace $$(( $$(date +%s) - start )) s" >> $(SCAN_SIM)/$(1)/result.txt
	printf '%s\n' +incdir+$(SCAN_SIM)/$(1) $(SCAN_MODELS) $(5) tests/cases/scan_shift_check.sv tests/cases/$(3).sv \
	  > $(SCAN_SIM)/$(1)/files.f
	start=$$(date +%s); \
	$(call run_gate_simulation,$(SCAN_SIM)/$(1)/files.f,$(3),1) > $(SCAN_SIM)/$(1)/sim.log 2>&1 || \
	  { { grep -h 'scan_shift: FAIL\|errors [1-9]' $(SCAN_SIM)/$(1)/sim.log || tail -n 5 $(SCAN_SIM)/$(1)/sim.log; } \
	    | head -n 20 | sed 's/^/$(2): shift: /' | tee -a $(SCAN_SIM)/$(1)/result.txt; exit 1; }; \
	echo "$(2): shift $$(( $$(date +%s) - start )) s" >> $(SCAN_SIM)/$(1)/result.txt
	chains=$$(sed -n 's/^localparam int CHAINS = \([0-9]*\);/\1/p' $(SCAN_SIM)/$(1)/scan_chains.svh); \
	passed=$$(grep -c '^scan_shift: chain [0-9]* length [0-9]* inverted [01] checked 256 errors 0$$' \
	  $(SCAN_SIM)/$(1)/sim.log || true); \
	grep '^scan_shift: PASS' $(SCAN_SIM)/$(1)/sim.log | sed 's/^scan_shift: PASS, /$(2): shifted /' \
	  >> $(SCAN_SIM)/$(1)/result.txt; \
	if [ -z "$$chains" ] || [ "$$passed" != "$$chains" ]; then \
	  echo "$(2): FAIL, $$passed of $${chains:-?} chains passed in the log" | tee -a $(SCAN_SIM)/$(1)/result.txt; exit 1; fi
	echo "$(2): PASS" >> $(SCAN_SIM)/$(1)/result.txt
endef

scan-sim-bank:
	$(call scan_level,bank,l2f_bank,scan_shift_bank,,$(SCAN_SIM)/bank/netlist.v)

scan-sim-top:
	$(call scan_level,top,l2f_top,scan_shift_top,--block l2f_bank=$(SCAN_SIM)/bank/netlist.v, \
	  $(SCAN_SIM)/bank/netlist.v $(SCAN_SIM)/top/netlist.v)

# both levels run even where one fails, and the report lists each
scan-sim:
	rm -rf $(SCAN_SIM)/report.txt $(SCAN_SIM)/bank $(SCAN_SIM)/top
	mkdir -p $(SCAN_SIM)
	status=0; \
	$(MAKE) --no-print-directory scan-sim-inputs || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) --no-print-directory scan-sim-bank || status=1; \
	  $(MAKE) --no-print-directory scan-sim-top || status=1; \
	fi; \
	{ if [ $$status -eq 0 ]; then echo "scan-sim: PASS"; else echo "scan-sim: FAIL"; fi; \
	  for level in bank top; do \
	    if [ -f $(SCAN_SIM)/$$level/result.txt ]; then cat $(SCAN_SIM)/$$level/result.txt; \
	    elif [ -f $(SCAN_SIM)/$$level/source.txt ]; then cat $(SCAN_SIM)/$$level/source.txt; \
	    else echo "$$level: not run"; fi; \
	  done; } > $(SCAN_SIM)/report.txt; \
	cat $(SCAN_SIM)/report.txt; \
	exit $$status

# the trace and the shift must both fail on a copy of the bank's netlist in which the SI of flop 100 of chain 3
# takes the net of flop 98's QN, so that flop 99 drops out of the chain
SCAN_BAD := $(SCAN_SIM)/bad
SCAN_BAD_CHAIN := 3
SCAN_BAD_PLACE := 100

scan-sim-fails:
	test -s $(SCAN_SIM)/bank/members.txt || { echo "scan-sim-fails: run make scan-sim first"; exit 1; }
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	export VICTIM="$$(awk '$$1 == $(SCAN_BAD_CHAIN) && $$2 == $(SCAN_BAD_PLACE) { print $$3 }' $(SCAN_SIM)/bank/members.txt)"; \
	export DONOR="$$(awk '$$1 == $(SCAN_BAD_CHAIN) && $$2 == $(SCAN_BAD_PLACE) - 2 { print $$3 }' $(SCAN_SIM)/bank/members.txt)"; \
	test -n "$$VICTIM" -a -n "$$DONOR"; \
	awk 'BEGIN { victim = ENVIRON["VICTIM"]; donor = ENVIRON["DONOR"] } \
	  NR == FNR { \
	    if ($$2 == donor) inside = 1; \
	    if (inside && index($$0, ".QN(")) { net = substr($$0, index($$0, ".QN(") + 4); sub(/\)[,;)]*$$/, "", net); inside = 0 } \
	    next } \
	  $$2 == victim { target = 1 } \
	  target && index($$0, ".SI(") { \
	    ending = $$0 ~ /\)\);$$/ ? "));" : "),"; \
	    $$0 = substr($$0, 1, index($$0, ".SI(") - 1) ".SI(" net ending; target = 0; changed++ } \
	  { print } \
	  END { if (net == "" || changed != 1) exit 1 }' \
	  $(SCAN_SIM)/bank/netlist.v $(SCAN_SIM)/bank/netlist.v > $(SCAN_BAD)/netlist.v; \
	echo "reconnected: SI of $$VICTIM to the QN net of $$DONOR" > $(SCAN_BAD)/report.txt
	{ diff $(SCAN_SIM)/bank/netlist.v $(SCAN_BAD)/netlist.v || true; } | tee -a $(SCAN_BAD)/report.txt | grep '\.SI(' > /dev/null
	if python3 scripts/scan_chains.py --netlist $(SCAN_BAD)/netlist.v --top l2f_bank \
	  $(addprefix --cells ,$(SCAN_MODELS)) --table $(SCAN_BAD)/chains.tsv --include $(SCAN_BAD)/scan_chains.svh \
	  > $(SCAN_BAD)/trace.log 2>&1; then \
	  echo "scan-sim-fails: the trace passed the reconnected netlist"; exit 1; fi
	grep 'FAIL chain $(SCAN_BAD_CHAIN):' $(SCAN_BAD)/trace.log | sed 's/^/trace: /' | tee -a $(SCAN_BAD)/report.txt
# the shift alone, with the chain lengths traced in the intact netlist
	cp $(SCAN_SIM)/bank/scan_chains.svh $(SCAN_BAD)/scan_chains.svh
	printf '%s\n' +incdir+$(SCAN_BAD) $(SCAN_MODELS) $(SCAN_BAD)/netlist.v tests/cases/scan_shift_check.sv \
	  tests/cases/scan_shift_bank.sv > $(SCAN_BAD)/files.f
	if $(call run_gate_simulation,$(SCAN_BAD)/files.f,scan_shift_bank,1) > $(SCAN_BAD)/sim.log 2>&1; then \
	  echo "scan-sim-fails: the shift passed the reconnected netlist"; exit 1; fi
	grep 'scan_shift: FAIL' $(SCAN_BAD)/sim.log
	grep '^scan_shift: chain [0-9]* .* errors [1-9]' $(SCAN_BAD)/sim.log | sed 's/^/shift: /' | tee -a $(SCAN_BAD)/report.txt

# ---- four-state reset check of the top, whose control outputs must be known from reset on

# the kit's behavioural models cover the RVT cells alone, so run-time copies serve the LVT and SLVT names, without
# the primitives that the RVT files already define
XCHECK_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
XCHECK_RTL := $(sort $(TOP_RTL) $(BANK_RTL)) tb/fakeram_256x128.v tb/ICGx1_ASAP7_75t_L.v

# $(call xcheck_run,NAME,FILES,SIMULATE) runs the reset bench on FILES in $(XCHECK)/NAME, with its findings in
# $(XCHECK)/NAME/result.txt
define xcheck_run
	printf '%s\n' $(2) tests/cases/reset_xcheck.sv > $(XCHECK)/$(1)/files.f
	start=$$(date +%s); \
	$(call $(3),$(XCHECK)/$(1)/files.f,reset_xcheck,1) > $(XCHECK)/$(1)/sim.log 2>&1 || \
	  { { grep -h 'xcheck: FAIL\|unknown [1-9]\|high_in_reset [1-9]\|before reset 0' $(XCHECK)/$(1)/sim.log || \
	      tail -n 5 $(XCHECK)/$(1)/sim.log; } | head -n 20 | sed 's/^/$(1): /' | tee -a $(XCHECK)/$(1)/result.txt; \
	    exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" >> $(XCHECK)/$(1)/result.txt
	signals=$$(sed -n 's/^xcheck: PASS, \([0-9]*\) signals.*/\1/p' $(XCHECK)/$(1)/sim.log); \
	passed=$$(grep -c '^xcheck: [a-z0-9_.]* checked [0-9]* unknown 0 high_in_reset 0$$' $(XCHECK)/$(1)/sim.log || true); \
	grep -h '^xcheck: PASS\|^xcheck: unknown port samples' $(XCHECK)/$(1)/sim.log | sed 's/^xcheck: /$(1): /' \
	  >> $(XCHECK)/$(1)/result.txt; \
	if [ -z "$$signals" ] || [ "$$passed" != "$$signals" ]; then \
	  echo "$(1): FAIL, $$passed of $${signals:-?} signals passed in the log" | tee -a $(XCHECK)/$(1)/result.txt; exit 1; fi
	echo "$(1): PASS" >> $(XCHECK)/$(1)/result.txt
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-fails
xcheck-rtl:
	rm -rf $(XCHECK)/rtl
	mkdir -p $(XCHECK)/rtl
	echo "rtl: $(words $(XCHECK_RTL)) files" > $(XCHECK)/rtl/result.txt
	$(call xcheck_run,rtl,$(XCHECK_RTL),run_simulation)

# the synthesized netlists of both levels, copied first since synthesis may be rewriting them
xcheck-netlist:
	rm -rf $(XCHECK)/netlist
	mkdir -p $(XCHECK)/netlist/cells
	for netlist in $(TOP_NETLIST) $(BANK_NETLIST); do \
	  test -s $$netlist || { echo "netlist: $$netlist is missing" | tee $(XCHECK)/netlist/result.txt; exit 1; }; \
	  cp $$netlist $(XCHECK)/netlist/; \
	  echo "netlist: $$netlist, sha256 $$(sha256sum < $$netlist | cut -c1-16)" >> $(XCHECK)/netlist/result.txt; \
	done
	test -n "$(XCHECK_KIT_MODELS)"
	for model in $(XCHECK_KIT_MODELS); do \
	  grep -q '_ASAP7_75t_R' $$model; \
	  cp $$model $(XCHECK)/netlist/cells/; \
	  for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	      > $(XCHECK)/netlist/cells/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	$(call xcheck_run,netlist,$(XCHECK)/netlist/cells/*.v tb/fakeram_256x128.v $(XCHECK)/netlist/$(notdir $(BANK_NETLIST)) \
	  $(XCHECK)/netlist/$(notdir $(TOP_NETLIST)),run_gate_simulation)

xcheck:
	rm -f $(XCHECK)/report.txt
	mkdir -p $(XCHECK)
	status=0; \
	$(MAKE) --no-print-directory xcheck-rtl || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist || status=1; \
	{ if [ $$status -eq 0 ]; then echo "xcheck: PASS"; else echo "xcheck: FAIL"; fi; \
	  for run in rtl netlist; do \
	    if [ -f $(XCHECK)/$$run/result.txt ]; then cat $(XCHECK)/$$run/result.txt; else echo "$$run: not run"; fi; \
	  done; } > $(XCHECK)/report.txt; \
	cat $(XCHECK)/report.txt; \
	exit $$status

# the check must fail on a copy of the RTL in which the register file's write-data flag has lost its reset
XCHECK_BAD := $(XCHECK)/bad

xcheck-fails:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)
	sed "0,/data_full <= 1'b0;/s//data_full <= data_full;/" rtl/l2f_regfile.v > $(XCHECK_BAD)/l2f_regfile.v
	{ diff rtl/l2f_regfile.v $(XCHECK_BAD)/l2f_regfile.v || true; } | tee $(XCHECK_BAD)/report.txt | grep 'data_full <= data_full' > /dev/null
	printf '%s\n' $(subst rtl/l2f_regfile.v,$(XCHECK_BAD)/l2f_regfile.v,$(XCHECK_RTL)) tests/cases/reset_xcheck.sv \
	  > $(XCHECK_BAD)/files.f
	if $(call run_simulation,$(XCHECK_BAD)/files.f,reset_xcheck,1) > $(XCHECK_BAD)/sim.log 2>&1; then \
	  echo "xcheck-fails: the check passed the RTL without the reset"; exit 1; fi
	grep 'xcheck: FAIL' $(XCHECK_BAD)/sim.log
	grep '^xcheck: .* unknown [1-9]' $(XCHECK_BAD)/sim.log | tee -a $(XCHECK_BAD)/report.txt

# ---- static drop of the top, with each bank's current spread over its supply pins

IR_TOP := $(BUILD)/irtop$(G)$(R)
IR_TOP_RUN := $(IR_TOP)/run
IR_TOP_ODB ?= $(TOP)/6_final.odb
IR_TOP_POWER ?= $(BUILD)/signoff/l2f_top$(G)$(R)/power/instances.tsv
IR_BANK_REPORT ?= $(BUILD)/signoff/l2f_bank$(G)/report.json
IR_BANK_MW ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
  $(IR_BANK_REPORT) 2>/dev/null)
IR_TOP_LIMIT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/l2f_top$(G)$(R).limits.toml)
# the typical corner's supply, at which the power table was taken
IR_SUPPLY := 0.7
# each bump point feeds the M9 nodes within a strap's width of it
IR_SOURCE_SIZE := 1.6

# $(call ir_top_solve,DIR,NETS,REPORT)
define ir_top_solve
	python3 scripts/ir_top.py solve --dir $(1) --nets $(2) --bank-mw $(IR_BANK_MW) --supply $(IR_SUPPLY) \
	  --limit $(IR_TOP_LIMIT) --jobs $(THREADS) --inputs $(IR_TOP_RUN)/inputs.txt --report $(3)
endef

.PHONY: ir-top ir-top-fails

ir-top:
	rm -rf $(IR_TOP_RUN) $(IR_TOP)/ir_top.txt
	mkdir -p $(IR_TOP_RUN)
	for input in $(IR_TOP_ODB) $(IR_TOP_POWER); do \
	  test -s $$input || { echo "ir_top: FAIL, $$input is missing" | tee $(IR_TOP)/ir_top.txt; exit 1; }; \
	done
	test -n "$(IR_BANK_MW)" -a -n "$(IR_TOP_LIMIT)" || \
	  { echo "ir_top: FAIL, no bank power in $(IR_BANK_REPORT) or no limit" | tee $(IR_TOP)/ir_top.txt; exit 1; }
	cp $(IR_TOP_ODB) $(IR_TOP_RUN)/top.odb
	{ echo "database: $(IR_TOP_ODB), sha256 $$(sha256sum < $(IR_TOP_RUN)/top.odb | cut -c1-16)"; \
	  echo "power table: $(IR_TOP_POWER), sha256 $$(sha256sum < $(IR_TOP_POWER) | cut -c1-16)"; \
	  echo "bank power: $(IR_BANK_MW) mW ($(if $(filter file,$(origin IR_BANK_MW)),$(IR_BANK_REPORT),given))"; \
	} > $(IR_TOP_RUN)/inputs.txt
	python3 scripts/ir_top.py sources --config signoff/l2f_top$(G)$(R).toml --supply $(IR_SUPPLY) --size $(IR_SOURCE_SIZE) \
	  --out $(IR_TOP_RUN)
	start=$$(date +%s); \
	IR_ODB=$(IR_TOP_RUN)/top.odb IR_POWER=$(IR_TOP_POWER) IR_BANK_MW=$(IR_BANK_MW) IR_SUPPLY=$(IR_SUPPLY) \
	IR_OUT=$(IR_TOP_RUN) PLATFORM_DIR=$(PLATFORM_DIR) IR_LAYER_RC=flow/l2f_top/final_rc.tcl \
	  $(call run_pnr_script,scripts/ir_top.tcl,$(IR_TOP_RUN)/network.log) || \
	  { echo "ir_top: FAIL, the network was not written, see $(IR_TOP_RUN)/network.log" | tee $(IR_TOP)/ir_top.txt; \
	    exit 1; }; \
	echo "network: written in $$(( $$(date +%s) - start )) s" >> $(IR_TOP_RUN)/inputs.txt
	$(call ir_top_solve,$(IR_TOP_RUN),VDD VSS,$(IR_TOP)/ir_top.txt)

# The check must fail on two copies of the VDD network: one without the vias onto u_bank1's VDD pins, which leaves
# that bank unfed, and one that keeps only the vias from the M7 strap nearest the bank's centre.
IR_TOP_BAD := $(IR_TOP)/bad
IR_TOP_BAD_BANK := u_bank1

# $(call ir_top_cut,CASE,KEEP) copies the run without the V6 vias onto the bank's VDD pins, but those whose M7 end
# lies within KEEP um of the bank's centre
define ir_top_cut
	rm -rf $(IR_TOP_BAD)/$(1)
	mkdir -p $(IR_TOP_BAD)/$(1)
	cp $(IR_TOP_RUN)/summary.tsv $(IR_TOP_RUN)/banks.tsv $(IR_TOP_RUN)/VDD.voltage.csv $(IR_TOP_BAD)/$(1)/
	awk -F'\t' -v bank=$(IR_TOP_BAD_BANK) -v keep=$(2) \
	  'FNR == 1 { file++ } \
	  file == 1 && $$1 == "dbu_per_micron" { dbu = $$2 } \
	  file == 2 && $$1 == bank && $$2 == "outline" { xmin = $$4; ymin = $$5; xmax = $$6; ymax = $$7 } \
	  file == 2 && $$1 == bank && $$2 == "VDD" { shapes++ } \
	  file < 3 { next } \
	  FNR == 1 { FS = " "; $$0 = $$0; if (!dbu || !shapes) exit 2 } \
	  /^R/ && ($$2 ~ /^Node_M6_/ && $$3 ~ /^Node_M7_/ || $$2 ~ /^Node_M7_/ && $$3 ~ /^Node_M6_/) { \
	    pin = $$2 ~ /_M6_/ ? $$2 : $$3; strap = $$2 ~ /_M7_/ ? $$2 : $$3; \
	    split(pin, at, "_"); split(strap, above, "_"); \
	    x = at[3] / dbu; y = at[4] / dbu; offset = above[3] / dbu - (xmin + xmax) / 2; \
	    if (x >= xmin && x <= xmax && y >= ymin && y <= ymax && (offset > keep || -offset > keep)) { cut++; next } } \
	  { print } \
	  END { print "cut " cut " vias" > "/dev/stderr"; if (!cut) exit 1 }' \
	  $(IR_TOP_RUN)/summary.tsv $(IR_TOP_RUN)/banks.tsv $(IR_TOP_RUN)/VDD.sp > $(IR_TOP_BAD)/$(1)/VDD.sp \
	  2> $(IR_TOP_BAD)/$(1)/cut.txt
	cat $(IR_TOP_BAD)/$(1)/cut.txt
endef

ir-top-fails:
	test -s $(IR_TOP_RUN)/VDD.sp || { echo "ir-top-fails: run make ir-top first"; exit 1; }
	rm -rf $(IR_TOP_BAD)
	$(call ir_top_cut,unfed,-1)
	if $(call ir_top_solve,$(IR_TOP_BAD)/unfed,VDD,$(IR_TOP_BAD)/unfed/ir_top.txt) > /dev/null; then \
	  echo "ir-top-fails: the check passed a bank without vias"; exit 1; fi
	grep '^ir_top: FAIL, VDD: .*no source reaches' $(IR_TOP_BAD)/unfed/ir_top.txt
	$(call ir_top_cut,one_strap,5.4)
	if $(call ir_top_solve,$(IR_TOP_BAD)/one_strap,VDD,$(IR_TOP_BAD)/one_strap/ir_top.txt) > /dev/null; then \
	  echo "ir-top-fails: the check passed a bank fed from one strap"; exit 1; fi
	grep '^ir_top: FAIL, worst static drop' $(IR_TOP_BAD)/one_strap/ir_top.txt
	grep '^VDD  pins .* over the limit$$' $(IR_TOP_BAD)/one_strap/ir_top.txt

# ---- the top's M4 wires against the bank's own M4 wires in its open pin strips, over the whole die (the sign-off's
# deck reads only the windows that it draws)
STRIP_CLEARANCE := $(BUILD)/strip_clearance$(G)$(R)
STRIP_CASES := tests/cases/strip_clearance

.PHONY: strip-clearance strip-clearance-fails
strip-clearance:
	mkdir -p $(STRIP_CLEARANCE)
	for input in $(TOP_BANK_LEF) $(TOP)/6_final.def; do \
	  test -s $$input || { echo "strip_clearance: FAIL, $$input is missing" | tee $(STRIP_CLEARANCE)/report.txt; exit 1; }; \
	done
	python3 scripts/check_strip_clearance.py $(TOP_BANK_LEF) $(TOP)/6_final.def | tee $(STRIP_CLEARANCE)/report.txt

# on the stand-in abstract, a patch 36 nm beyond the bank's strip wire fails, and one at 40 nm passes
strip-clearance-fails:
	if python3 scripts/check_strip_clearance.py $(STRIP_CASES)/abstract.lef $(STRIP_CASES)/gap_36.def; then \
	  echo "strip-clearance-fails: the check passed a patch 36 nm from the bank's wire"; exit 1; fi
	python3 scripts/check_strip_clearance.py $(STRIP_CASES)/abstract.lef $(STRIP_CASES)/gap_40.def
