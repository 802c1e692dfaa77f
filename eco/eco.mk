# Release 1.4: a functional ECO on release 1.3's database. rtl/, tb/, flow/ and constraints/ stay those of
# release 1.3, so that make rebuilds its layout; the patches here are applied to copies in build/eco.
ECO_DIR = build/eco
ECO_RTL_PATCH = eco/rtl.patch
ECO_TB_PATCH = eco/tb.patch
ECO_BENCH_CASES = +test=tx_host_reset
ECO_BENCH_CHECKS = $(ECO_DIR)/tb/capture_checks.sv $(ECO_DIR)/tb/transmit_checks.sv
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_BENCH_FILES = $(addprefix $(ECO_DIR)/,$(BENCH_FILES))

$(eval $(call content_stamp,eco_copies,design.json $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) eco/eco.mk))

.PHONY: eco-copies eco-sim eco-sim-release

eco-copies: $(ECO_DIR)/copies.done

# patched copies of the RTL and bench, and the design file that names them
$(ECO_DIR)/copies.done: $(STAMPS)/eco_copies.sha
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch --quiet < $(ECO_RTL_PATCH)
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch --quiet < $(ECO_TB_PATCH)
	jq --arg dir $(ECO_DIR) --argjson cases '$(shell printf '%s\n' $(ECO_BENCH_CASES) | jq -R . | jq -sc .)' \
	  '.files |= map($$dir + "/" + .) | .bench.files |= map($$dir + "/" + .) | .model = $$dir + "/" + .model | .bench.plusargs += $$cases' \
	  design.json > $(ECO_DIR)/design.json
	touch $@


# every bench run of the patched copies, as make sim
eco-sim: $(ECO_DIR)/copies.done
	mkdir -p $(ECO_DIR)/sim
	passed=0; failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  log=$(ECO_DIR)/sim/$$name.log; \
	  status=0; $(call simulate_files,$$log,$(ECO_BENCH_FILES) $(ECO_RTL_FILES),$(ECO_BENCH_CHECKS) $$arguments) || status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$log)"; \
	  fi; \
	done < <(jq -r '.bench.plusargs[]' $(ECO_DIR)/design.json); \
	echo "eco-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the patched bench on release 1.3's RTL, where the transmit FIFO's checks must fire and every other run passes
eco-sim-release: $(ECO_DIR)/copies.done
	mkdir -p $(ECO_DIR)/sim_release
	$(call simulate_files,$(ECO_DIR)/sim_release/tx_host_reset.log,$(ECO_BENCH_FILES) $(RTL_FILES),$(ECO_BENCH_CHECKS) $(ECO_BENCH_CASES)) || true
	grep "BENCH FAIL transmit" $(ECO_DIR)/sim_release/tx_host_reset.log | head -5
	grep -q "BENCH FAIL transmit" $(ECO_DIR)/sim_release/tx_host_reset.log \
	  || { echo "eco-sim-release: the transmit FIFO's checks did not fire on release 1.3's RTL"; exit 1; }
