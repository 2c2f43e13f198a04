# flat timing of both levels, and the targets that the sign-off does not measure
FLAT := $(BUILD)/flat$(G)$(R)
TARGETS := $(BUILD)/targets$(G)$(R)
FLAT_CORNERS := slow fast
FLAT_MODES := func shift

# Each level is read from its sign-off run where one has exported the layout and extracted it (corners SS and FF),
# else from the flow's final netlist with parasitics extracted here from the final DEF. The kit has one set of
# extraction rules, so that SPEF serves both corners.
SIGNOFF_BANK_OUT ?= $(BUILD)/signoff/l2f_bank$(G)
SIGNOFF_TOP_OUT ?= $(BUILD)/signoff/l2f_top$(G)$(R)
signed_off = $(and $(wildcard $(1)/layout/final.v),$(wildcard $(1)/parasitics/SS.spef), \
  $(wildcard $(1)/parasitics/FF.spef))

FLAT_BANK_SIGNED := $(call signed_off,$(SIGNOFF_BANK_OUT))
FLAT_BANK_NETLIST := $(if $(FLAT_BANK_SIGNED),$(SIGNOFF_BANK_OUT)/layout/final.v,$(BANK)/6_final.v)
FLAT_BANK_SPEF_slow := $(if $(FLAT_BANK_SIGNED),$(SIGNOFF_BANK_OUT)/parasitics/SS.spef,$(FLAT)/l2f_bank.spef)
FLAT_BANK_SPEF_fast := $(if $(FLAT_BANK_SIGNED),$(SIGNOFF_BANK_OUT)/parasitics/FF.spef,$(FLAT)/l2f_bank.spef)

FLAT_TOP_SIGNED := $(call signed_off,$(SIGNOFF_TOP_OUT))
FLAT_TOP_NETLIST := $(if $(FLAT_TOP_SIGNED),$(SIGNOFF_TOP_OUT)/layout/final.v,$(TOP)/6_final.v)
FLAT_TOP_SPEF_slow := $(if $(FLAT_TOP_SIGNED),$(SIGNOFF_TOP_OUT)/parasitics/SS.spef,$(FLAT)/l2f_top.spef)
FLAT_TOP_SPEF_fast := $(if $(FLAT_TOP_SIGNED),$(SIGNOFF_TOP_OUT)/parasitics/FF.spef,$(FLAT)/l2f_top.spef)

FLAT_LIBS_slow := $(SLOW_LIBS)
FLAT_LIBS_fast := $(FAST_LIBS)
FLAT_BANK_SDC_func := $(BANK_SDC)
FLAT_BANK_SDC_shift := $(BANK_SHIFT_SDC)
FLAT_TOP_SDC_func := $(TOP_SDC)
FLAT_TOP_SDC_shift := $(TOP_SHIFT_SDC)

# parasitics of a final DEF: $(call extract_level,DEF,MACRO_LEFS,SPEF)
define extract_level
	mkdir -p $(dir $(3))
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(2)" DEF_FILE=$(1) SPEF_FILE=$(3) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/extract_spef.tcl > $(3:.spef=.log) 2>&1 || \
	  { tail -20 $(3:.spef=.log); exit 1; }
endef

$(FLAT)/l2f_bank.spef: $(BANK)/6_final.def scripts/extract_spef.tcl
	$(call extract_level,$<,$(MACRO_LEFS),$@)

# the bank's abstract is named, not made a prerequisite, so that this never starts the bank's flow
$(FLAT)/l2f_top.spef: $(TOP)/6_final.def scripts/extract_spef.tcl
	@test -f $(TOP_BANK_LEF) || { echo "flat: the bank's abstract $(TOP_BANK_LEF) is missing"; exit 1; }
	$(call extract_level,$<,$(TOP_BANK_LEF),$@)

# one session for each corner and mode: $(call flat_session,CORNER,MODE,OUT,TOP_NETLIST[,TOP_SDC])
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(3) FLAT_LIBS="$(FLAT_LIBS_$(1))" \
  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_TOP_NETLIST=$(4) \
  FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(1)) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) \
  FLAT_BANK_SDC=$(FLAT_BANK_SDC_$(2)) FLAT_TOP_SDC=$(or $(5),$(FLAT_TOP_SDC_$(2))) \
  $(call run_pnr_script,scripts/flat_timing.tcl,$(3)/session.log)

define flat_rule
$(FLAT)/$(1)_$(2)/summary.txt: $(FLAT_BANK_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_BANK_SPEF_$(1)) $(FLAT_TOP_SPEF_$(1)) \
  $(FLAT_BANK_SDC_$(2)) $(FLAT_TOP_SDC_$(2)) scripts/flat_timing.tcl
	mkdir -p $$(@D)
	$$(call flat_session,$(1),$(2),$$(@D),$(FLAT_TOP_NETLIST)) || { tail -5 $$(@D)/session.log; exit 1; }
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_rule,$(corner),$(mode)))))

