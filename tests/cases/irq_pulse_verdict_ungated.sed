# Verdicts recorded whatever VERDICT_ENABLE holds
s/^  assign verdict_bits = {verdict_fail_set, verdict_set} & irq_enable\[15:8\];/  assign verdict_bits = {verdict_fail_set, verdict_set};/
