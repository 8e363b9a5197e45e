# MODE func, for the lane's timing views
set lane_views 1
source constraints/ssb_lane/func.sdc
