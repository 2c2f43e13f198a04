# The router's repair stops where a step costs more area than its slack is worth, and on routed wires it changes a
# few cells at a time; that left the revision B ECO of the 1,100 MHz part 125.8 ps short on the queue's ready
# register. The change's cells are few, so area counts for little here, and its cones of logic may be rebuilt.
set_opt_config -area_per_period 30
set eco_repair_options {-remap}
