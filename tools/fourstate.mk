# four-state simulation of a bench of its own: $(call simulate_four_state,LOG,TOP,FILES)
# registers and SRAM arrays start unknown here, and the bench checks that they do
FOURSTATE_CACHE = build/sims/fourstate_cache

simulate_four_state = poppy sim -nospecify --cache $(FOURSTATE_CACHE) --seed 1 \
  $(addprefix -v ,$(STDCELL_V) $(IO_V) $(SRAM_V)) --top $(2) $(3) > $(1) 2>&1
