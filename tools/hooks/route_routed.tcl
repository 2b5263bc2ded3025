# the router's repair on extracted wires: it resizes and buffers, routes what changed and extracts again,
# and takes back a round that ends worse
repair_routed_timing -hold_margin $::hold_margin -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
