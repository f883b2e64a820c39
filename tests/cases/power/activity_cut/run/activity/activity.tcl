set "::so::activity(clk)" {3.00027e+08 0.499988}
set "::so::activity(lane.tap0.CLK)" {3.00027e+08 0.499988}
