# Timing repair on routed wires

# Each round extracts, repairs setup and hold at both corners, and routes the
# changed nets again. The route calls share one time limit. Setup is repaired
# to 10 ps in hand because sign-off's extraction read one endpoint 5.3 ps worse
# than this step did.
repair_routed_timing -rounds 2 -setup_margin 10 -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -droute_time_limit 1200]
