# Clock of the small bad layout, in ps
create_clock -name pclk -period 986 [get_ports pclk]
