# The top's constraints with a hold uncertainty that no path can meet
source flow/shale_ldc.sdc
set_clock_uncertainty -hold 500 [all_clocks]
