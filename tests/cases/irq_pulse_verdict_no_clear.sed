# VERDICT_STATUS clears decoded at the offset of VERDICT_ENABLE
s/(offset == 6'd4)) ? access_wdata\[15:8\]/(offset == 6'd5)) ? access_wdata[15:8]/
