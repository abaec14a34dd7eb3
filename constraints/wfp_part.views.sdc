# clk
# the timing views are written from the clock alone. The top brings its own drivers, loads, derates and
# uncertainty, and a driving cell given here would be counted into every arc of the views.
create_clock -name clk -period 888.889 [get_ports clk]
