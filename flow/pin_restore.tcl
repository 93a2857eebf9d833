# Pins of the 900 MHz base, after the stock pin placer
# The 1 GHz grade keeps the 900 MHz base's pins rectangle for rectangle. The
# stock pin placer still runs (flow/pin_place.tcl sets its regions) and this
# step, after it and before global placement, puts every signal pin back
# where constraints/panaro_l1d_pins.tcl (make pin-file) has it.
source $::env(FLOW_SCRIPTS)/../constraints/panaro_l1d_pins.tcl
# The stock step writes its database before this step runs, so write it again
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
