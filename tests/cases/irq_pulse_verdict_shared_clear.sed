# Ones written to IRQ_STATUS clear the verdict bits as in release 1.1
s/(global_write && (offset == 6'd4))/(global_write \&\& (offset == 6'd1 || offset == 6'd4))/