FLAT_SUMMARIES := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT)/$(corner)_$(mode)/summary.txt))

$(FLAT)/summary.txt: $(FLAT_SUMMARIES)
	{ echo "bank: $(FLAT_BANK_NETLIST), $(FLAT_BANK_SPEF_slow) (slow), $(FLAT_BANK_SPEF_fast) (fast)"; \
	  echo "top:  $(FLAT_TOP_NETLIST), $(FLAT_TOP_SPEF_slow) (slow), $(FLAT_TOP_SPEF_fast) (fast)"; \
	  cat $^; } > $@

# the budget table: each port group's budget against its worst flat figure over the four instances, at SS
$(FLAT)/budgets.csv: $(FLAT)/slow_func/summary.txt
	cp $(FLAT)/slow_func/budgets.csv $@

# the flat run fails on any failing endpoint, after printing all of it
flat_failing = grep -q 'failing endpoints [1-9]' $(1)

# and on any port of the four instances beyond its budget in functional mode at either corner: $(call
# flat_beyond,PORTS.TSV) prints those ports and fails if there is one or if a line is not a port's figures
flat_beyond = awk -F'\t' 'NR == 1 { if ($$0 != "port\tdirection\tbudget_max_ps\tbudget_min_ps\tflat_max_ps\tflat_min_ps") bad = 1; next } \
  NF != 6 { bad = 1; next } $$5 == "untimed" { next } \
  $$5 !~ /^-?[0-9.]+$$/ || $$6 !~ /^-?[0-9.]+$$/ { bad = 1; next } \
  $$5 + 0 > $$3 + 0 || $$6 + 0 < $$4 + 0 { print FILENAME ": " $$1 " beyond its budget: " $$5 " / " $$6 " against " $$3 " / " $$4; beyond++ } \
  END { if (bad) print FILENAME ": unparsed"; exit (bad || beyond) ? 1 : 0 }' $(1)

.PHONY: flat flat-fails
flat: $(FLAT)/summary.txt $(FLAT)/budgets.csv
	cat $(FLAT)/summary.txt
	column -s, -t $(FLAT)/budgets.csv
	status=0; \
	if $(call flat_failing,$(FLAT)/summary.txt); then status=1; fi; \
	for corner in slow fast; do $(call flat_beyond,$(FLAT)/$${corner}_func/ports.tsv) || status=1; done; \
	if [ $$status != 0 ]; then echo "flat: FAIL"; exit 1; fi
	echo "flat: PASS"

# the flat run must stop on a top whose netlist lacks u_bank3, fail at a 400 ps clock, and fail on a port 0.1 ps
# before its minimum budget
flat-fails: $(FLAT_TOP_NETLIST) $(FLAT_BANK_SPEF_slow) $(FLAT_TOP_SPEF_slow)
	mkdir -p $(FLAT)/bad/missing_bank $(FLAT)/bad/fast_clock
	sed 's/ u_bank3 (/ u_bank9 (/' $(FLAT_TOP_NETLIST) > $(FLAT)/bad/missing_bank/l2f_top.v
	grep -q ' u_bank9 (' $(FLAT)/bad/missing_bank/l2f_top.v
	if $(call flat_session,slow,func,$(FLAT)/bad/missing_bank,$(FLAT)/bad/missing_bank/l2f_top.v); then \
	  echo "flat-fails: the flat run passed a top without u_bank3"; exit 1; fi
	grep 'Error' $(FLAT)/bad/missing_bank/session.log
	sed -E 's/-name clk -period [0-9.]+ /-name clk -period 400 /' $(FLAT_TOP_SDC_func) > $(FLAT)/bad/fast_clock/l2f_top.sdc
	grep -q 'period 400 ' $(FLAT)/bad/fast_clock/l2f_top.sdc
	$(call flat_session,slow,func,$(FLAT)/bad/fast_clock,$(FLAT_TOP_NETLIST),$(FLAT)/bad/fast_clock/l2f_top.sdc)
	if ! $(call flat_failing,$(FLAT)/bad/fast_clock/summary.txt); then \
	  echo "flat-fails: the flat run passed a 400 ps clock"; exit 1; fi
	grep 'failing endpoints' $(FLAT)/bad/fast_clock/summary.txt
	mkdir -p $(FLAT)/bad/early_port
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$6 = $$4 - 0.1 } { print }' $(FLAT)/fast_func/ports.tsv > $(FLAT)/bad/early_port/ports.tsv
	if $(call flat_beyond,$(FLAT)/bad/early_port/ports.tsv); then \
	  echo "flat-fails: the budget check passed a port 0.1 ps before its minimum"; exit 1; fi

