# Two transmit data bits of port 0 crossed at the top
s/tx0_tdata\[0\]/CROSSED_BIT/g
s/tx0_tdata\[1\]/tx0_tdata[0]/g
s/CROSSED_BIT/tx0_tdata[1]/g
