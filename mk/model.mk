# Murphi models of the link, the overlap pipeline and the register-port
# crossing, run outside CI

MODEL_DIR ?= build/model
MODEL_NAMES := mce_link mce_pipe mce_regport
MODEL_FAILS := regport_release_41
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_RUMUR = rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<
MODEL_CC = cc -O2 -mcx16 -o $@ $< -lpthread

.PHONY: model model-faults model-rumur

model-rumur:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }

# Fault runs search on one thread, so that each reports the same
# counterexample every time.
$(MODEL_DIR)/faults/%.c: MODEL_THREADS := 1
$(MODEL_DIR)/faults/%.c: $(MODEL_DIR)/faults/%.m | model-rumur
	$(MODEL_RUMUR)

$(MODEL_DIR)/%.c: murphi/%.m | model-rumur
	@mkdir -p $(@D)
	$(MODEL_RUMUR)

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC)

# Each model must finish inside the limit with no error. The verifier exits 0
# only when it found none, and a time-out is a failure. Each run in
# MODEL_FAILS must end on its own error, named in fault_error_<name>.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.bin) $(MODEL_FAILS:%=$(MODEL_DIR)/faults/%.bin)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name.bin > $$log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | tail -1 | sed 's/^[[:space:]]*//; s/\.$$//'); \
	  if [ $$rc -eq 124 ]; then \
	    echo "model $$name: FAIL, cut off after $(MODEL_SECONDS) s"; status=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL (exit $$rc), see $$log"; \
	    grep -E 'failed|violated|deadlock|error' $$log | grep -v 'error(s) found' | head -5; status=1; \
	  elif [ -z "$$summary" ]; then \
	    echo "model $$name: FAIL, no state count in $$log"; status=1; \
	  else \
	    echo "model $$name: pass, $$summary ($$seconds s wall)"; \
	  fi; \
	done; \
	$(foreach name,$(MODEL_FAILS), \
	  log=$(MODEL_DIR)/faults/$(name).log; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/faults/$(name).bin > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q ': $(fault_error_$(name))$$' $$log; then \
	    echo "model $(name): fails as it must, $(fault_error_$(name))"; \
	  elif [ $$rc -eq 124 ]; then \
	    echo "model $(name): FAIL, cut off after $(MODEL_SECONDS) s"; status=1; \
	  else \
	    echo "model $(name): FAIL (exit $$rc), \"$(fault_error_$(name))\" not found in $$log"; status=1; \
	  fi;) \
	exit $$status

# Design faults that the models must catch. Each one is a sed edit of a model
# that undoes one rule of the specification, and the run must end in an error.
# The name says which model it edits.
MODEL_FAULTS := link_fetch_drain link_tlb_drain link_store_drain link_irq_first \
	link_reach_len2 link_zero_length link_fault_on_arrival link_free_slot \
	link_irq_over_fault \
	pipe_no_base pipe_one_history pipe_no_h1_preload pipe_one_line_shift \
	pipe_readback_early pipe_readback_stale pipe_readback_own_line pipe_no_queue_read \
	pipe_short_queue pipe_pattern_phase \
	regport_release_41

