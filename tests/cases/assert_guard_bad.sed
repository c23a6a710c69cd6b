# Guard that never opens
s/^\(\s*\)reset_seen <= 1.b1;/\1reset_seen <= 1'b0;/
