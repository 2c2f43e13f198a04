UNIT := $(BUILD)/unit

# ---- line generator: lines, masks and one line per cycle across rows and planes
LINE_GEN_RATE := $(UNIT)/line_gen_rate
LINE_GEN_RATE_FILES := rtl/l2f_clock_gate.v rtl/l2f_fill_pattern.v rtl/l2f_line_gen.v tb/ICGx1_ASAP7_75t_L.v \
  tests/cases/line_gen_rate.sv

.PHONY: line-gen-rate line-gen-rate-fails
line-gen-rate:
	rm -rf $(LINE_GEN_RATE)
	mkdir -p $(LINE_GEN_RATE)
	printf '%s\n' $(LINE_GEN_RATE_FILES) > $(LINE_GEN_RATE)/files.f
	status=0; \
	$(call run_simulation,$(LINE_GEN_RATE)/files.f,line_gen_rate,1) > $(LINE_GEN_RATE)/sim.log 2>&1 || status=$$?; \
	grep '^line_gen_rate: ' $(LINE_GEN_RATE)/sim.log || tail -n 5 $(LINE_GEN_RATE)/sim.log; \
	test $$status -eq 0 && grep -q '^line_gen_rate: PASS$$' $(LINE_GEN_RATE)/sim.log

# the reference drops the sixth line of the first case, so the bench must fail on that line; and with line_space
# withheld from the generator in every fifth cycle, which the bench still counts, a case under random line_space
# must fail on its gaps alone
LINE_GEN_RATE_BAD := $(UNIT)/line_gen_rate_fails
line-gen-rate-fails:
	rm -rf $(LINE_GEN_RATE_BAD)
	mkdir -p $(LINE_GEN_RATE_BAD)
	printf '%s\n' +define+LINE_GEN_RATE_DROP $(LINE_GEN_RATE_FILES) > $(LINE_GEN_RATE_BAD)/files.f
	if $(call run_simulation,$(LINE_GEN_RATE_BAD)/files.f,line_gen_rate,1) > $(LINE_GEN_RATE_BAD)/sim.log 2>&1; then \
	  echo "line-gen-rate-fails: the bench passed with a line missing from its reference"; exit 1; fi
	grep '^line_gen_rate: one_line_rows line 5 address 0x005 .*expected address 0x006 ' $(LINE_GEN_RATE_BAD)/sim.log
	grep -q '^line_gen_rate: FAIL$$' $(LINE_GEN_RATE_BAD)/sim.log
	printf '%s\n' +define+LINE_GEN_RATE_HIDE_SPACE $(LINE_GEN_RATE_FILES) > $(LINE_GEN_RATE_BAD)/hide_space.f
	if $(call run_simulation,$(LINE_GEN_RATE_BAD)/hide_space.f,line_gen_rate,1) > $(LINE_GEN_RATE_BAD)/hide_space.log \
	  2>&1; then echo "line-gen-rate-fails: the bench passed with line_space withheld from the generator"; exit 1; fi
	grep -E '^line_gen_rate: ragged_rows_random lines 19 gaps [1-9][0-9]* errors 0$$' $(LINE_GEN_RATE_BAD)/hide_space.log
	grep -q '^line_gen_rate: FAIL$$' $(LINE_GEN_RATE_BAD)/hide_space.log
	echo "line-gen-rate-fails: the bench failed as expected"
