# Fanout limit for the placement repair only
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
