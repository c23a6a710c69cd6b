s/\.X(prdata\[0\])/.X(CROSSED_BIT)/
s/\.X(prdata\[1\])/.X(prdata[0])/
s/\.X(CROSSED_BIT)/.X(prdata[1])/
