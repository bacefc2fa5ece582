# Saturating field 14: settings

# Registers of the counter
# The database escapes the brackets of a bit index. A move line names a register as register:BIT.
set saturation_registers {^u_integrator\.commands_saturated\\\[(\d+)\\\]}
set saturation_register_count 16

# Spares
# A taken spare must stand within saturation_reach um of the counter registers' centre.
set saturation_reach 40.0

# Routing of the changed nets
# Every other net is held as released. The changed nets stay below M5, so that M5 and above and V4 and above keep
# their released shapes but where a changed net held them in release 1.2.
set saturation_min_layer M2
set saturation_max_layer M4
