MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_BROKEN_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-broken model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is missing (Debian package rumur)"; exit 1; }
	@command -v gcc > /dev/null || { echo "model: gcc is missing"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout is missing"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/broken

# $(call model_build,FILE,THREADS): FILE.m to the verifier FILE
define model_build
	rumur --threads $(2) --output $(1).c $(1).m
	gcc $(MODEL_CFLAGS) -o $(1) $(1).c -lpthread
endef

# $(call model_pass,FILE): the verifier must finish in time and find no error
define model_pass
	$(call model_build,$(1),$(MODEL_THREADS))
	@if timeout $(MODEL_TIMEOUT) $(abspath $(1)) > $(1).log 2>&1; then :; else \
	  status=$$?; tail -n 60 $(1).log; echo "model: $(notdir $(1)) failed with status $$status"; exit 1; fi
	@grep -q '^	No error found\.$$' $(1).log || { echo "model: $(notdir $(1)) gave no result"; exit 1; }
	@echo "model: $(notdir $(1)) passed,$$(grep -A2 '^State Space Explored:' $(1).log | tail -n 1)"
endef

# $(call model_fail,NAME,BASE,SED SCRIPT,MESSAGE): a changed copy of BASE must fail with MESSAGE.
# With MODEL_BROKEN_THREADS=1 the search is breadth first, so each trace is a shortest one and repeats from run to
# run, at about five times the run time.
define model_fail
	sed -e '$(3)' $(2) > $(MODEL_BUILD)/broken/$(1).m
	@if cmp -s $(2) $(MODEL_BUILD)/broken/$(1).m; then echo "model: $(1) did not change the model"; exit 1; fi
	$(call model_build,$(MODEL_BUILD)/broken/$(1),$(MODEL_BROKEN_THREADS))
	@if timeout $(MODEL_TIMEOUT) $(abspath $(MODEL_BUILD)/broken/$(1)) > $(MODEL_BUILD)/broken/$(1).log 2>&1; then \
	  echo "model: $(1) found no error"; exit 1; fi
	@grep -q -F '$(strip $(4))' $(MODEL_BUILD)/broken/$(1).log || { \
	  tail -n 60 $(MODEL_BUILD)/broken/$(1).log; echo "model: $(1) failed for another reason"; exit 1; }
	@echo "model: $(1) failed as expected after $$(grep -c '^Rule ' $(MODEL_BUILD)/broken/$(1).log) steps: $(strip $(4))"
endef

# rumur's liveness proof is far slower than the search, so the liveness property runs on a smaller command budget
model: model-tools
	sed -e '/^liveness/,$$d' model/fence.m > $(MODEL_BUILD)/fence.m
	$(call model_pass,$(MODEL_BUILD)/fence)
	sed -e 's/^  BUDGET: 3;$$/  BUDGET: 2;/' model/fence.m > $(MODEL_BUILD)/fence_live.m
	@grep -q '^  BUDGET: 2;$$' $(MODEL_BUILD)/fence_live.m || { echo "model: fence budget not found"; exit 1; }
	$(call model_pass,$(MODEL_BUILD)/fence_live)
	cp model/bank_rmw.m $(MODEL_BUILD)/bank_rmw.m
	$(call model_pass,$(MODEL_BUILD)/bank_rmw)

# edits used by more than one broken copy
MODEL_ONE_ACK = s/count_before\[s\] + taken\[s\] - acked\[s\];/count_before[s] + taken[s] - (acked[s] > 0 ? 1 : 0);/
MODEL_NO_COUNT_CHECK = /^invariant "outstanding count/,+1d
MODEL_NO_MOVE_CHECK = /^invariant "some step can move/,+1d
MODEL_FAR_ACK_LOST = /^ *-- acknowledgement lanes$$/,/^ *end;$$/s/^\( *if bank\[b\].ack.valid\) then$$/\1 \& b = 0 then/
MODEL_PORT_WAIT = a finished fence waits at most one turn of the other sources

model-broken: model
	$(call model_fail,fence_no_count,$(MODEL_BUILD)/fence.m, \
	  /^ *& count_before\[s\] = 0;$$/s/&.*;/;/, \
	  fence completes before a line of an earlier fill is written)
	$(call model_fail,fence_no_expansion,$(MODEL_BUILD)/fence.m, \
	  /^ *& !(busy_before & stream_before = s)$$/d, \
	  fence completes before a line of an earlier fill is written)
	$(call model_fail,fence_one_ack,$(MODEL_BUILD)/fence.m, \
	  $(MODEL_ONE_ACK), \
	  outstanding count equals lines in flight)
	$(call model_fail,fence_one_ack_stuck,$(MODEL_BUILD)/fence.m, \
	  $(MODEL_ONE_ACK);$(MODEL_NO_COUNT_CHECK), \
	  some step can move while work is pending)
	$(call model_fail,fence_far_ack_lost,$(MODEL_BUILD)/fence_live.m, \
	  $(MODEL_FAR_ACK_LOST);$(MODEL_NO_COUNT_CHECK);$(MODEL_NO_MOVE_CHECK), \
	  every fence completes)
	$(call model_fail,fence_pending_late,$(MODEL_BUILD)/fence.m, \
	  s/status := head.pending |/status := pending[winner] |/, \
	  fence status differs from the reference)
	$(call model_fail,fence_stopped_kept,$(MODEL_BUILD)/fence.m, \
	  /^ *stop_clear\[winner\] := true;$$/d, \
	  fence status differs from the reference)
	$(call model_fail,fence_disabled_ignored,$(MODEL_BUILD)/fence.m, \
	  s/status := head.pending | head.disabled |/status := head.pending |/, \
	  fence status differs from the reference)
	$(call model_fail,fence_dropped,$(MODEL_BUILD)/fence.m, \
	  s/^\( *elsif command = fence\) then$$/\1 \& enable[source] then/, \
	  every accepted fence is queued)
	$(call model_fail,fence_port_wait,$(MODEL_BUILD)/fence.m, \
	  $$a invariant "$(MODEL_PORT_WAIT)" forall src: source_t do waited[src] <= STREAMS end;, \
	  $(MODEL_PORT_WAIT))
	$(call model_fail,bank_no_busy,$(MODEL_BUILD)/bank_rmw.m, \
	  s/busy\[tag.bank\] := partial(tag);/busy[tag.bank] := false;/, \
	  grant to a busy bank)
	$(call model_fail,bank_no_age,$(MODEL_BUILD)/bank_rmw.m, \
	  s/return fill.valid & fill.age = AGE;/return false;/, \
	  fill line waits past its bound)
	$(call model_fail,bank_one_cycle_priority,$(MODEL_BUILD)/bank_rmw.m, \
	  s/if fill.age < AGE then$$/if true then/;s/fill.age := fill.age + 1;$$/fill.age := (fill.age + 1) % (AGE + 1);/, \
	  fill line waits past its bound)
	$(call model_fail,bank_no_block,$(MODEL_BUILD)/bank_rmw.m, \
	  /^ *& tag.bank != fill.bank$$/d, \
	  two grants to one bank)
	$(call model_fail,bank_bus_shared,$(MODEL_BUILD)/bank_rmw.m, \
	  s/^\( *\)& tag.op != write;$$/\1;/, \
	  two line writes on the write bus)
	$(call model_fail,bank_valid_any_byte,$(MODEL_BUILD)/bank_rmw.m, \
	  s/bank\[b\].valid\[s\] | (coverage(mask, s) = whole);/bank[b].valid[s] | (coverage(mask, s) != untouched);/, \
	  idle bank matches the reference)
	$(call model_fail,bank_merge_by_sector,$(MODEL_BUILD)/bank_rmw.m, \
	  s/if coverage(bank\[b\].input.mask, s) != untouched then/if coverage(bank[b].input.mask, s) = whole then/, \
	  idle bank matches the reference)
	$(call model_fail,bank_sector_select,$(MODEL_BUILD)/bank_rmw.m, \
	  s/bank\[b\].rdata\[sector\] := bank\[b\].memory\[sector\];/bank[b].rdata[sector] := bank[b].memory[1 - sector];/, \
	  read returns data that differs from the reference)

# revision B's fence model, a patched copy of fence.m
BUILD ?= build
MODEL_B_BUILD = $(BUILD)/model_b
MODEL_B_PATCH := eco/murphi_fence_round_robin.patch
MODEL_B_FIXED_ORDER = /^ *turn := (winner + 1) % (STREAMS + 1);$$/d

.PHONY: model-b model-b-fails

model-b model-b-fails: MODEL_BUILD = $(MODEL_B_BUILD)

model-b: model-tools
	mkdir -p $(MODEL_B_BUILD)/model $(MODEL_B_BUILD)/broken
	cp model/fence.m $(MODEL_B_BUILD)/model/fence.m
	patch --directory=$(MODEL_B_BUILD) --strip=1 --fuzz=0 --batch --no-backup-if-mismatch --quiet < $(MODEL_B_PATCH)
	sed -e '/^liveness/,$$d' $(MODEL_B_BUILD)/model/fence.m > $(MODEL_B_BUILD)/fence_b.m
	$(call model_pass,$(MODEL_B_BUILD)/fence_b)
	sed -e 's/^  BUDGET: 3;$$/  BUDGET: 2;/' $(MODEL_B_BUILD)/model/fence.m > $(MODEL_B_BUILD)/fence_b_live.m
	@grep -q '^  BUDGET: 2;$$' $(MODEL_B_BUILD)/fence_b_live.m || { echo "model: fence budget not found"; exit 1; }
	$(call model_pass,$(MODEL_B_BUILD)/fence_b_live)

# the released order is the rotation with the turn held at stream 0, and must break the bound on the wait
model-b-fails: model-b
	$(call model_fail,fence_b_fixed_order,$(MODEL_B_BUILD)/fence_b.m, \
	  $(MODEL_B_FIXED_ORDER), \
	  $(MODEL_PORT_WAIT))

# The fence models at more streams than the two of model and model-b, each a target of its own so that make -j runs
# them side by side, with a longer limit (outside CI). $(call model_sized_write,SOURCE,OUT,STREAMS,BUDGET,LIVENESS)
# writes OUT.m from SOURCE with STREAMS streams, BUDGET commands per stream and the liveness property only if
# LIVENESS is not empty; model_sized also checks it as model_pass does.
MODEL_SIZED_TIMEOUT := 5400
define model_sized_write
	sed -e 's/^  STREAMS: 2;$$/  STREAMS: $(3);/' -e 's/^  BUDGET: 3;$$/  BUDGET: $(4);/' \
	  $(if $(5),,-e '/^liveness/,$$d') $(1) > $(2).m
	@grep -q '^  STREAMS: $(3);$$' $(2).m && grep -q '^  BUDGET: $(4);$$' $(2).m || { \
	  echo "model: $(notdir $(2)) does not have $(3) streams and $(4) commands per stream"; exit 1; }
	@test "$$(grep -c '^liveness' $(2).m)" -eq $(if $(5),1,0) || { \
	  echo "model: $(notdir $(2)) has the wrong liveness property"; exit 1; }
endef

define model_sized
	$(call model_sized_write,$(1),$(2),$(3),$(4),$(5))
	$(call model_pass,$(2))
endef

# model-streams runs three streams with 2 commands per stream; model-b-s3-b3 (3 commands per stream) is left out
# of it, since it takes about as long as the limit
MODEL_SIZED := model-s3 model-b-s3 model-b-s3-live
.PHONY: model-streams $(MODEL_SIZED) model-b-s3-b3
model-streams: $(MODEL_SIZED)
$(MODEL_SIZED) model-b-s3-b3: MODEL_TIMEOUT = $(MODEL_SIZED_TIMEOUT)

model-s3: model-tools
	$(call model_sized,model/fence.m,$(MODEL_BUILD)/fence_s3,3,2,)
model-b-s3: model-b
	$(call model_sized,$(MODEL_B_BUILD)/model/fence.m,$(MODEL_B_BUILD)/fence_b_s3,3,2,)
model-b-s3-live: model-b
	$(call model_sized,$(MODEL_B_BUILD)/model/fence.m,$(MODEL_B_BUILD)/fence_b_s3_live,3,2,liveness)
model-b-s3-b3: model-b
	$(call model_sized,$(MODEL_B_BUILD)/model/fence.m,$(MODEL_B_BUILD)/fence_b_s3_b3,3,3,)

# Revision B's model with three streams must fail with revision A's order, and writing a copy must fail on a model
# whose sizes are not the committed ones
.PHONY: model-streams-fails model-sized-write
model-streams-fails: MODEL_BUILD = $(MODEL_B_BUILD)
model-streams-fails: model-b
	$(call model_sized_write,$(MODEL_B_BUILD)/model/fence.m,$(MODEL_B_BUILD)/fence_b_s3,3,2,)
	$(call model_fail,fence_b_s3_fixed_order,$(MODEL_B_BUILD)/fence_b_s3.m,$(MODEL_B_FIXED_ORDER),$(MODEL_PORT_WAIT))
	sed -e 's/^  STREAMS: 2;$$/  STREAMS: 5;/' $(MODEL_B_BUILD)/model/fence.m > $(MODEL_B_BUILD)/broken/fence_b_five.m
	if $(MAKE) --no-print-directory model-sized-write SIZED_SOURCE=$(MODEL_B_BUILD)/broken/fence_b_five.m \
	  SIZED_OUT=$(MODEL_B_BUILD)/broken/fence_b_five_s3; then \
	  echo "model: a copy was written from a model with five streams without an error"; exit 1; fi
	@echo "model: the copy of a model with five streams failed, as expected"
model-sized-write:
	$(call model_sized_write,$(SIZED_SOURCE),$(SIZED_OUT),3,2,)
