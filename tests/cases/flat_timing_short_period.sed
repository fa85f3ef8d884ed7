# clk_core at 1.3 GHz, well past what the layout meets
s/^create_clock -name clk_core -period 1111 /create_clock -name clk_core -period 770 /
