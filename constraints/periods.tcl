# The functional core_clk period in ps, stated once for both modes: the functional constraints clock core_clk at
# it, and both modes bound the crossings between core_clk and ring_clk by it.
set functional_core_period 769.2
