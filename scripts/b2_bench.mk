# B2's bench in the four-state simulator, and on B1's sources, where its new runs must fail

B2_BENCH_TESTS := skips_sample skips_write skips_saturate identity

.PHONY: b2-bench-four-state b2-bench-on-b1

# the doubly patched bench in the four-state simulator, every run of A0's, the B1 reset tests and the
# B2 tests, each also from random start states
B2_SIMULATOR ?= $(B2_BUILD)/simulator
b2-bench-four-state: $(B2_SRC)/patched.txt
	mkdir -p $(B2_SIMULATOR)
	sed -e 's|^rtl/|$(B2_SRC)/rtl/|' -e 's|^tb/|$(B2_SRC)/tb/|' tb/weevil_tb.f > $(B2_SIMULATOR)/weevil_tb.f
	BENCH_FILES=$(B2_SIMULATOR)/weevil_tb.f BENCH_EXTRA="$(B1_BENCH_TESTS) $(B2_BENCH_TESTS)" \
	  $(SIMULATOR_BENCH) $(B2_SIMULATOR)

# B2's bench and monitors on B1's RTL, in the two-state simulator that the sign-off uses. Each new
# run must end in BENCH FAIL with the error that B1's behaviour gives, and the checker bound into
# u_xcore must report a write that lost the skips of its cycle. A run that crashes, passes or fails
# otherwise fails the target.
B2_ON_B1 := $(B2_BUILD)/bench_on_b1

b2-bench-on-b1: $(B1_SRC)/patched.txt $(B2_SRC)/patched.txt
	rm -rf $(B2_ON_B1) && mkdir -p $(B2_ON_B1)
	sed -e 's|^rtl/|$(B1_SRC)/rtl/|' -e 's|^tb/|$(B2_SRC)/tb/|' tb/weevil_tb.f > $(B2_ON_B1)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module weevil_tb -Mdir $(B2_ON_B1)/obj \
	  -f $(B2_ON_B1)/files.f > $(B2_ON_B1)/build.log 2>&1 || (tail -20 $(B2_ON_B1)/build.log; false)
	@status=0; \
	for test in $(B2_BENCH_TESTS); do \
	  log=$(B2_ON_B1)/$$test.log; \
	  timeout 300 $(B2_ON_B1)/obj/Vweevil_tb +test=$$test +seed=1 +period_ns=0.952 > $$log 2>&1; code=$$?; \
	  first=$$(grep -m1 '^ERROR' $$log); \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "$$test: PASSES on B1, expected to fail"; status=1; \
	  elif ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$test: no verdict on B1 (exit $$code), see $$log"; status=1; \
	  else \
	    case $$test in \
	      skips_sample) expect='add up to';; \
	      skips_write) expect='u_skips_checker.*after a write';; \
	      skips_saturate) expect='SKIPS reads 0x[0-9a-f]* after a read';; \
	      *) expect='ID reads 0x574500';; \
	    esac; \
	    reason=$$(grep -m1 -e "$$expect" $$log); \
	    if [ -n "$$reason" ]; then \
	      echo "$$test: fails on B1, $$(grep -c '^ERROR' $$log) errors, first: $${first#ERROR at }"; \
	      [ "$$reason" = "$$first" ] || echo "  and: $${reason#ERROR at }"; \
	    else \
	      echo "$$test: fails on B1 without '$$expect', first error: $$first"; status=1; \
	    fi; \
	  fi; \
	done; \
	checker=$$(grep -h -m1 'u_skips_checker.*after a write' $(B2_ON_B1)/*.log | head -1); \
	if [ -n "$$checker" ]; then \
	  echo "checker in u_xcore: fails on B1: $${checker#ERROR at }"; \
	else \
	  echo "checker in u_xcore: reported no write that lost its cycle's skips on B1"; status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "b2-bench-on-b1: every new run and the checker fail on B1's sources"; \
	exit $$status