# status before every fetch has returned
fault_edit_link_fetch_drain := /slot\[t\]\.state = SLOT_FREE endforall/d
# status before every TLB request is answered
fault_edit_link_tlb_drain := s/store_count = 0 & tlb_count = 0 & !fr_valid/store_count = 0 \& !fr_valid/
# status before the store port has taken the last store
fault_edit_link_store_drain := s/seq = SEQ_FINISH & store_count = 0 & /seq = SEQ_FINISH \& /
# interrupt checked ahead of completion
fault_edit_link_irq_first := s/^  if reg.len1 = 0 then$$/  if reg.len1 = 0 \& !irq_stop() then/
# operand 2 translated out to len2 instead of min(len1, len2)
fault_edit_link_reach_len2 := s/^  return min(c.len1, c.len2);$$/  return c.len2;/
# the current page of an operand with no length left is still translated
fault_edit_link_zero_length := s/^  if span = 0 then return false; endif;$$/  if span = 0 then return p = page_of(first); endif;/
# a fault stops the move when the answer arrives
fault_edit_link_fault_on_arrival := s/^  if seq = SEQ_TRANSLATE then$$/  if seq = SEQ_TRANSLATE | fault then/
# a stop frees slots whose fetch is still out
fault_edit_link_free_slot := s/^      slot\[t\]\.state := SLOT_DROP;$$/      slot[t].state := SLOT_FREE;/
# interrupt taken before the page of the next byte is answered
fault_edit_link_irq_over_fault := s/(xlat\[1\]\[page_of(reg.addr1)\] = XLAT_MAPPED & !fault_next(2))/!fault_next(2)/
# merge of the first line without the original bytes below D
fault_edit_pipe_no_base := s/^        merged\[p\] := base\[p\];$$/        merged[p] := out[p];/
# one merged-line register instead of two
fault_edit_pipe_one_history := s/^        h2 := h1;$$/        h2 := merged;/
# H1 not preloaded with the line below the first destination line
fault_edit_pipe_no_h1_preload := /add_read(first_line - 1, TGT_H1, true);/d
# d of exactly one line run through the two-register loop
fault_edit_pipe_one_line_shift := s/if distance = LINE_BYTES then/if false then/g
# read-back one cycle early
fault_edit_pipe_readback_early := s/^  READBACK_CYCLES : 5;$$/  READBACK_CYCLES : 4;/
# read-back two cycles early
fault_edit_pipe_readback_stale := s/^  READBACK_CYCLES : 5;$$/  READBACK_CYCLES : 3;/
# read-back timed only against the step that wrote its line
fault_edit_pipe_readback_own_line := s/^           & forall j : beat_t do age\[j\] = 0 | age\[j\] >= READBACK_CYCLES endforall;$$/           ;/
# a read of a line in the return queue or return register goes to the macro
fault_edit_pipe_no_queue_read := s/^  return in_macro\[x\] | in_queue(x) | (return_valid & return_line = x);$$/  return in_macro[x];/
# a one-line return queue with reads that never hold back
fault_edit_pipe_short_queue := s/^  QUEUE_LINES : 4;$$/  QUEUE_LINES : 1;/;s/^    next_ready := queue_count < 3;$$/    next_ready := true;/
# pattern phase from the step number, ignoring the destination offset
fault_edit_pipe_pattern_phase := s/modulo((first_line + j) \* LINE_BYTES - destination, distance)/modulo(j * LINE_BYTES, distance)/

# release 4.1's clk side, whose handshake flops the core reset clears
fault_edit_regport_release_41 := s/^  RELEASE     : 42;$$/  RELEASE     : 41;/
fault_error_regport_release_41 := acknowledged access performed again

$(MODEL_DIR)/faults/link_%.m: murphi/mce_link.m mk/model.mk
	@mkdir -p $(@D)
	sed '$(fault_edit_link_$*)' $< > $@
	@if cmp -s $< $@; then echo "model fault link_$*: the edit did not apply" >&2; rm -f $@; exit 1; fi

$(MODEL_DIR)/faults/pipe_%.m: murphi/mce_pipe.m mk/model.mk
	@mkdir -p $(@D)
	sed '$(fault_edit_pipe_$*)' $< > $@
	@if cmp -s $< $@; then echo "model fault pipe_$*: the edit did not apply" >&2; rm -f $@; exit 1; fi

$(MODEL_DIR)/faults/regport_%.m: murphi/mce_regport.m mk/model.mk
	@mkdir -p $(@D)
	sed '$(fault_edit_regport_$*)' $< > $@
	@if cmp -s $< $@; then echo "model fault regport_$*: the edit did not apply" >&2; rm -f $@; exit 1; fi

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) \
	$(MODEL_FAULTS:%=$(MODEL_DIR)/faults/%.m) $(MODEL_FAULTS:%=$(MODEL_DIR)/faults/%.c)

model-faults: $(MODEL_FAULTS:%=$(MODEL_DIR)/faults/%.bin)
	@status=0; \
	for name in $(MODEL_FAULTS); do \
	  log=$(MODEL_DIR)/faults/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/faults/$$name.bin > $$log 2>&1; rc=$$?; \
	  first=$$(awk 'found && NF { sub(/^[ \t]+/, ""); print; exit } /error trace for the error/ { found = 1 }' $$log); \
	  if [ $$rc -eq 1 ] && grep -q 'error(s) found' $$log && [ -n "$$first" ]; then \
	    echo "fault $$name: caught, $$first"; \
	  elif [ $$rc -eq 124 ]; then \
	    echo "fault $$name: NOT CAUGHT, cut off after $(MODEL_SECONDS) s"; status=1; \
	  else \
	    echo "fault $$name: NOT CAUGHT (exit $$rc), see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
