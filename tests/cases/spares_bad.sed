# One spare renamed out of its cluster, and another one's output on the clock
s/ spare_logic1_0 (/ spare_moved_0 (/
s/ spare_logic2_0 (\.A(/ spare_logic2_0 (.Y(clk),\n    .A(/
