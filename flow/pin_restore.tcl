# Pins of release 1.1, after the stock pin placer
# Both grades keep the pins of the released block rectangle for rectangle.
# The stock pin placer still runs (flow/pin_place.tcl sets its regions) and
# this step, after it and before global placement, puts every signal pin
# back where constraints/panaro_l1d_pins.tcl (make pin-file) has it.
source $::env(FLOW_SCRIPTS)/../constraints/panaro_l1d_pins.tcl
# The stock step writes its database before this step runs, so write it again
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
