# the functional constraints with a fanout limit that no resize in place can meet
source constraints/crx_func.sdc
set_max_fanout 8 [current_design]
