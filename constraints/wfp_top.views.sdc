# clk
create_clock -name clk -period 888.889 [get_ports clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]

# the timing views are written from the clocks alone. The chip brings its own drivers, loads, derates, uncertainty
# and exceptions, and a driving cell given here would be counted into every arc of the views.