# targets: each level's final layout, the flat run's port registers and the sign-off's static drop
SIGNOFF_BANK_REPORT ?= $(SIGNOFF_BANK_OUT)/report.json
SIGNOFF_TOP_REPORT ?= $(SIGNOFF_TOP_OUT)/report.json
TARGETS_BANK_DEF ?= $(BANK)/6_final.def
TARGETS_TOP_DEF ?= $(TOP)/6_final.def

# $(call check_targets,LEVEL,DEF,MACRO_LEFS,FLAT_DIR[,BANK_REPORT,TOP_REPORT])
check_targets = TARGETS_LEVEL=$(1) DEF_FILE=$(2) MACRO_LEFS="$(3)" PLATFORM_DIR=$(PLATFORM_DIR) \
  SYNTH_NETLIST=$(BANK_NETLIST) CONFIG=$(BANK_FLOORPLAN_CONFIG) FLAT_DIR=$(4) \
  SIGNOFF_BANK_REPORT=$(or $(5),$(SIGNOFF_BANK_REPORT)) SIGNOFF_TOP_REPORT=$(or $(6),$(SIGNOFF_TOP_REPORT)) \
  IR_TOP_OWN_REPORT=$(or $(7),$(IR_TOP)/ir_top.txt) \
  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_targets.tcl

# The flat run is brought up to date first. Where it can't be, its figures are not measured.
.PHONY: targets targets-fails
targets:
	mkdir -p $(TARGETS)
	status=0; flat=$(FLAT); \
	$(MAKE) --no-print-directory $(FLAT)/slow_func/summary.txt $(FLAT)/fast_func/summary.txt > $(TARGETS)/flat.log 2>&1 || \
	  { flat=$(TARGETS)/no_flat_run; echo "targets: the flat run failed, see $(TARGETS)/flat.log"; }; \
	$(call check_targets,l2f_bank,$(TARGETS_BANK_DEF),$(MACRO_LEFS),$$flat) > $(TARGETS)/l2f_bank.log 2>&1 || status=1; \
	$(call check_targets,l2f_top,$(TARGETS_TOP_DEF),$(TOP_BANK_LEF),$$flat) > $(TARGETS)/l2f_top.log 2>&1 || status=1; \
	grep -h -E '^(PASS|FAIL) |^check_targets|Error' $(TARGETS)/l2f_bank.log $(TARGETS)/l2f_top.log \
	  | tee $(TARGETS)/targets.txt; \
	exit $$status

# The checks must fail on a bank with a wire over a reserved M6 track (0.016 + 0.192 * 500 um), and at the top on a
# missing layout, on a flat run whose top clocks its port registers 40 ps late and on a bank that drops 0.7%.
COVERED_TRACK := NEW M6 32 ( 20000 96016 ) ( 30000 96016 )
BAD := $(TARGETS)/bad

targets-fails: $(TARGETS_BANK_DEF) $(FLAT)/slow_func/summary.txt $(FLAT)/fast_func/summary.txt
	mkdir -p $(BAD)/slow_func $(BAD)/fast_func
	awk '{ print } /^SPECIALNETS/ { special = 1 } special && !added && /\+ ROUTED/ { print "  $(COVERED_TRACK)"; added = 1 }' \
	  $(TARGETS_BANK_DEF) > $(BAD)/covered_track.def
	grep -q '$(COVERED_TRACK)' $(BAD)/covered_track.def
	if $(call check_targets,l2f_bank,$(BAD)/covered_track.def,$(MACRO_LEFS),$(FLAT)) > $(BAD)/l2f_bank.log 2>&1; then \
	  echo "targets-fails: the check passed a covered track"; exit 1; fi
	grep '^FAIL reserved_m6' $(BAD)/l2f_bank.log
	for corner in slow fast; do \
	  awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 == "top" { $$6 += 40 } { print }' $(FLAT)/$${corner}_func/port_clocks.tsv \
	    > $(BAD)/$${corner}_func/port_clocks.tsv; done
	echo '{"figures": {"ir_drop_pct": 0.7}}' > $(BAD)/l2f_bank.json
	echo '{"figures": {"ir_drop_pct": 2.0}}' > $(BAD)/l2f_top.json
	echo 'ir_top: PASS, worst static drop 14.00 mV (2.000% of 0.7 V) on VSS' > $(BAD)/ir_top.txt
	if $(call check_targets,l2f_top,$(BAD)/missing.def,,$(BAD),$(BAD)/l2f_bank.json,$(BAD)/l2f_top.json,$(BAD)/ir_top.txt) \
	  > $(BAD)/l2f_top.log 2>&1; then \
	  echo "targets-fails: the check passed the top's bad inputs"; exit 1; fi
	grep -E '^FAIL (slvt_share|port_clocks_fast|ir_split)' $(BAD)/l2f_top.log
