# timing views leave the clock port undriven, because write_timing_model
# would add the driver's delay to every arc of the abstract
set timing_view 1
source constraints/frx_lane_func.sdc
