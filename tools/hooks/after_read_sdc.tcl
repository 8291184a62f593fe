# The chain-end scan outputs miss 40% of the functional period by far, and the repair would stop at
# them. It holds their slack and goes on to close every other end within reach.
set_opt_config -close_reachable 1
