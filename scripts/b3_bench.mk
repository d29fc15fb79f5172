# B3's bench in the four-state simulator, and on B2's sources, where its new tests must fail

B3_BENCH_TESTS := staging_enabled staging_busy staging_core_reset

.PHONY: b3-bench-four-state b3-bench-on-b2

# The split-edge bench has two instances of the design and a top of its own, so it runs alone through
# simulator_run, which tools/tools.mk defines. It passes on a last line of BENCH PASS.
b3_split_files = grep -v '^tb/' tb/weevil_tb.f | sed 's|^rtl/|$(1)/|' > $(2)/files.f && \
  echo $(B3_SRC)/tb/weevil_split_tb.sv >> $(2)/files.f
b3_split_check = $(if $(value simulator_run),true,echo "tools/tools.mk defines no simulator_run"; false)
b3_split_last = grep -v -i -e warning -e '^\s*$$' $(1) | tail -1

# the triply patched bench in the four-state simulator, every run of A0's and the B1, B2 and B3 tests,
# each also from random start states, then the split-edge bench on B3's sources
B3_SIMULATOR ?= $(B3_BUILD)/simulator
b3-bench-four-state: $(B3_SRC)/patched.txt
	@$(b3_split_check)
	rm -rf $(B3_SIMULATOR)/split && mkdir -p $(B3_SIMULATOR)/split
	sed -e 's|^rtl/|$(B3_SRC)/rtl/|' -e 's|^tb/|$(B3_SRC)/tb/|' tb/weevil_tb.f > $(B3_SIMULATOR)/weevil_tb.f
	$(call b3_split_files,$(B3_SRC)/rtl,$(B3_SIMULATOR)/split)
	@status=0; \
	BENCH_FILES=$(B3_SIMULATOR)/weevil_tb.f BENCH_EXTRA="$(B1_BENCH_TESTS) $(B2_BENCH_TESTS) $(B3_BENCH_TESTS)" \
	  $(SIMULATOR_BENCH) $(B3_SIMULATOR) || status=1; \
	log=$(B3_SIMULATOR)/split/split.log; \
	$(call simulator_run,$(B3_SIMULATOR)/split/files.f,weevil_split_tb,$$log); code=$$?; \
	grep -e '^check' -e '^ERROR' -e '^split edge' $$log | cut -c1-160; \
	last=$$($(call b3_split_last,$$log)); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  echo "split edge: pass on B3's sources"; \
	else \
	  echo "split edge: fails on B3's sources (exit $$code, last line: $$last), see $$log"; status=1; \
	fi; \
	exit $$status

# B3's new tests on B2's RTL in the two-state simulator that the sign-off uses, and the split-edge
# bench on B2's RTL. Each must end in BENCH FAIL with the error that B2's behaviour gives: the data
# of a refused last part read back from part 1, and HREADYOUT stuck low after the core reset. A run
# that crashes, passes or fails otherwise fails the target.
B3_ON_B2 := $(B3_BUILD)/bench_on_b2

b3-bench-on-b2: $(B2_SRC)/patched.txt $(B3_SRC)/patched.txt
	@$(b3_split_check)
	rm -rf $(B3_ON_B2) && mkdir -p $(B3_ON_B2)/split
	sed -e 's|^rtl/|$(B2_SRC)/rtl/|' -e 's|^tb/|$(B3_SRC)/tb/|' tb/weevil_tb.f > $(B3_ON_B2)/files.f
	$(call b3_split_files,$(B2_SRC)/rtl,$(B3_ON_B2)/split)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module weevil_tb -Mdir $(B3_ON_B2)/obj \
	  -f $(B3_ON_B2)/files.f > $(B3_ON_B2)/build.log 2>&1 || (tail -20 $(B3_ON_B2)/build.log; false)
	@status=0; \
	for test in $(B3_BENCH_TESTS); do \
	  log=$(B3_ON_B2)/$$test.log; \
	  timeout 300 $(B3_ON_B2)/obj/Vweevil_tb +test=$$test +seed=1 +period_ns=0.952 > $$log 2>&1; code=$$?; \
	  first=$$(grep -m1 '^ERROR' $$log); \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "$$test: PASSES on B2, expected to fail"; status=1; \
	  elif ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$test: no verdict on B2 (exit $$code), see $$log"; status=1; \
	  else \
	    case $$test in \
	      staging_enabled) refusal='enabled code';; \
	      staging_busy) refusal='busy code';; \
	      *) refusal='core reset';; \
	    esac; \
	    expect="$$refusal: pattern word [0-9]* part 1 reads 0x[0-9a-f]*, the data of the last-part write refused with ERROR"; \
	    reason=$$(grep -m1 -e "$$expect" $$log); \
	    if [ -n "$$reason" ]; then \
	      echo "$$test: fails on B2, $$(grep -c '^ERROR' $$log) errors, first: $${first#ERROR at }"; \
	      [ "$$reason" = "$$first" ] || echo "  and: $${reason#ERROR at }"; \
	    else \
	      echo "$$test: fails on B2 without '$$expect', first error: $$first"; status=1; \
	    fi; \
	  fi; \
	done; \
	log=$(B3_ON_B2)/split/split.log; \
	$(call simulator_run,$(B3_ON_B2)/split/files.f,weevil_split_tb,$$log); code=$$?; \
	last=$$($(call b3_split_last,$$log)); \
	stuck=$$(grep -c '^ERROR.*HREADYOUT held low' $$log); \
	if [ "$$last" = "BENCH PASS" ]; then \
	  echo "split edge: PASSES on B2, expected to fail"; status=1; \
	elif [ "$$last" != "BENCH FAIL" ]; then \
	  echo "split edge: no verdict on B2 (exit $$code, last line: $$last), see $$log"; status=1; \
	elif [ $$stuck -eq 0 ]; then \
	  echo "split edge: fails on B2 with no case stuck, first error: $$(grep -m1 '^ERROR' $$log)"; status=1; \
	else \
	  echo "split edge: fails on B2, $$stuck cases stuck, first: $$(grep -m1 'HREADYOUT held low' $$log | sed 's/^ERROR at //')"; \
	fi; \
	[ $$status -eq 0 ] && echo "b3-bench-on-b2: every new test and the split-edge bench fail on B2's sources"; \
	exit $$status
