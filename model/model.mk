MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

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
