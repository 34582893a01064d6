# A bad input of scripts/check_uncertainty.py: the write clock pins take a
# hold uncertainty alone, which leaves their setup checks with none.
create_clock -name clk_core -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -hold 14 [get_pins */wclk]
