# lane constraints with a clock-path slew limit
source constraints/lrb_lane.sdc
set_max_transition 60 \
  -clock_path [all_clocks]
