MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4

.PHONY: model model-messages model-pipeline model-ahb

model: model-messages model-pipeline model-ahb

# environment budgets per run: learn requests, table commands, power events
model-messages:
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh messages messages_power pass LEARNS=3 COMMANDS=0 POWER_EVENTS=3
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh messages messages_commands pass LEARNS=2 COMMANDS=2 POWER_EVENTS=2
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh messages messages_fairness pass LEARNS=4 COMMANDS=1 POWER_EVENTS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh messages messages_no_redo fail BROKEN=2 LEARNS=4 COMMANDS=1 POWER_EVENTS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh messages messages_redo_first fail BROKEN=5 LEARNS=4 COMMANDS=1 POWER_EVENTS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh messages messages_credits_lost fail BROKEN=3 LEARNS=3 COMMANDS=0 POWER_EVENTS=3
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh messages messages_no_shadow_copy fail BROKEN=4 LEARNS=3 COMMANDS=0 POWER_EVENTS=3
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh messages messages_split_sweep fail BROKEN=6 LEARNS=2 COMMANDS=2 POWER_EVENTS=2
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh messages messages_early_retire pass BROKEN=1 LEARNS=3 COMMANDS=0 POWER_EVENTS=3

model-pipeline:
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh pipeline pipeline pass
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh pipeline pipeline_forward_moves fail BROKEN=1
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh pipeline pipeline_source_without_shadow fail BROKEN=2
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh pipeline pipeline_no_steal fail BROKEN=3
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh pipeline pipeline_wait_7 fail MAX_WAIT=7

# environment budgets per run: accesses, hresetn pulses, core_rst_n pulses
model-ahb:
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_hresetn pass ACCESSES=3 HRESETS=2 CORE_RESETS=0 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_resets pass ACCESSES=3 HRESETS=1 CORE_RESETS=1 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_core_resets pass ACCESSES=3 HRESETS=0 CORE_RESETS=2 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_hresetn_liveness pass ACCESSES=3 HRESETS=1 CORE_RESETS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_core_reset_liveness pass ACCESSES=2 HRESETS=0 CORE_RESETS=1
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_irq pass ACCESSES=1 HRESETS=1 CORE_RESETS=1 IRQ_EVENTS=2 BAD_TRANSFERS=0 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_hresetn_three_edges pass ACCESSES=2 HRESETS=1 CORE_RESETS=0 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_cut_write_data pass ACCESSES=2 HRESETS=1 CORE_RESETS=0 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_refusal_at_core_reset pass ACCESSES=2 HRESETS=0 CORE_RESETS=1 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_no_flush fail BROKEN=1 ACCESSES=2 HRESETS=1 CORE_RESETS=0 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_ack_one_flop fail BROKEN=2 ACCESSES=2 HRESETS=1 CORE_RESETS=0 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_ack_not_cleared fail BROKEN=3 ACCESSES=2 HRESETS=1 CORE_RESETS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_req_one_flop fail BROKEN=4 ACCESSES=2 HRESETS=1 CORE_RESETS=0 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_address_phase_ignored fail BROKEN=5 ACCESSES=2 HRESETS=1 CORE_RESETS=0 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_no_data_wait fail BROKEN=6 ACCESSES=2 HRESETS=1 CORE_RESETS=0 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_ack_error_idle fail BROKEN=7 ACCESSES=2 HRESETS=0 CORE_RESETS=1 CHECK_LIVENESS=0
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh ahb_crossing ahb_irq_edges_3 fail IRQ_EDGES=3 ACCESSES=1 HRESETS=0 CORE_RESETS=0 IRQ_EVENTS=2 CHECK_LIVENESS=0
