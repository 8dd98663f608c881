# The compact derivative's settings with a starting utilization two points under the specification's
set target_utilization 0.66
set threads 4
