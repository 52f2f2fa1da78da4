s/^\(create_clock -name clk_core -period \)841\.7000 /\1836.7000 /
s/^\(create_clock -name clk_cfg -period \)1683\.4000 /\11673.4000 /
