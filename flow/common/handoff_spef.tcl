read_db $::env(STAGE_IN)

# Full extraction with couplings for the hand-off. The routing stage extracts for timing alone,
# which keeps no couplings. The kit's rules hold one model, which stands for every corner.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $::env(HANDOFF_SPEF)
