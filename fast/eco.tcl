# EXPORT REGISTERS
# The registers that exp_ready enables and those that drive the export outputs take the SLVT flavour of their cells,
# in place: 11 ps less setup time on exp_ready's ends, and a faster clock-to-output for the outputs.
set ::export_register_flavour SL

# HOLD BUFFERS
# On the grade's layout the export registers clock within 5 ps of the core's mean at SS and FF, and exp_ready holds
# with some 65 ps to spare at FF once it comes from the new pin. The base's hold buffers on its way only cost setup, so
# they come out, and the fix stage adds hold delay back where it is still needed.
set ::ready_hold_removal 1

# EXP_READY ROUTE
# SLVT repeaters at the revision's spacing, which repair leaves as laid: repair had put an inverter pair after the port
# buffer and sized the chain down, some 20 ps slower at SS on sign-off's extraction.
set ::ready_repeater BUFx12f_ASAP7_75t_SL
set ::ready_kept 1

# ENABLE CLUSTERS
# The load enable of the output and skid registers fans out to 383 pins. Eight clones of its gate, each beside its
# cluster at the end of the route, replace the gate and its tree of 15 buffers and inverters.
set ::ready_clusters 8
