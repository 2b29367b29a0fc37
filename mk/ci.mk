# continuous integration: one line per check, then a count
CI_OUT := build/ci
CI_JOBS ?= 4

define ci_step
	@mkdir -p $(CI_OUT)
	@if $(2) > $(CI_OUT)/$(1).log 2>&1; then \
	  echo "PASS $(1)"; echo pass > $(CI_OUT)/$(1).result; \
	else \
	  echo "FAIL $(1) (log $(CI_OUT)/$(1).log)"; tail -n 40 $(CI_OUT)/$(1).log; echo fail > $(CI_OUT)/$(1).result; \
	fi
endef

.PHONY: ci ci-steps ci-summary
ci:
	@rm -rf $(CI_OUT)
	@$(MAKE) --no-print-directory ci-steps
	@$(MAKE) --no-print-directory ci-summary

ci-summary:
	@passed=$$(grep -l '^pass' $(CI_OUT)/*.result | wc -l); \
	failed=$$(grep -l '^fail' $(CI_OUT)/*.result | wc -l); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# function checks on the RTL, both levels; mutants join once the bench passes
CI_FUNCTION := lock,design,bench,mutants

ci-steps:
	$(call ci_step,lock,signoff lock)
	$(call ci_step,generated_files,$(MAKE) --no-print-directory check-generated)
	$(call ci_step,ovl_pipe_function,signoff run signoff/ovl_pipe.toml -j $(CI_JOBS) --only $(CI_FUNCTION) --out $(CI_OUT)/signoff_ovl_pipe)
	$(call ci_step,ovl_top_function,signoff run signoff/ovl_top.toml -j $(CI_JOBS) --only $(CI_FUNCTION) --out $(CI_OUT)/signoff_ovl_top)
	$(call ci_step,ovl_pipe_flow,$(MAKE) --no-print-directory ci-flow)
	$(call ci_step,ovl_pipe_equivalence,$(MAKE) --no-print-directory ci-equiv)
	$(call ci_step,floorplan_targets,$(MAKE) --no-print-directory ci-check-floorplan)
	$(call ci_step,stale_results,$(MAKE) --no-print-directory checks-selftest-stale)
	$(call ci_step,early_inputs,$(MAKE) --no-print-directory ci-early-inputs)
	$(call ci_step,ovl_pipe_early,signoff run signoff/ovl_pipe.toml -j $(CI_JOBS) --early $(BUILD)/ovl_pipe/4_place.def --out $(CI_OUT)/early_ovl_pipe)
	$(call ci_step,ovl_top_early,signoff run signoff/ovl_top.toml -j $(CI_JOBS) --early $(BUILD)/ovl_top/synth/ovl_top.v --out $(CI_OUT)/early_ovl_top)

# generated files must equal what their generators write now
.PHONY: check-generated
check-generated:
	@mkdir -p $(CI_OUT)/generated/designs $(CI_OUT)/generated/rtl
	python3 scripts/gen_hash_pkg.py $(CI_OUT)/generated/rtl/ovl_hash_pkg.sv
	diff rtl/ovl_hash_pkg.sv $(CI_OUT)/generated/rtl/ovl_hash_pkg.sv
	python3 scripts/gen_designs.py --out $(CI_OUT)/generated/designs
	diff -r designs $(CI_OUT)/generated/designs
