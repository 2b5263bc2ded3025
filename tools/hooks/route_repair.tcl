# the router's own prices: cell area counts for little in this slice, and ends within reach are closed too
set_opt_config -area_per_period 20 -close_reachable 1
