# Testbench: Verilator build of tlb_unit_tb and one simulation per run

BENCH_DIR := build/bench
BENCH_A1_DIR := build/bench_a1
BENCH_THREADS ?= 4
BENCH_RUNS := +test=workload +test=merge +test=config +test=shootdown +test=credits +test=reset +test=drain \
              +test=random,+seed=1 +test=random,+seed=2 +test=revision +test=walk_start \
              +test=fill_pairs
BENCH_MODELS := $(sort $(wildcard tb/macros/*.v)) $(sort $(wildcard tb/cells/*.v)) tb/tb_types.sv tb/tlb_unit_tb.sv \
                tb/lookup_probe.sv
BENCH_SOURCES := rtl/tlb_pkg.sv $(filter-out rtl/tlb_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(BENCH_MODELS)
BENCH_A1_SOURCES := $(A1_DIR)/rtl/tlb_pkg.sv $(filter-out $(A1_DIR)/rtl/tlb_pkg.sv,$(A1_RTL_FILES)) $(BENCH_MODELS)

# bench_build(folder, sources)
define bench_build
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-USERFATAL \
	  --top-module tlb_unit_tb -j $(BENCH_THREADS) --threads 1 \
	  -Mdir $(1)/obj -o ../Vtlb_unit_tb $(2)
endef

# Every run must end in BENCH PASS; the others still run so that all failures show.
# bench_run(folder, plusargs added to every run)
define bench_run
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run $(2) | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr '=' '-' | tr ',' '_'); \
	  log=$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(1)/Vtlb_unit_tb $$args +lookup_probe +period_ns=1 > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf '%-42s pass  %6.1f s\n' "$$args" $$seconds; \
	  else \
	    printf '%-42s FAIL  %6.1f s  (%s)\n' "$$args" $$seconds $$log; failed=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	exit $$failed
endef

$(BENCH_DIR)/Vtlb_unit_tb: $(BENCH_SOURCES) tb/bench.mk
	$(call bench_build,$(BENCH_DIR),$(BENCH_SOURCES))

$(BENCH_A1_DIR)/Vtlb_unit_tb: $(BENCH_A1_SOURCES) tb/bench.mk
	$(call bench_build,$(BENCH_A1_DIR),$(BENCH_A1_SOURCES))

.PHONY: bench bench-build bench-a1 bench-a1-build bench-a1-rejects
bench-build: $(BENCH_DIR)/Vtlb_unit_tb
bench-a1-build: $(BENCH_A1_DIR)/Vtlb_unit_tb

bench: $(BENCH_DIR)/Vtlb_unit_tb
	$(call bench_run,$(BENCH_DIR),)

bench-a1: $(BENCH_A1_DIR)/Vtlb_unit_tb
	$(call bench_run,$(BENCH_A1_DIR),+revision=a1)

# The A1 cases must fail on the A0 RTL: misses on marked pages are retried
# there, and register 0x02 reads as zero.
bench-a1-rejects: $(BENCH_DIR)/Vtlb_unit_tb
	mkdir -p $(BENCH_A1_DIR)
	$(BENCH_DIR)/Vtlb_unit_tb +test=revision +revision=a1 +period_ns=1 > $(BENCH_A1_DIR)/rejects.log 2>&1 || true
	grep -E '^(revision|BENCH)' $(BENCH_A1_DIR)/rejects.log
	grep -q '^BENCH FAIL$$' $(BENCH_A1_DIR)/rejects.log
	grep -q 'translate vmid .* with retry cause 0, expected translated' $(BENCH_A1_DIR)/rejects.log
	grep -q 'config read 02 .* with config data 000000000000, expected config data 000000000001' $(BENCH_A1_DIR)/rejects.log
	grep -q 'reported by 0 of the two reads' $(BENCH_A1_DIR)/rejects.log

# Eleven faults in a copy of the A1 RTL, each selected by a plusarg of one
# build, must each make the revision run fail.
A1_FAULTS_DIR := build/a1_faults
A1_FAULTS := fault_allocate_past_written:'expected retry cause 0' \
             fault_clear_wins:'reported by 0 of the two reads' \
             fault_write_clears:'config read 02 .* expected config data 000000000001' \
             fault_port_7:'config read 02 .* expected config data 000000000001' \
             fault_held_reply:'config read 02 .* with config data 000000000001, expected config data 000000000000' \
             fault_status_bits:'config read 02 .* with config data 000000000001, expected config data 000000000000' \
             fault_pin_hold:'response data .* with valid low' \
             fault_clear_early:'config read 02 .* with config data 000000000000, expected config data 000000000001' \
             fault_read_keeps:'two readers .* reported by 2 of the two reads' \
             fault_p1_bounce:'reported the bounce sent after it' \
             fault_flag_no_reset:'the read of 0x02 in the first cycle after it returned 1'

$(A1_FAULTS_DIR)/Vtlb_unit_tb: $(A1_DIR)/rtl.stamp tests/cases/a1_faults.patch $(BENCH_MODELS) tb/bench.mk
	rm -rf $(A1_FAULTS_DIR)/rtl
	mkdir -p $(A1_FAULTS_DIR)
	cp -r $(A1_DIR)/rtl $(A1_FAULTS_DIR)/rtl
	patch --batch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(A1_FAULTS_DIR) < tests/cases/a1_faults.patch
	$(call bench_build,$(A1_FAULTS_DIR),$(patsubst $(A1_DIR)/%,$(A1_FAULTS_DIR)/%,$(BENCH_A1_SOURCES)))

.PHONY: bench-a1-faults
bench-a1-faults: $(A1_FAULTS_DIR)/Vtlb_unit_tb
	@status=0; \
	$(A1_FAULTS_DIR)/Vtlb_unit_tb +test=revision +revision=a1 +period_ns=1 > $(A1_FAULTS_DIR)/none.log 2>&1; \
	grep -q '^BENCH PASS$$' $(A1_FAULTS_DIR)/none.log || { echo "FAIL: revision run fails with no fault"; status=1; }; \
	for entry in $(A1_FAULTS); do \
	  fault=$${entry%%:*}; pattern=$${entry#*:}; log=$(A1_FAULTS_DIR)/$$fault.log; \
	  $(A1_FAULTS_DIR)/Vtlb_unit_tb +test=revision +revision=a1 +period_ns=1 +$$fault > $$log 2>&1; \
	  if grep -q '^BENCH FAIL$$' $$log && grep -q -- "$$pattern" $$log; then \
	    echo "$$fault: caught, $$(grep -c '^ERROR' $$log) errors"; \
	  else \
	    echo "FAIL: $$fault not caught ($$log)"; status=1; \
	  fi; \
	done; \
	mkdir -p $(A1_FAULTS_DIR)/zero_bounce; \
	sed -e "s/ST_TRANSLATED = 3'd0/ST_TRANSLATED = 3'd2/" -e "s/ST_BOUNCE *= 3'd2/ST_BOUNCE     = 3'd0/" \
	  $(A1_DIR)/rtl/tlb_pkg.sv > $(A1_FAULTS_DIR)/zero_bounce/tlb_pkg.sv; \
	log=$(A1_FAULTS_DIR)/zero_bounce.log; \
	if verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-USERFATAL \
	  --top-module tlb_unit_tb $(A1_FAULTS_DIR)/zero_bounce/tlb_pkg.sv \
	  $(filter-out $(A1_DIR)/rtl/tlb_pkg.sv,$(A1_RTL_FILES)) $(BENCH_MODELS) > $$log 2>&1; then \
	  echo "FAIL: a package with ST_BOUNCE at zero builds ($$log)"; status=1; \
	elif grep -q 'ST_BOUNCE is zero' $$log; then \
	  echo "zero bounce code: stopped at elaboration"; \
	else \
	  echo "FAIL: the package with ST_BOUNCE at zero failed for another reason ($$log)"; status=1; \
	fi; \
	exit $$status

# Three faults in a copy of the A1 lookup array, each selected by a plusarg of
# one build, must each make the fill_pairs run fail, and so must the plain A0
# bench with a sweep moved off the wait cycle.
LOOKUP_FAULTS_DIR := build/lookup_faults
LOOKUP_FAULTS := fault_no_wait:'no fill waited behind a lookup of its set' \
                 fault_flags_at_ask:'flags taken at the grant need exactly one cycle more' \
                 fault_written_at_ask:'was retried with cause 0, but the marked entry'
LOOKUP_SWEEPS := +marking_first=-20,+marking_last=-16:'did not show where' \
                 +written_first=80,+written_last=81:'no miss met the marked entry'

$(LOOKUP_FAULTS_DIR)/Vtlb_unit_tb: $(A1_DIR)/rtl.stamp tests/cases/lookup_faults.patch $(BENCH_MODELS) tb/bench.mk
	rm -rf $(LOOKUP_FAULTS_DIR)/rtl
	mkdir -p $(LOOKUP_FAULTS_DIR)
	cp -r $(A1_DIR)/rtl $(LOOKUP_FAULTS_DIR)/rtl
	patch --batch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(LOOKUP_FAULTS_DIR) < tests/cases/lookup_faults.patch
	$(call bench_build,$(LOOKUP_FAULTS_DIR),$(patsubst $(A1_DIR)/%,$(LOOKUP_FAULTS_DIR)/%,$(BENCH_A1_SOURCES)))

.PHONY: bench-lookup-faults
bench-lookup-faults: $(LOOKUP_FAULTS_DIR)/Vtlb_unit_tb $(BENCH_DIR)/Vtlb_unit_tb
	@status=0; \
	$(LOOKUP_FAULTS_DIR)/Vtlb_unit_tb +test=fill_pairs +revision=a1 +lookup_probe +period_ns=1 > $(LOOKUP_FAULTS_DIR)/none.log 2>&1; \
	grep -q '^BENCH PASS$$' $(LOOKUP_FAULTS_DIR)/none.log || { echo "FAIL: fill_pairs fails with no fault"; status=1; }; \
	for entry in $(LOOKUP_FAULTS); do \
	  fault=$${entry%%:*}; pattern=$${entry#*:}; log=$(LOOKUP_FAULTS_DIR)/$$fault.log; \
	  $(LOOKUP_FAULTS_DIR)/Vtlb_unit_tb +test=fill_pairs +revision=a1 +lookup_probe +period_ns=1 +$$fault > $$log 2>&1; \
	  if grep -q '^BENCH FAIL$$' $$log && grep -q -- "$$pattern" $$log; then \
	    echo "$$fault: caught, $$(grep -c '^ERROR' $$log) errors"; \
	  else \
	    echo "FAIL: $$fault not caught ($$log)"; status=1; \
	  fi; \
	done; \
	for entry in $(LOOKUP_SWEEPS); do \
	  sweep=$${entry%%:*}; pattern=$${entry#*:}; log=$(LOOKUP_FAULTS_DIR)/$$(echo $$sweep | tr -d '+' | tr '=,' '_.').log; \
	  $(BENCH_DIR)/Vtlb_unit_tb +test=fill_pairs +lookup_probe +period_ns=1 $$(echo $$sweep | tr ',' ' ') > $$log 2>&1; \
	  if grep -q '^BENCH FAIL$$' $$log && grep -q -- "$$pattern" $$log; then \
	    echo "$$sweep: caught, $$(grep -c '^ERROR' $$log) errors"; \
	  else \
	    echo "FAIL: $$sweep not caught ($$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
