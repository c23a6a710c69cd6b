/^set clk_late_arrival /d
