# steps of release 3.0's top that price power, in the layout tool's own commands

# Placement and repairs price the power of a test whose inputs move at random, as the workload's
# samples do, at area_per_power percent of area for each percent of power; setup repair gives the
# slack beyond its target back for area and power.
proc price_workload_power {area_per_power} {
    set_power_test -vectorless
    set_opt_config -area_per_power $area_per_power -spend_slack 1
}

# The repairs cure nets that switching neighbours could throw, which no sign-off check or limit
# asks for: into and over the tiles that put some 5,000 buffers on busy buses. Registers are drawn
# together, so that the clock tree's leaves are short.
proc spend_no_power_on_noise {} {
    set_signoff_parts -noise_cures 0 -clock_power 1
}
