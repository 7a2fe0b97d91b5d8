# Slew and capacitance repair, shared by global route and the ECO

# Margins, in percent below the limits
# The routed extraction reads slews above the global-route estimate: in
# rel-3b by 10 to 23% at SS on the pins that sign-off found over 320 ps (an
# SDFHx1 chain link 301 ps estimated and 372 ps routed, u_regs pins 291 to
# 296 ps estimated and 320 to 327 routed). So the repair aims below the limits.
set repair_slew_margin_pct 25
set repair_cap_margin_pct 20

# Repair with the given ports' case analysis lifted
# Sign-off checks slew on every net, constant ones too, while repair_design
# leaves a net under case analysis alone. Scan flops are dont_use in the
# flow, which left an SDFHx1 driving a long chain link at 372 ps in rel-3b,
# so their larger drives are freed for the repair. Every port given is held
# at 0 again afterwards, as both func constraints hold them.
proc repair_electrical {ports} {
    foreach port $ports {
        unset_case_analysis [get_ports $port]
    }
    unset_dont_use [get_lib_cells */SDFH*]
    repair_design -slew_margin $::repair_slew_margin_pct -cap_margin $::repair_cap_margin_pct
    set_dont_use [get_lib_cells */SDFH*]
    foreach port $ports {
        set_case_analysis 0 [get_ports $port]
    }
}
