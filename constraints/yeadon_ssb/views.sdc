# MODE func, for the top's timing views
set top_views 1
source constraints/yeadon_ssb/func.sdc
