# Extraction of the routed layout before the ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE)/5_route.odb ../$::env(ECO_SOURCE)/5_route.sdc
source flow/scripts/eco_common.tcl
extract_corners 5_4_eco_routed
