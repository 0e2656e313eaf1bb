# core clock, as in func mode
create_clock -name clk -period 1000 [get_ports clk]

# Functional clock gating. Scan enable is left free, so that the view
# carries its setup and hold checks for the top's shift mode; the top's
# functional mode holds it low at the tile's pin.
set_case_analysis 0 [get_ports test_mode]

# output load only; a driving cell would be counted into every arc of the
# timing view and again by the top's own drivers
set_load 4 [all_outputs]
