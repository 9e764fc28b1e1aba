# Pin stage

source $::env(FLOW_DIR)/open_stage.tcl

# Pins from the plan
source $::env(PINS_PLAN)

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
