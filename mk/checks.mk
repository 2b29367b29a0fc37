# These checks read whatever the flow last wrote and never start the flow, so none of them lists a
# build output as a prerequisite.
include tools/checks.mk

# sub-makes read the same makefiles as this one
CHECKS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECKS := $(BUILD)/checks
CHECK_SIM_SECONDS ?= 1800
CHECK_TIMING_SECONDS ?= 900
CHECK_PIPE_NETLIST ?= $(BUILD)/ovl_pipe/final/ovl_pipe.v
CHECK_TOP_NETLIST ?= $(BUILD)/ovl_top/final/ovl_top.v
CHECK_PIPE_SPEF ?= $(BUILD)/ovl_pipe/final/ovl_pipe.spef
CHECK_TOP_SPEF ?= $(BUILD)/ovl_top/final/ovl_top.spef
CHECK_TOP_SPEF_FF ?= $(CHECK_TOP_SPEF)
CHECK_FLAT_MODES ?= func shift
CHECK_PIPE_DEF ?= $(BUILD)/ovl_pipe/final/ovl_pipe.def
CHECK_TOP_DEF ?= $(BUILD)/ovl_top/final/ovl_top.def
# Pins are placed in the floorplan and never move, so the floorplan check reads each level where it
# was placed: on the final top it would also count the M9 bump pins, which it takes for signal pins.
CHECK_PIPE_PLACED ?= $(BUILD)/ovl_pipe/4_place.odb
CHECK_TOP_PLACED ?= $(BUILD)/ovl_top/4_place.odb
CHECK_REPORTS ?= $(BUILD)/signoff/*/report.json
CHECK_FUNCTION_TEST ?= resets
CHECK_CELLS := $(CHECKS)/cells/asap7_cells.v

# $(call need,CHECK,FILES): a missing input fails the check by name
need = for file in $(2); do test -s $$file || { echo "FAIL $(1): missing $$file"; exit 1; }; done

.PHONY: checks checks-scan checks-function checks-offstate checks-flat checks-alignment checks-alignment-grt checks-targets \
  checks-handoff_sdc \
  checks-selftest checks-selftest-stale \
  checks-bench-inputs

$(CHECK_CELLS): checks/cell_models.py
	@mkdir -p $(@D)
	@python3 checks/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@ > $(@D)/models.log 2>&1 \
	  || { echo "FAIL cell models: $$(tail -1 $(@D)/models.log)"; exit 1; }

# Scan shift through every chain of the partition and of the top with its partitions. Spare flops
# are left off the chains, since a later change may wire one into any clock domain; they are counted
# apart.
checks-scan: $(CHECK_CELLS)
	@$(call need,scan,$(CHECK_PIPE_NETLIST) $(CHECK_TOP_NETLIST))
	@mkdir -p $(CHECKS)/scan
	@printf '%s\n' $(CHECK_CELLS) -f models/models.f $(CHECK_PIPE_NETLIST) checks/scan_tb.sv > $(CHECKS)/scan/ovl_pipe.f
	@printf '%s\n' $(CHECK_CELLS) -f models/models.f $(CHECK_PIPE_NETLIST) $(CHECK_TOP_NETLIST) \
	  +define+SCAN_TOP checks/scan_tb.sv > $(CHECKS)/scan/ovl_top.f
	@pipe=$$(grep '^ *SDFH' $(CHECK_PIPE_NETLIST) | grep -vc ' spare'); top=$$(grep '^ *SDFH' $(CHECK_TOP_NETLIST) | grep -vc ' spare'); \
	  pipe_spares=$$(grep '^ *SDFH' $(CHECK_PIPE_NETLIST) | grep -c ' spare'); \
	  top_spares=$$(grep '^ *SDFH' $(CHECK_TOP_NETLIST) | grep -c ' spare'); \
	  copies=$$(grep -c '^ *ovl_pipe ' $(CHECK_TOP_NETLIST)); \
	  $(call netlist_sim,$(CHECKS)/scan/ovl_pipe.f,scan_tb,+flops=$$pipe +spare_flops=$$pipe_spares,$(CHECKS)/scan/ovl_pipe.log); \
	  $(call netlist_sim,$(CHECKS)/scan/ovl_top.f,scan_tb,+flops=$$((top + copies * pipe)) \
	    +spare_flops=$$((top_spares + copies * pipe_spares)),$(CHECKS)/scan/ovl_top.log)
	@python3 checks/judge.py scan --name scan --log ovl_pipe=$(CHECKS)/scan/ovl_pipe.log \
	  --log ovl_top=$(CHECKS)/scan/ovl_top.log --out $(CHECKS)/scan.tsv

# the testbench on the final netlists of both levels, with the monitor beside it
checks-bench-inputs: $(CHECK_CELLS)
	@$(call need,netlist bench,$(CHECK_PIPE_NETLIST) $(CHECK_TOP_NETLIST))
	@python3 checks/netlist_bench.py $(CHECK_TOP_NETLIST) $(CHECK_PIPE_NETLIST) rtl/ovl_top.sv checks/netlist_top_body.sv $(CHECKS)/bench \
	  > $(CHECKS)/bench.log 2>&1 || { echo "FAIL netlist bench: $$(tail -1 $(CHECKS)/bench.log)"; exit 1; }
	@printf '%s\n' rtl/ovl_pkg.sv rtl/ovl_hash_pkg.sv $(CHECK_CELLS) -f models/models.f $(CHECK_PIPE_NETLIST) \
	  $(CHECKS)/bench/ovl_top_netlist.v $(CHECKS)/bench/ovl_top_wrapper.sv tb/ovl_ref_pkg.sv tb/ovl_tb_if.sv \
	  tb/ovl_bench_pkg.sv tb/ovl_tb.sv +incdir+$(CHECKS)/bench checks/netlist_monitor.sv > $(CHECKS)/bench/netlist.f

checks-function: checks-bench-inputs
	@$(call netlist_sim,$(CHECKS)/bench/netlist.f,ovl_tb netlist_monitor,+test=$(CHECK_FUNCTION_TEST) +seed=1 +period_ns=0.943,$(CHECKS)/function.log)
	@python3 checks/judge.py bench --name function --log $(CHECKS)/function.log --out $(CHECKS)/function.tsv

# The off-state runs' plusargs, one per line: the power test, and the time-out test with its
# time-outs and withdrawal, each with VDD_SW switched off whenever power good is low.
CHECK_OFFSTATE_ARGS ?= tests/cases/offstate_power.args
CHECK_OFFSTATE_TIMEOUT_ARGS ?= tests/cases/offstate_timeout.args

checks-offstate: checks-bench-inputs
	@$(call need,offstate,$(CHECK_OFFSTATE_ARGS) $(CHECK_OFFSTATE_TIMEOUT_ARGS))
	@$(call netlist_sim,$(CHECKS)/bench/netlist.f,ovl_tb netlist_monitor,$$(tr '\n' ' ' < $(CHECK_OFFSTATE_ARGS)) $(CHECK_RAIL),$(CHECKS)/offstate.log)
	@$(call netlist_sim,$(CHECKS)/bench/netlist.f,ovl_tb netlist_monitor,$$(tr '\n' ' ' < $(CHECK_OFFSTATE_TIMEOUT_ARGS)) $(CHECK_RAIL),$(CHECKS)/offstate_timeout.log)
	@failed=0; \
	python3 checks/judge.py bench --name offstate --min-results 1000 --log $(CHECKS)/offstate.log --out $(CHECKS)/offstate.tsv \
	  || failed=1; \
	python3 checks/judge.py bench --name offstate_timeout --min-results 100 --log $(CHECKS)/offstate_timeout.log \
	  --out $(CHECKS)/offstate_timeout.tsv || failed=1; \
	test $$failed = 0

# Flat timing of the top with its eight partitions, one session for each corner and mode. The logs,
# figures and reports of an earlier run go first, so that neither this check nor the alignment check
# can read them after a session that stopped or never started.
checks-flat:
	@rm -f $(CHECKS)/flat.tsv $(foreach corner,SS FF,$(foreach mode,$(CHECK_FLAT_MODES),$(CHECKS)/flat/$(corner)_$(mode).*))
	@$(call need,flat,$(CHECK_PIPE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_PIPE_SPEF) $(CHECK_TOP_SPEF) \
	  constraints/ovl_top.func.sdc constraints/ovl_top.shift.sdc)
	@mkdir -p $(CHECKS)/flat
	@for corner in SS FF; do \
	  for mode in $(CHECK_FLAT_MODES); do \
	    libs="$$(test $$corner = SS && echo '$(SLOW_LIBS)' || echo '$(FAST_LIBS)') $(MACRO_LIBS)"; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" FLAT_SDC=constraints/ovl_top.$$mode.sdc \
	    FLAT_OUT=$(CHECKS)/flat/$${corner}_$$mode PIPE_NETLIST=$(CHECK_PIPE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	    PIPE_SPEF=$(CHECK_PIPE_SPEF) TOP_SPEF=$$(test $$corner = SS && echo $(CHECK_TOP_SPEF) || echo $(CHECK_TOP_SPEF_FF)) \
	    $(call timing_session,checks/flat_timing.tcl,$(CHECKS)/flat/$${corner}_$$mode.log); \
	  done; \
	done
	@python3 checks/judge.py flat --name flat --out $(CHECKS)/flat.tsv \
	  $(foreach corner,SS FF,$(foreach mode,$(CHECK_FLAT_MODES),--log $(corner)_$(mode)=$(CHECKS)/flat/$(corner)_$(mode).log))

# the registers on both sides of the partitions' spine ports, pair by pair, from the flat sessions
# of mission mode, which the flat check has run
checks-alignment:
	@python3 checks/judge.py alignment --name alignment --out $(CHECKS)/alignment.tsv \
	  $(foreach session,SS_func FF_func,--log $(session)=$(CHECKS)/flat/$(session).log)

# The alignment foreseen before detailed routing: flat timing of mission mode with the top's
# global-route estimate, before the trim, beside the routed partition. Its slack is no figure.
checks-alignment-grt:
	@-$(CHECKS_MAKE) checks-flat CHECKS=$(BUILD)/checks_grt CHECK_TOP_NETLIST=$(BUILD)/ovl_top/6_grt.v \
	  CHECK_TOP_SPEF=$(BUILD)/ovl_top/6_grt_slow.spef CHECK_TOP_SPEF_FF=$(BUILD)/ovl_top/6_grt_fast.spef CHECK_FLAT_MODES=func
	@$(CHECKS_MAKE) checks-alignment CHECKS=$(BUILD)/checks_grt

# Pin sides and layers, utilization, channels, threshold flavours, keep-out and the IR drop of each
# rail on the final layouts; macro orientation, the keep-out's blockages and the chains' clocks by
# the floorplan check.
checks-targets:
	@mkdir -p $(CHECKS)/targets
	@rm -f $(CHECKS)/targets.tsv $(CHECKS)/targets/*.tsv $(CHECKS)/targets/*.log
	@failed=0; \
	python3 checks/targets.py --design ovl_pipe --setup flow/ovl_pipe/setup.tcl --def $(CHECK_PIPE_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --reports '$(CHECK_REPORTS)' --out $(CHECKS)/targets/ovl_pipe.tsv || failed=1; \
	python3 checks/targets.py --design ovl_top --setup flow/ovl_top/setup.tcl --def $(CHECK_TOP_DEF) --lef $(CELL_LEFS) $(BLOCK_LEFS_ovl_top) \
	  --reports '$(CHECK_REPORTS)' --out $(CHECKS)/targets/ovl_top.tsv || failed=1; \
	for level in ovl_pipe ovl_top; do \
	  stage=$$(test $$level = ovl_top && echo $(CHECK_TOP_PLACED) || echo $(CHECK_PIPE_PLACED)); \
	  log=$(CHECKS)/targets/floorplan_$$level.log; \
	  if ! test -s $$stage; then \
	    printf '%s\tfloorplan_check\tnot run\tclean\tFAIL\n' $$level >> $(CHECKS)/targets/$$level.tsv; \
	    echo "$$level: floorplan check did not run, no placed database $$stage"; failed=1; \
	    continue; \
	  fi; \
	  FLOW_BLOCK=flow/$$level STAGE_IN=$$stage BLOCK_LEFS="$$(test $$level = ovl_top && echo '$(BLOCK_LEFS_ovl_top)')" \
	  BLOCK_LIBS="$$(test $$level = ovl_top && echo '$(BLOCK_LIBS_ovl_top)')" \
	  $(call timing_session,scripts/check_floorplan.tcl,$$log); \
	  if test "$$(tail -1 $$log)" = "exit 0" && grep -q '^floorplan check: clean' $$log; then \
	    printf '%s\tfloorplan_check\tclean\tclean\tpass\n' $$level >> $(CHECKS)/targets/$$level.tsv; \
	    echo "$$level: floorplan check clean"; \
	  else \
	    printf '%s\tfloorplan_check\tfailed\tclean\tFAIL\n' $$level >> $(CHECKS)/targets/$$level.tsv; \
	    echo "$$level: floorplan check failed, session ended in '$$(tail -1 $$log)', see $$log"; failed=1; \
	  fi; \
	done; \
	printf 'design\ttarget\tvalue\tlimit\tresult\n' > $(CHECKS)/targets.tsv; \
	cat $(CHECKS)/targets/ovl_pipe.tsv $(CHECKS)/targets/ovl_top.tsv 2>/dev/null | grep -v '^design' >> $(CHECKS)/targets.tsv; \
	if test $$failed = 0; then echo "PASS targets"; else echo "FAIL targets: see $(CHECKS)/targets.tsv"; exit 1; fi

# the hand-off constraints of both levels against sign-off's, port by port
checks-handoff_sdc:
	@$(CHECKS_MAKE) views-sdc-check SDC_CHECK=$(CHECKS)/handoff_sdc && echo "PASS handoff_sdc"

# every check, each run to the end; the make fails if any failed
checks:
	@mkdir -p $(CHECKS)
	@set -o pipefail; failed=""; \
	for check in scan function offstate flat alignment targets handoff_sdc; do \
	  $(CHECKS_MAKE) checks-$$check | tee $(CHECKS)/$$check.out || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "checks failed:$$failed"; exit 1; }

# Each check once on a deliberately bad input: it must fail, and for the expected reason.
SELFTEST := $(CHECKS)/selftest

# $(call expect_fail,NAME,TARGET AND VARIABLES,EXPECTED TEXT)
define expect_fail
	@mkdir -p $(SELFTEST)
	@if $(CHECKS_MAKE) $(2) CHECKS=$(SELFTEST)/$(1) > $(SELFTEST)/$(1).out 2>&1; then \
	  echo "FAIL selftest $(1): the check passed on a bad input"; exit 1; \
	elif grep -q -e '$(3)' $(SELFTEST)/$(1).out; then \
	  echo "PASS selftest $(1): $$(grep '^FAIL' $(SELFTEST)/$(1).out | head -1 | cut -c1-200)"; \
	else \
	  echo "FAIL selftest $(1): it failed without '$(3)', see $(SELFTEST)/$(1).out"; exit 1; \
	fi
endef

# Cases on crafted inputs, which need no layout: a session that stopped, or never started, fails its
# check beside the logs and figures of an earlier run that passed.
checks-selftest-stale:
	@mkdir -p $(SELFTEST)/alignment_stale/flat $(SELFTEST)/flat_stale/flat $(SELFTEST)/targets_stale/targets \
	  $(SELFTEST)/targets_stopped/targets
	@for session in SS_func FF_func; do \
	  cp tests/cases/flat_stopped.log $(SELFTEST)/alignment_stale/flat/$$session.log; \
	  cp tests/cases/flat_stale.figures $(SELFTEST)/alignment_stale/flat/$$session.figures; \
	  cp tests/cases/flat_stale.figures $(SELFTEST)/flat_stale/flat/$$session.figures; \
	done
	$(call expect_fail,alignment_stale,checks-alignment,SS_func: session ended in .exit 1.)
	$(call expect_fail,flat_stale,checks-flat CHECK_FLAT_MODES=func CHECK_TOP_NETLIST=tests/cases/flat_seven_pipes.v \
	  CHECK_PIPE_NETLIST=tests/cases/flat_seven_pipes.v CHECK_TOP_SPEF=tests/cases/flat_seven_pipes.spef \
	  CHECK_PIPE_SPEF=tests/cases/flat_seven_pipes.spef,SS_func: session ended in .exit 1.)
	@test ! -e $(SELFTEST)/flat_stale/flat/SS_func.figures || { echo "FAIL selftest flat_stale: the earlier figures stayed"; exit 1; }
	@for level in ovl_pipe ovl_top; do \
	  cp tests/cases/floorplan_clean.log $(SELFTEST)/targets_stale/targets/floorplan_$$level.log; \
	  cp tests/cases/floorplan_clean.log $(SELFTEST)/targets_stopped/targets/floorplan_$$level.log; \
	done
	$(call expect_fail,targets_stale,checks-targets CHECK_PIPE_DEF=$(SELFTEST)/absent.def CHECK_TOP_DEF=$(SELFTEST)/absent.def \
	  CHECK_PIPE_PLACED=$(SELFTEST)/absent.odb CHECK_TOP_PLACED=$(SELFTEST)/absent.odb,ovl_pipe: floorplan check did not run)
	$(call expect_fail,targets_stopped,checks-targets CHECK_PIPE_DEF=$(SELFTEST)/absent.def CHECK_TOP_DEF=$(SELFTEST)/absent.def \
	  CHECK_PIPE_PLACED=tests/cases/floorplan_clean.log CHECK_TOP_PLACED=$(SELFTEST)/absent.odb,ovl_pipe: floorplan check failed.*exit 1)

checks-selftest: checks-selftest-stale
	@$(call need,selftest,$(CHECK_PIPE_NETLIST) $(CHECK_TOP_NETLIST))
	@mkdir -p $(SELFTEST)
	@sed -f tests/cases/scan_open_chain.sed $(CHECK_PIPE_NETLIST) > $(SELFTEST)/ovl_pipe_open_chain.v
	@sed -f tests/cases/function_unknown_ready.sed $(CHECK_TOP_NETLIST) > $(SELFTEST)/ovl_top_unknown_ready.v
	@sed -f tests/cases/flat_scan_enable.sed $(CHECK_TOP_NETLIST) > $(SELFTEST)/ovl_top_scan_enable.v
	$(call expect_fail,scan,checks-scan CHECK_PIPE_NETLIST=$(SELFTEST)/ovl_pipe_open_chain.v,FAIL scan: ovl_pipe)
	@sed -f tests/cases/scan_spare_name.sed $(CHECK_PIPE_NETLIST) > $(SELFTEST)/ovl_pipe_spare_name.v
	$(call expect_fail,scan_spare,checks-scan CHECK_PIPE_NETLIST=$(SELFTEST)/ovl_pipe_spare_name.v,FAIL scan: ovl_pipe)
	$(call expect_fail,function,checks-function CHECK_TOP_NETLIST=$(SELFTEST)/ovl_top_unknown_ready.v,ahb_hreadyout)
	$(call expect_fail,offstate,checks-offstate CHECK_RAIL=+rail_off_early,unknown control outputs)
	$(call expect_fail,flat,checks-flat CHECK_TOP_SPEF=$(SELFTEST)/absent.spef,FAIL flat: missing)
	$(call expect_fail,alignment,checks-alignment,FAIL alignment: no log)
	$(call expect_fail,flat_scan_enable,checks-flat CHECK_TOP_NETLIST=$(SELFTEST)/ovl_top_scan_enable.v,scan enable free on 1 )
	$(call expect_fail,targets,checks-targets CHECK_TOP_DEF=tests/cases/targets_keep_out.def,keep_out_signal_shapes_M1_M6  1 )
	@mkdir -p $(SELFTEST)/handoff_sdc_input
	@sed -f tests/cases/handoff_sdc_budget.sed $(TOP)/handoff/ovl_top_SS.func.sdc > $(SELFTEST)/handoff_sdc_input/ovl_top_SS.func.sdc
	$(call expect_fail,handoff_sdc,checks-handoff_sdc SDC_CHECK_LEVELS=ovl_top SDC_CHECK_MODES=func SDC_CHECK_CORNERS=SS \
	  SDC_CHECK_FROM_ovl_top=$(SELFTEST)/handoff_sdc_input,FAIL views-sdc-check: ovl_top_SS.func)
	@sed -f tests/cases/upf_missing_clamp.sed upf/ovl_top.upf > $(SELFTEST)/ovl_top_missing_clamp.upf
	$(call expect_fail,upf,checks-upf CHECK_UPF=$(SELFTEST)/ovl_top_missing_clamp.upf,scan_out.0. has no isolation strategy)

# The power intent check of the final top, as the flow runs it, on any UPF. Its own log holds the
# failures, of which the first few are shown.
CHECK_TOP_ODB ?= $(BUILD)/ovl_top/final/ovl_top.odb
CHECK_UPF ?= upf/ovl_top.upf

.PHONY: checks-upf
checks-upf:
	@$(call need,upf,$(CHECK_TOP_ODB) $(CHECK_UPF))
	@mkdir -p $(CHECKS)/upf
	@FLOW_BLOCK=flow/ovl_top STAGE_IN=$(CHECK_TOP_ODB) STAGE_OUT=$(CHECKS)/upf/ovl_top UPF=$(CHECK_UPF) \
	  BLOCK_LEFS="$(BLOCK_LEFS_ovl_top)" BLOCK_LIBS="$(BLOCK_LIBS_ovl_top)" \
	  $(call timing_session,flow/ovl_top/upf_check.tcl,$(CHECKS)/upf/upf.log)
	@grep -E '^(FAIL|power intent)' $(CHECKS)/upf/upf.log | head -20
	@grep -q '^exit 0$$' $(CHECKS)/upf/upf.log || { echo "FAIL upf: see $(CHECKS)/upf/upf.log"; exit 1; }
