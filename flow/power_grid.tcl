# Taps and power grid stage

source $::env(FLOW_DIR)/open_stage.tcl

# Taps, with rows cut around the macros for their keep-out
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_$::env(PRIMARY_VT_TAG) \
    -endcap_master TAPCELL_ASAP7_75t_$::env(PRIMARY_VT_TAG) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Grid from the plan
source $::env(GRID_PLAN)

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
