# Placement repair done: setup repair before legalization

# The stock step repairs only slew and capacitance, so the long wires over
# the lanes carry small buffers spaced for slew. A setup repair here sizes
# and spaces them for delay before detailed placement, so that the placed
# design reads much as the clock tree stage will start from it.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 1
