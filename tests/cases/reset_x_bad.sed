# Control register whose reset value is unknown
s/^\(\s*\)out_valid <= 1'b0;/\1out_valid <= 1'bx;/
