# the detailed placement step loads the platform's wire parasitics again
source $::env(LAYER_PARASITICS_FILE)

# a second setup repair once the placement is legal and the wire loads are known, then the cells that it changed
# are legalized again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# the flow stops on an illegal placement, since check_placement raises an error on any violation
check_placement -verbose
