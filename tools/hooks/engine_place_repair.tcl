# the router's own prices for the top's setup repair after placement: the spine holds 1.7 times its cells' area
# free, so cell area counts for little, and ends within reach are closed too; port buffers stay, since sign-off
# asks for a buffer at every port
set_opt_config -area_per_period 20 -close_reachable 1 -keep_port_buffers 1
