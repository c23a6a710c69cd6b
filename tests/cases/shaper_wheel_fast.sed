# The wheel ends every slot three cycles early, 7% above the line rate of 60-byte frames at 6.666 ns
s/time_left <= time_left - 16'd16 + slot_time;/time_left <= time_left - 16'd64 + slot_time;/
