# Bits 3 and 4 of the receive counters' read data crossed at their flops
s/\.Q(cnt_rx_data\[3\])/.Q(CROSSED_BIT)/
s/\.Q(cnt_rx_data\[4\])/.Q(cnt_rx_data[3])/
s/\.Q(CROSSED_BIT)/.Q(cnt_rx_data[4])/
